# Ports: buffers at the ports and the clock arrivals of port registers, for
# the clock tree stage and the ECO stage. Both need the SDC read with the
# tree built and parasitics in place.

# Registers on port paths: the endpoints of paths from the data inputs and the
# startpoints of paths to the outputs.
proc port_registers {} {
    set registers [dict create]
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -path_delay max] {
        set pin [get_property $path endpoint]
        if {[$pin instance] ne "NULL"} {
            dict set registers [get_full_name [$pin instance]] 1
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 \
                      -endpoint_path_count 1 -path_delay max] {
        set pin [get_property $path startpoint]
        if {[$pin instance] ne "NULL"} {
            dict set registers [get_full_name [$pin instance]] 1
        }
    }
    return $registers
}

# {pin deviation} of every port register's clock pin of a clock at a corner,
# in ps from the mean arrival of all its registers
proc port_register_deviations {clock registers {corner ss}} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means $corner]
    set found {}
    dict for {pin corners} $pins {
        if {[dict exists $registers [get_full_name [$pin instance]]]} {
            lappend found [list $pin [expr {([dict get $corners $corner] - $mean) * 1e12}]]
        }
    }
    return $found
}

proc report_port_skew {registers stage label {corner ss}} {
    foreach clock {clk_core clk_cfg} {
        set worst 0.0
        set worst_pin ""
        foreach entry [port_register_deviations $clock $registers $corner] {
            lassign $entry pin deviation
            if {abs($deviation) > abs($worst)} {
                set worst $deviation
                set worst_pin [get_full_name $pin]
            }
        }
        puts [format "%s: %s, %s port registers at most %.1f ps from the mean at %s (%s)" \
            $stage $label $clock $worst $corner $worst_pin]
    }
}

# buffers and the delay cells of hold repair
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# the database's pin of a timing pin name such as a/b[1]/CLK
# The database keeps the backslashes of escaped names, and the router's
# messages may give them or not.
proc db_iterm {name} {
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $inst_name]]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance for the pin $name"
    }
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}


# Port buffers
# The scan restitch after the tree joins chain ends straight to their ports,
# past the buffers that placement put there. Each switching port whose net
# meets a cell other than a buffer gets one again, named after the stage.
proc buffer_bare_ports {stage} {
    set block [ord::get_db_block]
    set port_buffer BUFx2_ASAP7_75t_L
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set buffered 0
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$port getName] in $clock_ports} {
            continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                # a tied port does not switch
                set bare 0
                break
            }
            if {![is_buffer [$iterm getInst]]} {
                set bare 1
            }
        }
        if {!$bare} {
            continue
        }
        set box [$port getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set name ${stage}_port_[string map {[ _ ] _} [$port getName]]
        # An input's buffer drives all of its loads; an output's buffer drives the
        # port alone, so that logic on the same net keeps its driver.
        if {[$port getIoType] eq "OUTPUT"} {
            insert_buffer -load_pins [get_ports [$port getName]] -buffer_cell $port_buffer \
                -location [list $x $y] -buffer_name $name -net_name $name
        } else {
            insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list $x $y] \
                -buffer_name $name -net_name $name
        }
        puts "$stage: port buffer on [$port getName]"
        incr buffered
    }
    puts "eco: $buffered port buffers"
    puts "$stage: $buffered port buffers"
}

# clock arrival at a pin at the slow corner, in ps
proc slow_arrival {pin} {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        return [expr {[dict get $corners ss] * 1e12}]
    }
    error "cts: no clock arrival at [get_full_name $pin]"
}

# Port register clock arrivals
# A port register is held to 5% of the period from its clock's mean arrival.
# The tree builder balances branches behind a clock gate coarsely, and the
# output registers behind the response gate come 44 to 46 ps early at the
# slow corner (route-6). An early register's clock pin moves behind a new
# buffer on its leaf net; a late one moves up to the net ahead of its leaf
# buffer, unless that net already has parent_pin_limit pins or passing the
# leaf buffer would bring it early by more than it is late: one register
# 35.8 ps late came 43.7 ps early that way (trial of repair-2's flow). The
# aim is 4% of the period.
proc balance_port_registers {stage} {
    set block [ord::get_db_block]
    set registers [port_registers]
    puts "$stage: [dict size $registers] port registers"
    report_port_skew $registers $stage "before"
    set skew_buffer BUFx4_ASAP7_75t_L
    set skew_added 0
    # A net ahead of a leaf takes late registers up to this many pins: moved
    # one by one, 77 registers once came to 86 pins on one BUFx12, with
    # 188.7 ps of routed clock slew (repair-1).
    set parent_pin_limit 24
    foreach clock {clk_core clk_cfg} {
        set aim [expr {0.04 * [get_property [get_clocks $clock] period]}]
        set early [dict create]
        foreach entry [port_register_deviations $clock $registers] {
            lassign $entry pin deviation
            set net [get_nets -of_objects $pin]
            if {$deviation < -$aim} {
                dict lappend early [get_full_name $net] [get_full_name $pin]
            } elseif {$deviation > $aim} {
                set iterm [db_iterm [get_full_name $pin]]
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
                    puts "$stage: [get_full_name $pin] is late, and its clock has no buffer to pass"
                    continue
                }
                set parent ""
                foreach input [[$driver getInst] getITerms] {
                    if {[$input isInputSignal]} {
                        set parent [$input getNet]
                    }
                }
                set saving [expr {[slow_arrival $pin] - [slow_arrival [get_pins [[$driver getInst] getName]/A]]}]
                if {$saving >= 2 * $deviation} {
                    puts [format "$stage: %s %.1f ps late, left: passing its leaf buffer saves %.1f ps" \
                        [get_full_name $pin] $deviation $saving]
                    continue
                }
                if {[llength [$parent getITerms]] >= $parent_pin_limit} {
                    puts [format "$stage: %s %.1f ps late, left: %s has %d pins" [get_full_name $pin] $deviation \
                        [$parent getName] [llength [$parent getITerms]]]
                    continue
                }
                $iterm disconnect
                $iterm connect $parent
                puts [format "$stage: %s %.1f ps late, clocked from %s" [get_full_name $pin] $deviation [$parent getName]]
            }
        }
        dict for {net pins} $early {
            set x 0
            set y 0
            foreach pin $pins {
                lassign [[db_iterm $pin] getAvgXY] found px py
                incr x $px
                incr y $py
            }
            set location [list [ord::dbu_to_microns [expr {$x / [llength $pins]}]] \
                              [ord::dbu_to_microns [expr {$y / [llength $pins]}]]]
            set name ${stage}_skew_$skew_added
            insert_buffer -load_pins [get_pins $pins] -buffer_cell $skew_buffer -location $location \
                -buffer_name $name -net_name $name
            puts "$stage: [llength $pins] early port registers of $net behind $name"
            incr skew_added
        }
    }
    puts "$stage: $skew_added buffers for port register arrivals"
    report_port_skew $registers $stage "after"

}

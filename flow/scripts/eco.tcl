source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/gds.tcl

read_db $::env(MIE_BUILD)/route/final.odb
set block [ord::get_db_block]
set eco_dir $::env(MIE_BUILD)/eco
file mkdir $eco_dir

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set ::clock_tree_built 1
read_sdc constraints/mie_func.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# parasitics
# The route stage's extraction is read back, not redone here. With an
# extraction in this session, which drops the router's patches from the
# wires, detailed routing met
# 673,421 violations at 30% of its first pass on the 734 nets of a 26-cell
# hold repair (route-6). The kit has one set of extraction rules, which serves
# both corners.
foreach corner {ss ff} {
    read_spef -corner $corner $::env(MIE_BUILD)/route/final.spef
}

report_worst_slack -max
report_worst_slack -min
report_tns
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]

if {$setup_slack >= 0 && $hold_slack >= 0} {
    puts "eco: no setup or hold violation, the routed database is kept as it is"
    write_db $eco_dir/eco.odb
    write_def $eco_dir/eco.def
    write_gds $eco_dir/eco.def $eco_dir/eco.gds
    exit
}

# pins and places of every net before the repair
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set entry {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entry [$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]
        }
        dict set pins [$net getName] [lsort $entry]
    }
    return $pins
}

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

# {pin deviation} of every port register's clock pin of a clock at the slow
# corner, in ps from the mean arrival of all its registers
proc port_register_deviations {clock registers} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means ss]
    set found {}
    dict for {pin corners} $pins {
        if {[dict exists $registers [get_full_name [$pin instance]]]} {
            lappend found [list $pin [expr {([dict get $corners ss] - $mean) * 1e12}]]
        }
    }
    return $found
}

proc report_port_skew {registers label} {
    foreach clock {clk_core clk_cfg} {
        set worst 0.0
        set worst_pin ""
        foreach entry [port_register_deviations $clock $registers] {
            lassign $entry pin deviation
            if {abs($deviation) > abs($worst)} {
                set worst $deviation
                set worst_pin [get_full_name $pin]
            }
        }
        puts [format "eco: %s, %s port registers at most %.1f ps from the mean at ss (%s)" \
            $label $clock $worst $worst_pin]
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

# repair
remove_fillers
set before [net_pins]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Port buffers
# The scan restitch after the tree joins chain ends straight to their ports,
# past the buffers that placement put there. Each port whose net meets a cell
# other than a buffer gets one again.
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
    set name eco_port_[string map {[ _ ] _} [$port getName]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list $x $y] \
        -buffer_name $name -net_name $name
    puts "eco: port buffer on [$port getName]"
    incr buffered
}
puts "eco: $buffered port buffers"

# Port register clock arrivals
# A port register is held to 5% of the period from its clock's mean arrival.
# The tree builder balances branches behind a clock gate coarsely, and the
# output registers behind the response gate come 44 to 46 ps early at the
# slow corner (route-6). An early register's clock pin moves behind a new
# buffer on its leaf net; a late one moves up to the net ahead of its leaf
# buffer. The aim is 4% of the period.
set registers [port_registers]
puts "eco: [dict size $registers] port registers"
report_port_skew $registers "before"
set skew_buffer BUFx4_ASAP7_75t_L
set skew_added 0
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
                puts "eco: [get_full_name $pin] is late, and its clock has no buffer to pass"
                continue
            }
            set parent ""
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal]} {
                    set parent [$input getNet]
                }
            }
            $iterm disconnect
            $iterm connect $parent
            puts [format "eco: %s %.1f ps late, clocked from %s" [get_full_name $pin] $deviation [$parent getName]]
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
        set name eco_skew_$skew_added
        insert_buffer -load_pins [get_pins $pins] -buffer_cell $skew_buffer -location $location \
            -buffer_name $name -net_name $name
        puts "eco: [llength $pins] early port registers of $net behind $name"
        incr skew_added
    }
}
puts "eco: $skew_added buffers for port register arrivals"
report_port_skew $registers "after"

if {[worst_slack -max] < 0} {
    repair_timing -setup -repair_tns 100
}
# delay cells for hold repair alone, as in the clock-tree stage
unset_dont_use HB*xp67_ASAP7_75t_L
repair_timing -hold -hold_margin 10
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min

# Only new and resized cells move in legalization: every other cell is
# locked around it, so that the router keeps their wires. A new cell keeps
# one site clear on each side.
set locked {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
puts "eco: [llength $locked] cells locked for legalization, [llength $changed] new or resized"
set_placement_padding -instances [get_cells [lmap inst $changed {$inst getName}]] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells [lmap inst $changed {$inst getName}]] -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

if {[info exists ::env(ECO_DRY_RUN)]} {
    report_port_skew $registers "placed"
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    puts "eco: dry run, stopped before routing"
    exit
}

# Nets whose pins changed or moved lose their wires, so that they are routed
# again. The router keeps every other wire.
set rerouted 0
dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "eco: $rerouted nets to route again"

# The neighbors of a new cell in its row, up to four sites away, lose the
# wires of their nets as well. Their pin vias and patches were placed beside
# filler; kept, they met the new cells' pins in 748 M1 and 1,214 M2 spacing
# violations that the router did not clear in two passes (first try of this
# stage on route-6). Nets of more than 100 pins, the scan enable trunks, keep
# their wires.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [expr {4 * $site_width}]
set spans [dict create]
set is_changed [dict create]
foreach inst $changed {
    dict set is_changed $inst 1
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
}
set neighbor_nets [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $is_changed $inst]} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $spans [$box yMin]]} {
        continue
    }
    foreach span [dict get $spans [$box yMin]] {
        if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] <= 100} {
                    dict set neighbor_nets [$net getName] $net
                }
            }
            break
        }
    }
}
set cleared 0
dict for {name net} $neighbor_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "eco: $cleared nets of the new cells' neighbors to route again"
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

# Non-default rules off
# The tree builder gives the clock trees' nets a non-default rule of double
# spacing. On the routed database the router read the existing clock wires
# against it and found 1,590 M1 and M2 spacing violations to the supply
# rails at the clock pins of 395 clock nets, which it did not clear in two
# passes (second try of this stage on route-6). Those wires are the route
# stage's, which met the rule in its own passes; the rule is dropped for the
# ECO's routing, so that only the kit's spacing applies.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "eco: non-default rule taken off $ndr_nets nets"

# The router can stop with DRT-1231 on a pin without an access point, on a
# net that the repair did not touch. That net loses its wires as well, and
# routing starts again, at most four times.
set_thread_count $::env(ROUTE_THREADS)
for {set attempt 0} {1} {incr attempt} {
    set log $eco_dir/detailed_route_$attempt.log
    if {![catch {tee -file $log [list detailed_route -output_drc $eco_dir/drc.rpt -drc_report_iter_step 1 \
            -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1]} message]} {
        break
    }
    set pins {}
    foreach file [list $log $eco_dir/eco.log] {
        if {![llength $pins] && [file exists $file]} {
            set channel [open $file]
            set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
            close $channel
        }
    }
    if {$attempt >= 3 || ![llength $pins]} {
        error "eco: detailed routing failed: $message"
    }
    foreach {line pin} $pins {
        set iterm [db_iterm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: DRT-1231 names $pin, which is on no net"
        }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "eco: the net of $pin ([[$iterm getNet] getName]) loses its wires"
    }
}
set_thread_count 4
if {[check_antennas -report_file $eco_dir/antenna.rpt] > 0} {
    error "eco: antenna violations after rerouting"
}
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}

# filler and decap after routing, as in the route stage
set fillers {}
foreach vt $::env(ASAP7_USE_VT) {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${master}_ASAP7_75t_[dict get $vt_tags $vt]
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

set markers 0
set report [open $eco_dir/drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $report
puts "eco: $markers router violations"

write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_gds $eco_dir/eco.def $eco_dir/eco.gds

# timing of the repaired layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $eco_dir/eco.spef
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

source $::env(FLOW_SCRIPTS)/scan_order.tcl

set block [ord::get_db_block]

proc restitch_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc restitch_is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# next scan input or scan_out port behind a net, through buffers only
proc restitch_next {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[restitch_is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan_restitch: [llength $found] scan inputs behind net [$net getName]"
    }
    return [lindex $found 0]
}

proc restitch_qn_net {inst} {
    set iterm [$inst findITerm QN]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "scan_restitch: [$inst getName] has no QN net"
    }
    return [$iterm getNet]
}

# clock port above a leaf net, through buffers and clock gates
proc restitch_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [restitch_driver $net]
        if {$driver eq "NULL"} {
            error "scan_restitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[restitch_is_buffer $inst]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        } else {
            error "scan_restitch: clock net [$net getName] is driven by [$inst getName], neither a buffer nor a clock gate"
        }
        if {$net eq "NULL"} {
            error "scan_restitch: clock of [$inst getName] is unconnected"
        }
    }
    error "scan_restitch: clock net not traced to a port"
}

# remove buffers left driving nothing
proc restitch_prune {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [restitch_driver $net]
        if {[llength [$net getITerms]] > ($driver ne "NULL")} {
            return
        }
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        if {![restitch_is_buffer $inst]} {
            return
        }
        set next NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        puts "scan_restitch: removed [$inst getName] ([[$inst getMaster] getName])"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# nearest first, from the point given
proc restitch_walk {items x y} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance inf
        for {set index 0} {$index < [llength $items]} {incr index} {
            set item [lindex $items $index]
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend order $item
        set x [lindex $item 1]
        set y [lindex $item 2]
    }
    return $order
}

proc restitch_centers {groups} {
    set centers {}
    dict for {key members} $groups {
        set xs [lmap member $members {lindex $member 1}]
        set ys [lmap member $members {lindex $member 2}]
        lappend centers [list $key [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    return $centers
}

# leaves in a serpentine through bands across the short side of the chain,
# and the flops of each leaf, each nearest the one before
proc restitch_order {flops start} {
    set leaves [dict create]
    foreach flop $flops {
        dict lappend leaves [lindex $flop 3] $flop
    }
    set centers [scan_serpentine [restitch_centers $leaves] 40000.0]
    lassign $start x y
    set first [lindex $centers 0]
    set last [lindex $centers end]
    if {abs([lindex $last 1] - $x) + abs([lindex $last 2] - $y) < abs([lindex $first 1] - $x) + abs([lindex $first 2] - $y)} {
        set centers [lreverse $centers]
    }

    set order {}
    foreach center $centers {
        foreach flop [restitch_walk [dict get $leaves [lindex $center 0]] $x $y] {
            lappend order [lindex $flop 0]
            set x [lindex $flop 1]
            set y [lindex $flop 2]
        }
    }
    return $order
}

# chains as stitched in placement
set instance_count [llength [$block getInsts]]
set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    if {$output_port eq "NULL" || [$input_port getNet] eq "NULL"} {
        error "scan_restitch: chain $chain has no scan_out port or no scan_in net"
    }
    set flops {}
    set leaves [dict create]
    set next [restitch_next [$input_port getNet]]
    while {[string match *ITerm* $next]} {
        set inst [$next getInst]
        if {[llength $flops] > $instance_count} {
            error "scan_restitch: chain $chain loops"
        }
        lassign [restitch_center $inst] x y
        set leaf [[$inst findITerm CLK] getNet]
        dict set leaves [$leaf getName] $leaf
        lappend flops [list $inst $x $y [$leaf getName]]
        set next [restitch_next [restitch_qn_net $inst]]
    }
    if {[$next getName] ne [$output_port getName]} {
        error "scan_restitch: chain $chain ends on [$next getName]"
    }
    set input_net [[[lindex $flops 0 0] findITerm SI] getNet]
    set pin_box [$input_port getBBox]
    set start [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set roots [lsort -unique [lmap leaf [dict values $leaves] {restitch_clock_root $leaf}]]
    if {[llength $roots] != 1} {
        error "scan_restitch: chain $chain is clocked from [join $roots {, }]"
    }
    lappend chains [list $chain [lindex $roots 0] $input_net $output_port $flops $start]
}
if {[llength $chains] != 8} {
    error "scan_restitch: [llength $chains] chains found, 8 expected"
}

set report [open $::env(MIE_BUILD)/cts/scan_chains.txt w]
puts $report "# chain clock length scan_in scan_out first last, then one line per flop: chain position instance"
puts $report "# every link is QN to SI, so the data inverts at each stage"
set links 0
set leaf_links 0
foreach item $chains {
    lassign $item chain clock input_net output_port flops start
    set order [restitch_order $flops $start]

    # scan_out sink, directly or as its port buffer's input
    set sink $output_port
    set output_net [$output_port getNet]
    set output_driver [restitch_driver $output_net]
    if {$output_driver ne "NULL" && [llength [$output_net getITerms]] == 1
            && [restitch_is_buffer [$output_driver getInst]]} {
        foreach iterm [[$output_driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set sink $iterm
            }
        }
    }

    # every scan input and the sink taken off, then connected in the new order
    set old_nets {}
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        lappend old_nets [[$scan_input getNet] getName]
        $scan_input disconnect
    }
    set end_net [$sink getNet]
    $sink disconnect
    if {[$end_net getName] eq [$output_port getName]} {
        # write_verilog would merge a net that keeps the port's name with the port
        $end_net rename "[$output_port getName]_functional"
    }
    lappend old_nets [$end_net getName]
    set previous NULL
    foreach inst $order {
        if {$previous eq "NULL"} {
            [$inst findITerm SI] connect $input_net
        } else {
            [$inst findITerm SI] connect [restitch_qn_net $previous]
            incr links
            if {[[$inst findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} {
                incr leaf_links
            }
        }
        set previous $inst
    }
    $sink connect [restitch_qn_net $previous]
    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            restitch_prune $net
        }
    }

    set first_name [[lindex $order 0] getName]
    set last_name [$previous getName]
    puts $report "chain $chain $clock [llength $order] scan_in\[$chain\] scan_out\[$chain\] $first_name $last_name"
    set position 0
    foreach inst $order {
        puts $report "$chain $position [$inst getName]"
        incr position
    }
    puts "scan_restitch: chain $chain on $clock, [llength $order] flops, $first_name to $last_name"
}
close $report
puts "scan_restitch: $leaf_links of $links links within one leaf of the clock tree"

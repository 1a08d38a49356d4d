source $::env(FLOW_SCRIPTS)/setup.tcl

read_db $::env(MIE_BUILD)/cts/tree.odb
set block [ord::get_db_block]

# wire parasitics
# Clock nets are estimated as M5 wires, which is where the tree is routed.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# constraints
# The SDC is read twice. The first reading marks the clock nets for the
# estimate, and the second takes the port budgets from the register arrivals
# on the estimated and balanced tree.
read_sdc constraints/mie_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/ports.tcl

# clock gate subtrees balanced
# The tree builder takes each clock gate of clk_core as one sink of the
# register tree and balances the gated subtrees coarsely: their mean arrivals
# spread from 278 to 380 ps at the slow corner, and most setup-critical paths
# ran from a late gate to an early one (clock-1). A gate whose registers come
# early gets a buffer ahead of its clock pin, and a late one moves its clock
# pin up to the net ahead of the tree buffer that drives it, wherever that
# brings its registers nearer the mean. Where the tree buffer is so slow
# that passing it would bring the registers early by more than they are late
# now, the gate moves up behind a buffer of its own instead (bypass): the
# response gate of the block sat 48 ps late behind a delay buffer of the
# tree builder that drove 61 loads (repair-1), and its registers were then
# moved up the tree one by one onto a single buffer (ports.tcl).
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc gate_deviations {} {
    lassign [::clock_arrival::measure clk_core] name pins means
    set mean [dict get $means ss]
    set times [dict create]
    dict for {pin corners} $pins {
        set gate [clock_gate_of [db_iterm [get_full_name $pin]]]
        if {$gate ne ""} {
            dict lappend times $gate [dict get $corners ss]
        }
    }
    return [dict map {gate values} $times {
        expr {([tcl::mathop::+ {*}$values] / [llength $values] - $mean) * 1e12}
    }]
}

# A buffer with its short wire is about 25 ps at the slow corner. A round
# decides every move from one timing update and then makes them; the
# estimate follows each edit, since without it the estimator's state fell
# out of step with the netlist (EST-0104).
set ::clock_tree_built 1
set gate_buffer BUFx4_ASAP7_75t_L
set gate_step 25.0
set gate_added 0
set gate_moved 0
set gate_bypassed 0
for {set round 0} {$round < 6} {incr round} {
    set worst 0.0
    set edits {}
    dict for {name deviation} [gate_deviations] {
        if {abs($deviation) > abs($worst)} {
            set worst $deviation
        }
        set clock_pin [get_pins $name/CLK]
        if {$deviation < -$gate_step / 2} {
            lappend edits [list delay $name]
        } elseif {$deviation > 0} {
            set driver [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set saving [expr {[slow_arrival $clock_pin] - [slow_arrival [get_pins [[$driver getInst] getName]/A]]}]
            set parent [[[[$driver getInst] findITerm A] getNet] getName]
            if {$saving < 2 * $deviation} {
                lappend edits [list move $name $parent]
            } elseif {$deviation > $gate_step / 2 && $saving - $gate_step < 2 * $deviation} {
                lappend edits [list bypass $name $parent]
            }
        }
    }
    puts [format "cts: gate round %d, worst gate %.1f ps from the mean, %d gates to change" $round $worst [llength $edits]]
    if {![llength $edits]} {
        break
    }
    foreach edit $edits {
        lassign $edit kind name parent
        set clock_pin [get_pins $name/CLK]
        if {$kind eq "delay"} {
            lassign [[[$block findInst $name] findITerm CLK] getAvgXY] found x y
            set buffer_name cts_gate_delay_$gate_added
            insert_buffer -load_pins $clock_pin -buffer_cell $gate_buffer \
                -location [list [ord::dbu_to_microns [expr {$x - 1000}]] [ord::dbu_to_microns $y]] \
                -buffer_name $buffer_name -net_name $buffer_name
            incr gate_added
        } else {
            disconnect_pin [get_nets -of_objects $clock_pin] $clock_pin
            connect_pin [get_nets $parent] $clock_pin
            incr gate_moved
            if {$kind eq "bypass"} {
                estimate_parasitics -placement
                lassign [[[$block findInst $name] findITerm CLK] getAvgXY] found x y
                set buffer_name cts_gate_bypass_$gate_bypassed
                insert_buffer -load_pins $clock_pin -buffer_cell $gate_buffer \
                    -location [list [ord::dbu_to_microns [expr {$x - 1000}]] [ord::dbu_to_microns $y]] \
                    -buffer_name $buffer_name -net_name $buffer_name
                incr gate_bypassed
            }
        }
        estimate_parasitics -placement
    }
}
puts "cts: $gate_added delay buffers ahead of clock gates, $gate_moved gates moved up the tree, $gate_bypassed of them behind a buffer of their own"

# the two trees balanced
# clk_cfg reaches a few hundred registers and clk_core eight thousand, so the
# smaller tree comes out early. Buffers at the root of the earlier clock delay
# it until the mean register arrivals of the two clocks agree at the slow corner.
proc tree_offset {} {
    return [expr {[mean_clock_arrival clk_core ss] - [mean_clock_arrival clk_cfg ss]}]
}
set balance_buffer BUFx4_ASAP7_75t_L
set offset [tree_offset]
puts [format "cts: clk_core arrives %.1f ps after clk_cfg" $offset]
set early_clock [expr {$offset > 0 ? "clk_cfg" : "clk_core"}]
set port [$block findBTerm $early_clock]
set port_box [$port getBBox]
set added 0
# The first step is a guess at one buffer's delay, later ones are measured.
set step 20.0
while {abs($offset) > $step / 2 && $added < 20} {
    set x [ord::dbu_to_microns [expr {[$port_box xMin] - 2000 - 1000 * $added}]]
    set y [ord::dbu_to_microns [$port_box yMin]]
    insert_buffer -net [[$port getNet] getName] -buffer_cell $balance_buffer -location [list $x $y] \
        -buffer_name ${early_clock}_balance_$added -net_name ${early_clock}_balance_$added
    incr added
    estimate_parasitics -placement
    set previous $offset
    set offset [tree_offset]
    set step [expr {abs($offset - $previous)}]
    puts [format "cts: %d balance buffers on %s, offset %.1f ps" $added $early_clock $offset]
}

# port budgets from the balanced tree
read_sdc constraints/mie_func.sdc
detailed_placement
estimate_parasitics -placement

# port buffers after the scan restitch, and port registers within their
# limit of the mean clock arrival, ahead of repair
buffer_bare_ports cts
balance_port_registers cts
detailed_placement
estimate_parasitics -placement

# macro clock pins on their own buffers
set macro_pin_names {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set count [llength $macro_pin_names]
    set buffer_name [string map {. _} [$inst getName]]_clock*
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match $buffer_name [[$driver getInst] getName]]} {
                lappend macro_pin_names [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $macro_pin_names] == $count} {
        error "cts: [$inst getName] has no clock buffer of its own"
    }
}

# Register arrivals by clock and corner, the offset between the two clocks
# and each macro clock pin against its clock's mean.
proc clock_figures {stage macro_pins} {
    set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
    set means [dict create]
    foreach corner {ss ff} {
        foreach clock {clk_core clk_cfg} {
            set times {}
            dict for {pin corners} [dict get $arrivals $clock] {
                lappend times [sta::time_sta_ui [dict get $corners $corner]]
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            dict set means $clock $corner $mean
            puts [format "cts %s: %s at %s, %d registers, arrival mean %.1f min %.1f max %.1f ps" $stage $clock $corner \
                [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
        puts [format "cts %s: clk_core after clk_cfg at %s by %.1f ps" $stage $corner \
            [expr {[dict get $means clk_core $corner] - [dict get $means clk_cfg $corner]}]]
    }
    foreach name $macro_pins {
        set pin [get_pins $name]
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            dict for {corner time} $corners {
                puts [format "cts %s: %s at %s %.1f ps from the mean" $stage $name $corner \
                    [expr {[sta::time_sta_ui $time] - [dict get $means $clock $corner]}]]
            }
        }
    }
}

# tree figures before repair
clock_figures tree $macro_pin_names
report_worst_slack -max
report_worst_slack -min
report_tns

# repair: setup at the slow corner, hold at the fast one
# repair_design skips nets held constant, and the scan enable tree has to meet
# the slew limits in shift mode too. The hold margin covers the few
# picoseconds that a block loses against its top level once timed flat.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
# The kit's delay cells are freed for hold repair alone, since one of them
# holds as long as two or three buffers.
unset_dont_use HB*xp67_ASAP7_75t_L
free_scan_enable
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout}
clock_figures repaired $macro_pin_names
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
puts "cts: [llength [$block getInsts]] instances"

write_db $::env(MIE_BUILD)/cts/cts.odb

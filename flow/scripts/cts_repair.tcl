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

# port budgets from the built tree
# The SDC is read twice. The first reading marks the clock nets for the
# estimate, and the second takes the port budgets from the register arrivals
# on the estimated tree.
read_sdc constraints/mie_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/mie_func.sdc
detailed_placement
estimate_parasitics -placement

# port buffers after the scan restitch, and port registers within their
# limit of the mean clock arrival, ahead of repair
source $::env(FLOW_SCRIPTS)/ports.tcl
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
repair_timing -hold -hold_margin 10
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

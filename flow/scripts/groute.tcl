source $::env(FLOW_SCRIPTS)/setup.tcl

read_db $::env(MIE_BUILD)/cts/cts.odb
set block [ord::get_db_block]
set route_dir $::env(MIE_BUILD)/route

# wire parasitics
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The SDC is read again once the global routes give the clock arrivals,
# from which its port budgets count.
read_sdc constraints/mie_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# global routing
# M8 and M9 carry only the supply mesh. At the kit's uniform adjustment of
# 0.25, M2 and M3 came out 39% used and M4 to M7 6 to 22%, and detailed
# routing had not finished its first pass after 1 h 45 min (4 threads).
# Higher adjustments on M2 and M3 push the global routes up to the layers
# that are free; the closing notes of the sign-off tool report that this
# halved detailed routing on two other kits. Detailed routing computes its own pin
# access, so none is computed here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.15
global_route -congestion_report_file $route_dir/congestion.rpt -verbose

# repair on global routes
# The nets that repair and legalization change are routed again afterwards.
# Opening the incremental route ahead of repair_timing made the router count
# an edge's usage below zero (GRT-0228), so it opens after the repair.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/mie_func.sdc
report_worst_slack -max
report_worst_slack -min
# scan_en is freed for repair_design, which skips nets held constant
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
# delay cells for hold repair alone, as in the clock-tree stage
unset_dont_use HB*xp67_ASAP7_75t_L
free_scan_enable
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $route_dir/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

write_db $route_dir/grt.odb

source $::env(FLOW_SCRIPTS)/setup.tcl

# detailed routing on the global routes of groute.tcl, whose guides the
# database keeps
read_db $::env(MIE_BUILD)/route/grt.odb
set block [ord::get_db_block]
set route_dir $::env(MIE_BUILD)/route

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/mie_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# detailed routing
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $route_dir/drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
set_thread_count 4

# antennas
# The kit's technology LEF has no antenna rules, so none are found here.
set antenna_nets [check_antennas -report_file $route_dir/antenna.rpt]
if {$antenna_nets > 0} {
    repair_antennas
    detailed_route -output_drc $route_dir/drc.rpt \
        -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
    set antenna_nets [check_antennas -report_file $route_dir/antenna.rpt]
}

if {![design_is_routed]} {
    error "route: unrouted nets remain"
}

# filler and decap
# They go in after detailed routing, as in the stock flow, and the router
# holds less in memory without them. Placed ahead of it (route-4), the first
# pass took as long as without them (route-5). The routes start on M2, and the
# decaps' M1 lies inside their own outline. A gap takes the threshold voltage
# of its neighbours, so every flavour in use has its own fillers.
set fillers {}
foreach vt $::env(ASAP7_USE_VT) {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${master}_ASAP7_75t_[dict get $vt_tags $vt]
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# figures
set markers 0
set report [open $route_dir/drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $report
puts "route: $markers router violations, $antenna_nets antenna nets"
report_design_area
puts "route: [llength [$block getInsts]] instances"

write_db $route_dir/route.odb

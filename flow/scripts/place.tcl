source $::env(FLOW_SCRIPTS)/setup.tcl

proc source_hook {name} {
    set script $::env(FLOW_SCRIPTS)/$name
    if {[file exists $script]} {
        puts "hook: $name"
        uplevel #0 [list source $script]
    } else {
        puts "hook: $name not present"
    }
}

# Run a command and fail on any of the given warnings in its output, which
# OpenSTA otherwise lets pass, such as a constraint that names no object.
proc run_strict {pattern args} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $args} result]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if {$failed} {
        error $result
    }
    set matches [regexp -all -inline -line $pattern $output]
    if {[llength $matches]} {
        error "[llength $matches] fatal messages from [lindex $args 0]: [lindex $matches 0]"
    }
    return $result
}

read_db $::env(MIE_BUILD)/floorplan/floorplan.odb

# wire parasitics
# Clock nets are estimated as M5 wires, which is where the tree is routed. M8
# and M9 carry only supply straps and get the resistance of the extraction rules.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

run_strict {^\[(?:WARNING|ERROR) STA-.*$} read_sdc constraints/mie_func.sdc

# The flow leaves the test enable free so that the shift paths get their hold
# repair here as well. Functional mode holds it by case analysis, and shift
# mode leaves it free.
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, at the tester's pace, so its
# fan-out to every scan flop has no setup check at the functional clock.
# Sign-off times those changes in shift mode; the flow repairs their hold
# from the clock tree stage on (free_scan_enable).
set_false_path -setup -from [get_ports scan_en]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

source_hook scan_swap.tcl

# every endpoint constrained
set setup_checks {-unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
run_strict {^.+$} check_setup {*}$setup_checks

# port buffers
remove_buffers
buffer_ports

# density from the floorplan: cells and taps over the rows left beside macros, halos and the keep-out
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set density [format %.2f [expr {$cell_area / $row_area + $::env(PLACE_DENSITY_MARGIN)}]]
puts [format "placement: cells %.1f um2 in %.1f um2 of rows, density %s" $cell_area $row_area $density]

# global placement
global_placement -skip_io -density $density
source $::env(FLOW_SCRIPTS)/pins.tcl
global_placement -timing_driven -routability_driven -density $density

source_hook scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/scan_enable_tree.tcl

# repair
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

source_hook slices.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the new cells
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# reports
estimate_parasitics -placement
run_strict {^.+$} check_setup {*}$setup_checks
report_checks -path_delay max -corner ss -group_path_count 30 -format summary
report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew capacitance fanout}
report_checks -path_delay min -corner ff -group_path_count 5 -format end
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

# threshold voltage mix
set vt_counts [dict create L 0 SL 0 R 0]
set cells 0
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> vt]} {
        dict incr vt_counts $vt
        incr cells
    }
}
puts [format "vt mix: LVT %d, SLVT %d (%.1f%%), RVT %d of %d cells" [dict get $vt_counts L] \
    [dict get $vt_counts SL] [expr {100.0 * [dict get $vt_counts SL] / $cells}] [dict get $vt_counts R] $cells]

write_db $::env(MIE_BUILD)/place/place.odb
write_def $::env(MIE_BUILD)/place/place.def

# Static drop of a trial power grid, for comparing grids before a layout is
# routed. Not a sign-off check: sign-off's own analysis of the routed layout
# decides. Reads a database (IR_DB), optionally rips up its grid and builds
# the one in IR_PDN, gives every instance its power from IR_WATTS (lines of
# "instance watts", see scripts/ir_watts.py), spreads what the list misses
# over the standard cells by area so the total stays IR_TOTAL watts, and
# feeds the net IR_NET (VDD or VSS) over all of its top-layer straps.
# Layer resistances are those of the kit's extraction rules (ohm a square,
# ohm a cut). Run: openroad -no_init -exit scripts/ir_trial.tcl
foreach name {IR_DB IR_WATTS IR_TOTAL IR_NET} {
    if {![info exists ::env($name)]} {
        error "ir_trial: $name is not set"
    }
}
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[info exists ::env(IR_PDN)]} {
    pdngen -ripup
    source $::env(IR_PDN)
}
set ohms {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3}
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

set watts [dict create]
set file [open $::env(IR_WATTS)]
while {[gets $file line] >= 0} {
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
        error "ir_trial: unparsed line in $::env(IR_WATTS): $line"
    }
    dict set watts [lindex $line 0] [lindex $line 1]
}
close $file
if {![dict size $watts]} {
    error "ir_trial: $::env(IR_WATTS) lists no instance"
}

set known 0.0
set area 0.0
set cells {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set power [expr {[dict exists $watts $name] ? [dict get $watts $name] : 0.0}]
    set known [expr {$known + $power}]
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        lappend cells [list $inst $power]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    } elseif {$power > 0} {
        psm::set_inst_power $inst [sta::cmd_scene] $power
    }
}
set rest [expr {max(0.0, $::env(IR_TOTAL) - $known)}]
foreach entry $cells {
    lassign $entry inst power
    set master [$inst getMaster]
    psm::set_inst_power $inst [sta::cmd_scene] \
        [expr {$power + $rest * double([$master getWidth]) * [$master getHeight] / $area}]
}
puts [format "ir_trial: %.2f mW listed, %.2f mW spread over %d cells" [expr {$known * 1e3}] \
    [expr {$rest * 1e3}] [llength $cells]]
analyze_power_grid -net $::env(IR_NET) -source_type FULL

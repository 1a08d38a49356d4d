source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/gds.tcl

# Router markers and transitions that the ECO stage left. The cells with a
# pin at each marker move a few sites, each buffer that drives a pin over the
# slew limit at SS takes a larger size, and their nets and the markers'
# nets are routed again. On l4-route-1 three markers, two M3 spacings to the
# supply via stacks and one M2 short to a gated clock's leaf, stayed through
# five router calls on the same wires, and the scan enable branch of the
# finalize stage's clock gates (68 loads on a BUFx5) reached 329 ps against
# 320 ps on its routed wires, which the ECO stage does not repair.
set source $::env(MIE_DRC_SOURCE)
set drc_dir $::env(MIE_BUILD)/drc
file mkdir $drc_dir
read_db $source.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

proc router_markers {report} {
    if {![file exists $report]} {
        error "drc: the router wrote no report $report"
    }
    set markers {}
    set nets {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            set nets {}
        } elseif {[string match "srcs:*" $line]} {
            foreach source [lrange [split $line] 1 end] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend nets $name
                }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
            lappend markers [list $nets $x1 $y1 $x2 $y2 $layer]
        } elseif {$line ne "" && ![string match "bbox*" $line]} {
            error "drc: unparsed line in $report: $line"
        }
    }
    close $channel
    return $markers
}

# The ECO stage's hold pass keeps the setup pass's database when hold is met,
# so the last report is that of whichever pass routed last.
set reports {}
foreach report $::env(MIE_DRC_REPORTS) {
    if {[file exists $report]} {
        lappend reports [list [file mtime $report] $report]
    }
}
if {![llength $reports]} {
    error "drc: none of the router reports $::env(MIE_DRC_REPORTS) exists"
}
set report [lindex [lsort -integer -index 0 $reports] end 1]
set markers [router_markers $report]
puts "drc: [llength $markers] router markers in $report"

remove_fillers
global_route -start_incremental

# pins over the slew limit at SS, with the ECO stage's extraction
read_spef $source.spef
set ::clock_tree_built 1
read_sdc constraints/mie_func.sdc

proc slew_violators {} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set resized [dict create]
for {set round 0} {$round < 4} {incr round} {
    set violators [slew_violators]
    puts "drc: slew round $round, [llength $violators] pins over the limit at SS"
    if {![llength $violators]} {
        break
    }
    set drivers [dict create]
    foreach name $violators {
        set net [get_nets -of_objects [get_pins $name]]
        foreach driver [get_pins -of_objects $net -filter direction==output] {
            set cell [get_cells -of_objects $driver]
            dict set drivers [get_full_name $cell] $cell
        }
    }
    set changed 0
    dict for {name cell} $drivers {
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(L|SL|R)$} $master -> size vt]} {
            error "drc: $name ($master) drives a pin over the slew limit and is not a buffer"
        }
        set index [lsearch -exact $buffer_sizes $size]
        if {$index < 0 || $index >= [llength $buffer_sizes] - 2} {
            error "drc: no buffer two sizes larger than $master for $name"
        }
        # two sizes up, for margin once the net is routed again
        set larger [lindex $buffer_sizes [expr {$index + 2}]]_ASAP7_75t_$vt
        replace_cell $cell $larger
        dict set resized [$inst getName] $inst
        incr changed
        puts "drc: $name from $master to $larger"
    }
    if {!$changed} {
        break
    }
}
if {[llength [slew_violators]]} {
    error "drc: pins over the slew limit remain after [dict size $resized] buffers were resized"
}

if {![llength $markers] && ![dict size $resized]} {
    puts "drc: the ECO stage's database is kept as it is"
    foreach extension {odb def gds spef} {
        file copy -force $source.$extension $drc_dir/drc.$extension
    }
    exit
}

# cells with a pin within 1 um of a marker, on one of its signal nets
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set near [expr {$dbu * 1.0}]
set moved [dict create]
set marker_nets [dict create]
foreach marker $markers {
    lassign $marker names x1 y1 x2 y2 layer
    set box [list [expr {round($x1 * $dbu) - $near}] [expr {round($y1 * $dbu) - $near}] \
        [expr {round($x2 * $dbu) + $near}] [expr {round($y2 * $dbu) + $near}]]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "drc: no net $name"
        }
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set marker_nets $name $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {$x >= [lindex $box 0] && $x <= [lindex $box 2] && $y >= [lindex $box 1] && $y <= [lindex $box 3]} {
                dict set moved [$inst getName] $inst
            }
        }
    }
    puts "drc: $layer marker at ($x1, $y1) on [join $names {, }]"
}

# Each marker cell steps three sites east and legalization takes it and the
# resized buffers to the nearest free place, with every other cell locked.
dict for {name inst} $moved {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 3 * $site_width}] $y
}
set moved [dict merge $moved $resized]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# get_cells misses names that hold escaped brackets, which find_instance takes
set cells [lmap name [dict keys $moved] {sta::find_instance $name}]
if {[llength $cells]} {
    set_placement_padding -instances $cells -left 1 -right 1
    detailed_placement
    set_placement_padding -instances $cells -left 0 -right 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
dict for {name inst} $moved {
    puts [format "drc: %s (%s) now at (%.3f, %.3f)" $name [[$inst getMaster] getName] \
        [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
}

# nets of the moved cells and of the markers lose their wires
set nets $marker_nets
dict for {name inst} $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "drc: [dict size $moved] cells moved, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $drc_dir/drc_congestion.rpt

foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $drc_dir/drc_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
set_thread_count 4
if {![design_is_routed]} {
    error "drc: unrouted nets remain"
}

# filler and decap as in the route stage
set fillers {}
foreach vt $::env(ASAP7_USE_VT) {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${master}_ASAP7_75t_[dict get $vt_tags $vt]
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

puts "drc: [llength [router_markers $drc_dir/drc_drc.rpt]] router violations"
write_db $drc_dir/drc.odb
write_def $drc_dir/drc.def
write_gds $drc_dir/drc.def $drc_dir/drc.gds

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $drc_dir/drc.spef

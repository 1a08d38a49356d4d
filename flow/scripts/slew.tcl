source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/gds.tcl
# db_iterm
source $::env(FLOW_SCRIPTS)/ports.tcl

# Transitions over the limit on the routed database, before the ECO stage.
# A net whose routed wire is a long chain through its loads can reach the
# far pins slowly however strong its driver is: in repair-2, net8594 (a
# BUFx24 from placement's repair, 89 loads in a 8 x 25 um box) reached
# 325 ps at SS and 359 ps at FF against 320 ps, with 28 ps at the driver.
# Neither the ECO stage nor a larger driver repairs that. Such a net's loads
# are split at the median of the longer side of their box into groups of
# at most 24, the driver keeps the group nearest to it, and each other group
# gets a clone of the driver, a BUFx12 on the driver's input net at the
# group's centroid.
#
# A register clock pin over the clock slew limit of 60 ps gets a BUFx4 of
# its own beside it, on the same clock net. In repair-2 the reset
# synchronizer's first flop, at the east edge, hung on a branch net of the
# register tree whose driver was 70 um away (106 ps at TT).
set source $::env(MIE_SLEW_SOURCE)
set slew_dir $::env(MIE_BUILD)/route
read_db $source.odb
set block [ord::get_db_block]

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

read_spef $source.spef
set ::clock_tree_built 1
read_sdc constraints/mie_func.sdc

set slew_group_limit 24
set slew_clone_cell BUFx12_ASAP7_75t_L
set clock_slew_limit 60.0
set clock_buffer_cell BUFx4_ASAP7_75t_L

proc slew_violators {} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match "*VIOLATED*" $line]} {
            error "slew: unparsed line: $line"
        }
    }
    return [lsort -unique $pins]
}

# halves at the median of the longer side, down to limit members
proc slew_groups {members limit} {
    if {[llength $members] <= $limit} {
        return [list $members]
    }
    set xs [lmap m $members {lindex $m 1}]
    set ys [lmap m $members {lindex $m 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [slew_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                [slew_groups [lrange $sorted $half end] $limit]]
}

# register clock pins over the clock slew limit, at any loaded corner
proc clock_violators {limit} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            error "slew: no transition at [get_full_name $pin]"
        }
        if {$slew > $limit} {
            lappend pins [list [get_full_name $pin] $slew]
        }
    }
    return $pins
}

set violators [slew_violators]
puts "slew: [llength $violators] pins over the limit at [join $::env(MIE_CORNERS) {, }]"
set clock_pins [clock_violators $clock_slew_limit]
puts "slew: [llength $clock_pins] register clock pins over $clock_slew_limit ps"
if {![llength $violators] && ![llength $clock_pins]} {
    puts "slew: the route stage's database is kept as it is"
    foreach extension {odb def gds spef} {
        file copy -force $source.$extension $slew_dir/slew.$extension
    }
    exit
}

# the nets of the violating pins and their buffers
set split_nets [dict create]
foreach name $violators {
    set net_name [get_full_name [get_nets -of_objects [get_pins $name]]]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $net_name]]
    }
    if {$net eq "NULL"} {
        error "slew: no net $net_name for $name"
    }
    dict set split_nets [$net getName] $net
}

remove_fillers
global_route -start_incremental

set master [[ord::get_db] findMaster $slew_clone_cell]
set clones {}
set rerouted [dict create]
dict for {net_name net} $split_nets {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {$driver eq {} || [llength [$net getBTerms]]} {
        error "slew: $net_name has no cell driver or reaches a port"
    }
    set driver_cell [$driver getInst]
    if {![string match BUF* [[$driver_cell getMaster] getName]]} {
        error "slew: $net_name is driven by [$driver_cell getName] ([[$driver_cell getMaster] getName]), not a buffer"
    }
    set input_net [[$driver_cell findITerm A] getNet]
    lassign [$driver getAvgXY] found driver_x driver_y

    # the driver keeps the group with the load nearest to it
    set groups [slew_groups $loads $slew_group_limit]
    set kept 0
    set nearest {}
    for {set index 0} {$index < [llength $groups]} {incr index} {
        foreach member [lindex $groups $index] {
            set distance [expr {abs([lindex $member 1] - $driver_x) + abs([lindex $member 2] - $driver_y)}]
            if {$nearest eq {} || $distance < $nearest} {
                set nearest $distance
                set kept $index
            }
        }
    }
    for {set index 0} {$index < [llength $groups]} {incr index} {
        if {$index == $kept} {
            continue
        }
        set group [lindex $groups $index]
        set clone_name "[$driver_cell getName]_slew_$index"
        set clone [odb::dbInst_create $block $master $clone_name]
        set clone_net [odb::dbNet_create $block ${clone_name}_net]
        if {$clone eq "NULL" || $clone_net eq "NULL"} {
            error "slew: clone $clone_name was not made"
        }
        [$clone findITerm A] connect $input_net
        [$clone findITerm Y] connect $clone_net
        foreach member $group {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $clone_net
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap m $group {lindex $m 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap m $group {lindex $m 2}]] / double([llength $group]))}]
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        lappend clones $clone
        puts [format "slew: %s gets %s for %d of its %d loads, near (%.3f, %.3f)" $net_name $clone_name \
            [llength $group] [llength $loads] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    dict set rerouted $net_name $net
    dict set rerouted [$input_net getName] $input_net
}

# a clock buffer at each register whose clock pin is over the limit
set clock_repairs {}
set clock_master [[ord::get_db] findMaster $clock_buffer_cell]
foreach entry $clock_pins {
    lassign $entry name slew
    set iterm [db_iterm $name]
    set clock_net [$iterm getNet]
    set register [$iterm getInst]
    set buffer_name "[$register getName]_clock"
    set buffer [odb::dbInst_create $block $clock_master $buffer_name]
    set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
    if {$buffer eq "NULL" || $buffer_net eq "NULL"} {
        error "slew: clock buffer $buffer_name was not made"
    }
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $buffer_net
    $iterm disconnect
    $iterm connect $buffer_net
    lappend clock_repairs $iterm
    lassign [$register getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend clones $buffer
    dict set rerouted [$clock_net getName] $clock_net
    puts [format "slew: %s (%.1f ps) gets %s on %s" $name $slew $buffer_name [$clock_net getName]]
}

# An undriven clock pin has no transition to report, so each repaired pin
# must reach its new buffer's output.
foreach iterm $clock_repairs {
    set drivers {}
    foreach pin [[$iterm getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            lappend drivers [$pin getInst]
        }
    }
    if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ne $clock_buffer_cell} {
        error "slew: [[$iterm getInst] getName] clock pin is not driven by its buffer"
    }
}
foreach clone $clones {
    if {[[$clone findITerm Y] getNet] eq "NULL" || [[$clone findITerm A] getNet] eq "NULL"} {
        error "slew: [$clone getName] is not connected"
    }
}

# the clones are legalized among locked cells
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $clones} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set cells [lmap clone $clones {sta::find_instance [$clone getName]}]
set_placement_padding -instances $cells -left 1 -right 1
detailed_placement
set_placement_padding -instances $cells -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# split nets and the drivers' input nets lose their wires
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "slew: [llength $clones] clones, [expr {[dict size $rerouted] + [llength $clones]}] nets to route"
global_route -end_incremental -congestion_report_file $slew_dir/slew_congestion.rpt

# The route stage's non-default rule is dropped for this routing, as in the
# ECO stage, so that only the kit's spacing applies.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $slew_dir/slew_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
set_thread_count 4
if {![design_is_routed]} {
    error "slew: unrouted nets remain"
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

set markers 0
set channel [open $slew_dir/slew_drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $channel
puts "slew: $markers router violations"

write_db $slew_dir/slew.odb
write_def $slew_dir/slew.def
write_gds $slew_dir/slew.def $slew_dir/slew.gds

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $slew_dir/slew.spef

# the transitions again, on the new extraction
read_spef $slew_dir/slew.spef
set left [slew_violators]
set clock_left [clock_violators $clock_slew_limit]
puts "slew: [llength $left] pins over the limit and [llength $clock_left] register clock pins over $clock_slew_limit ps after the repair"
if {[llength $left] || [llength $clock_left]} {
    file delete $slew_dir/slew.gds
    error "slew: pins over the limit remain: [join [lrange [concat $left $clock_left] 0 9] {, }]"
}

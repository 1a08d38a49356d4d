set build [expr {[info exists ::env(MIE_BUILD)] ? $::env(MIE_BUILD) : "build/mie"}]
set placed_file [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$build/place/place.odb"}]
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$build/floorplan/floorplan.odb"}]

set failures 0
proc item {name ok text} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

proc setting {name} {
    if {![info exists ::env($name)]} {
        error "setting $name is missing: run through flow/flow.mk, which reads flow/config.mk"
    }
    return $::env($name)
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc area {box} {
    return [expr {[um [$box dx]] * [um [$box dy]]}]
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

# {level box} of each shape of a routed wire, level 0 for a via
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set level [expr {[$shape isVia] ? 0 : [[$shape getTechLayer] getRoutingLevel]}]
            lappend shapes [list $level [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

proc box_overlaps {coords x1 y1 x2 y2} {
    lassign $coords xa ya xb yb
    return [expr {$xb > $x1 && $xa < $x2 && $yb > $y1 && $ya < $y2}]
}

read_db $placed_file

# utilization at floorplan: cells, taps and macros over the whole core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_block [[$floorplan_db getChip] getBlock]
puts "check_floorplan: $placed_file against $floorplan_file and the frozen die [setting DIE_AREA]"
set used 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [area [$floorplan_block getCoreArea]]
set utilization [expr {100.0 * $used / $core_area}]
set target [setting CORE_UTILIZATION]
item utilization [expr {abs($utilization - $target) <= 1.0}] \
    [format "%.2f%% at floorplan (target %s +- 1)" $utilization $target]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]

# outline
set aspect [expr {$width / $height}]
set target [setting CORE_ASPECT_RATIO]
item aspect [expr {abs($aspect - $target) <= 0.02}] \
    [format "%.3f (%.3f x %.3f um, target %s +- 0.02)" $aspect $width $height $target]
set floorplan_die [$floorplan_block getDieArea]
item outline [expr {[$floorplan_die dx] == [$die dx] && [$floorplan_die dy] == [$die dy]}] \
    "placed outline equals the floorplan's"

# frozen outline
proc box_text {box} {
    return [format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc same_box {box text} {
    lassign $text x1 y1 x2 y2
    return [expr {[$box xMin] == [ord::microns_to_dbu $x1] && [$box yMin] == [ord::microns_to_dbu $y1]
        && [$box xMax] == [ord::microns_to_dbu $x2] && [$box yMax] == [ord::microns_to_dbu $y2]}]
}
set frozen_die [setting DIE_AREA]
set frozen_core [setting CORE_AREA]
set frozen_utilization [setting FROZEN_UTILIZATION]
set core [$block getCoreArea]
item frozen [expr {[same_box $die $frozen_die] && [same_box $core $frozen_core]
        && [same_box [$floorplan_block getCoreArea] $frozen_core]
        && [format %.2f $utilization] == $frozen_utilization}] \
    [format "die %s, core %s, %.2f%% at floorplan (frozen die %s, core %s, %s%%)" \
        [box_text $die] [box_text $core] $utilization $frozen_die $frozen_core $frozen_utilization]

# keep-out at the northeast corner
set size [setting KEEP_OUT_SIZE]
set x1 [expr {[$die xMax] - [ord::microns_to_dbu $size]}]
set y1 [expr {[$die yMax] - [ord::microns_to_dbu $size]}]
set x2 [$die xMax]
set y2 [$die yMax]
set intruders {}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
        lappend intruders "row [$row getName]"
    }
}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
        lappend intruders "instance [$inst getName]"
    }
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box $x1 $y1 $x2 $y2]} {
                lappend intruders "pin [$bterm getName]"
            }
        }
    }
}
set routed_signals 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed_signals
        foreach shape [wire_shapes $wire] {
            if {[box_overlaps [lrange $shape 1 4] $x1 $y1 $x2 $y2]} {
                lappend intruders "wire of [$net getName]"
                break
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlaps $shape $x1 $y1 $x2 $y2]} {
                lappend intruders "wire of [$net getName]"
                break
            }
        }
    }
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} {
        lappend missing $layer
    }
}
set text "${size} x ${size} um, [llength $intruders] rows, cells, pins or signal wires inside"
if {[llength $intruders]} {
    append text ": [lrange $intruders 0 4]"
}
if {[llength $missing]} {
    append text ", no routing blockage on $missing"
}
item keep-out [expr {![llength $intruders] && ![llength $missing]}] "$text ($routed_signals signal nets routed)"

# pin sides by prefix
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob -- $name {
        l2_* { set side west }
        cph_* { set side north }
        mdc_* { set side south }
        s_axi_* - clk_* - rst_* - scan_* { set side east }
        default { set side none }
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend wrong "$name unplaced"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set at [switch $side {
                west { expr {[$box xMin] == [$die xMin]} }
                east { expr {[$box xMax] == [$die xMax] && [$box yMax] <= $y1} }
                north { expr {[$box yMax] == [$die yMax] && [$box xMax] <= $x1} }
                south { expr {[$box yMin] == [$die yMin]} }
                default { expr 0 }
            }]
            if {!$at} {
                lappend wrong "$name not $side"
            }
        }
    }
    incr counted
}
item pins [expr {![llength $wrong]}] "$counted signal ports, [llength $wrong] off their side [join [lrange $wrong 0 4] {, }]"

# macro orientation
set accumulators {}
set counters {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { lappend accumulators $inst }
        fakeram_256x128 { lappend counters $inst }
    }
}
set bad {}
foreach inst $accumulators {
    if {[$inst getOrient] ni {R0 MX}} {
        lappend bad "[$inst getName] [$inst getOrient]"
    }
}
item accumulators [expr {[llength $accumulators] == 4 && ![llength $bad]}] \
    "[llength $accumulators] macros, pins west (R0 or MX) wanted[expr {[llength $bad] ? ", wrong: [join $bad {, }]" : ""}]"
set facing 0
set text "[llength $counters] of 2"
if {[llength $counters] == 2} {
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $counters] west east
    set channel [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
    set facing [expr {[$west getOrient] in {MY R180} && [$east getOrient] in {R0 MX} && $channel > 0}]
    set text [format "west %s pins east, east %s pins west, channel %.2f um" [$west getOrient] [$east getOrient] $channel]
}
item counters $facing $text

# routing layers
set top_layer [setting MAX_ROUTING_LAYER]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set bottom_layer [setting MIN_ROUTING_LAYER]
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set high {}
set low {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set above 0
        set below 0
        foreach shape [wire_shapes $wire] {
            set level [lindex $shape 0]
            if {!$level} {
                continue
            }
            if {$level > $top_level} {
                set above 1
            } elseif {$level < $bottom_level} {
                set below 1
            }
        }
        if {$above} {
            lappend high [$net getName]
        }
        if {$below} {
            lappend low [$net getName]
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
item layers [expr {$top_layer eq "M7" && ![llength $high]}] \
    "MAX_ROUTING_LAYER $top_layer (M7 wanted), [llength $high] signal nets or pins above it [join [lrange $high 0 4] {, }]"
item low-layers [expr {$bottom_layer eq "M2" && ![llength $low]}] \
    "MIN_ROUTING_LAYER $bottom_layer (M2 wanted), [llength $low] signal nets with wires below it [join [lrange $low 0 4] {, }]"

# scan chains
# A chain is traced from scan_in[i] through scan flops (SI to QN) and any
# buffers or inverters to scan_out[i]. Each flop's clock is traced back through
# clock gates and buffers to its port.
proc single_input_pass {inst} {
    set master [$inst getMaster]
    set inputs {}
    set output ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} { lappend inputs [$mterm getName] }
        if {[$mterm getIoType] eq "OUTPUT"} { set output [$mterm getName] }
    }
    if {[llength $inputs] == 1 && $output ne "" && ![$master isSequential]} {
        return [$inst findITerm $output]
    }
    return ""
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set source [$driver getInst]
        if {[string match ICG* [[$source getMaster] getName]]} {
            set net [[$source findITerm CLK] getNet]
            continue
        }
        set net ""
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net eq ""} { return "" }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
        lappend flops $inst
    }
}
set chained [dict create]
set chain_lines {}
set chain_failures 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        incr chain_failures
        lappend chain_lines "chain $chain: no scan_in port"
        continue
    }
    set net [$port getNet]
    set length 0
    set domains {}
    set ended ""
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
        # search the buffers and inverters behind this net for the next SI pin or the scan_out port
        set frontier [list $net]
        set next ""
        for {set depth 0} {$depth < 8 && $next eq "" && $ended eq "" && [llength $frontier]} {incr depth} {
            set following {}
            foreach candidate $frontier {
                foreach bterm [$candidate getBTerms] {
                    if {[$bterm getName] eq "scan_out\[$chain\]"} {
                        set ended scan_out
                    }
                }
                foreach iterm [$candidate getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
                        set next $inst
                        break
                    }
                    set through [single_input_pass $inst]
                    if {$through ne "" && [$through getNet] ne "NULL"} {
                        lappend following [$through getNet]
                    }
                }
                if {$next ne ""} break
            }
            set frontier $following
        }
        if {$ended ne "" || $next eq ""} break
        if {[dict exists $chained [$next getName]]} break
        dict set chained [$next getName] 1
        incr length
        lappend domains [clock_root $next]
        set net [[$next findITerm QN] getNet]
    }
    set domains [lsort -unique $domains]
    set expected [expr {$chain == 7 ? "clk_cfg" : "clk_core"}]
    if {$ended eq "" || !$length || $domains ne $expected} {
        incr chain_failures
    }
    lappend chain_lines "chain $chain: $length flops, clocks {$domains}, [expr {$ended eq "" ? "does not reach scan_out" : "ends on scan_out"}]"
}
set unchained [expr {[llength $flops] - [dict size $chained]}]
if {![dict size $chained]} {
    item chains 0 "not stitched: no scan flop is on a chain from scan_in to scan_out ([llength $flops] flops)"
} else {
    item chains [expr {!$chain_failures && !$unchained}] \
        "8 wanted, [expr {8 - $chain_failures}] complete in their clock domain (0 to 6 clk_core, 7 clk_cfg), $unchained of [llength $flops] flops on no chain"
    foreach line $chain_lines {
        puts "     $line"
    }
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"

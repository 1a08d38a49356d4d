source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/gds.tcl

# Two passes, each with one corner loaded: setup at the slow corner on the
# route stage's database, then hold at the fast corner on the first pass's.
# The boundary ECO runs a boundary pass first, on the ECO stage's database:
# it puts cells at the pins (boundary.tcl) and routes them, with no timing
# repair, so that its setup and hold passes read the parasitics of the new
# layout. MIE_ECO_DIR and MIE_ECO_NAME give its folder and database name.
set pass $::env(MIE_ECO_PASS)
set source $::env(MIE_ECO_SOURCE)
set eco_dir [expr {[info exists ::env(MIE_ECO_DIR)] ? $::env(MIE_ECO_DIR) : "$::env(MIE_BUILD)/eco"}]
set eco_name [dict get {setup setup hold eco boundary edit} $pass]
if {[info exists ::env(MIE_ECO_NAME)]} {
    set eco_name $::env(MIE_ECO_NAME)
}
file mkdir $eco_dir
read_db $source.odb
set block [ord::get_db_block]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# parasitics
# The routed database's extraction is read back, not redone here. With an
# extraction in this session, which drops the router's patches from the
# wires, detailed routing met
# 673,421 violations at 30% of its first pass on the 734 nets of a 26-cell
# hold repair (route-6).
read_spef $source.spef

# constraints of one corner
# The SDC's port budgets count from the register nearest the mean clock
# arrival, chosen when the SDC is read. Sign-off reads it after the
# parasitics and with one corner loaded. Read before the parasitics or with
# both corners, the flow took another register and read input hold at the
# fast corner up to 5 ps better than sign-off (correlation-1).
set ::clock_tree_built 1
read_sdc constraints/mie_func.sdc

# Setup is repaired to a margin of 12 ps at the slow corner: the repair
# reads global route estimates for the nets it touches, and on the read gate
# enable of the derivative a 3 ps margin (+4.60 ps estimated) ended at -7.88
# ps once routed (l4-repair-1). Hold is repaired to 5 ps at the fast corner:
# rerouting after the repair moved the repaired endpoints by under 0.1 ps
# (eco-2), and the rest is left to the top level, whose flat timing sees this
# block's inputs and clock pins through its own wires.
if {$pass eq "setup"} {
    set margin 12
    set slack [worst_slack -max]
} elseif {$pass eq "boundary"} {
    set margin 3
    set slack [worst_slack -max]
} else {
    set margin 5
    free_scan_enable
    set slack [worst_slack -min]
}
puts [format "eco: %s pass, worst slack %.2f ps, margin %d ps" $pass $slack $margin]
if {$slack >= $margin && $pass ne "boundary"} {
    puts "eco: the routed database is kept as it is"
    write_db $eco_dir/$eco_name.odb
    write_def $eco_dir/$eco_name.def
    write_gds $eco_dir/$eco_name.def $eco_dir/$eco_name.gds
    file copy -force $source.spef $eco_dir/$eco_name.spef
    exit
}

source $::env(FLOW_SCRIPTS)/ports.tcl

# pins and places of every net before the repair
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set entry {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entry [$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]
        }
        dict set pins [$net getName] [lsort $entry]
    }
    return $pins
}

# repair
remove_fillers
set before [net_pins]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
# The boundary pass's procedures, and its routing layers
if {$pass eq "boundary"} {
    source $::env(FLOW_SCRIPTS)/boundary.tcl
    boundary_routing_layers
}
global_route -start_incremental

buffer_bare_ports eco

# cells at the pins, for the boundary pass: the cells added or moved
set touched {}
if {$pass eq "boundary"} {
    set touched [boundary_cells]
}

if {$pass eq "setup"} {
    repair_timing -setup -setup_margin $margin -repair_tns 100
    report_worst_slack -max
} elseif {$pass eq "hold"} {
    # delay cells for hold repair alone, as in the clock-tree stage
    unset_dont_use HB*xp67_ASAP7_75t_L
    repair_timing -hold -hold_margin $margin
    set_dont_use $::env(DONT_USE_CELLS)
    report_worst_slack -min
}

# Only new and resized cells move in legalization: every other cell is
# locked around it, so that the router keeps their wires. A new cell keeps
# one site clear on each side.
set locked {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
            && $inst ni $touched} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
puts "eco: [llength $locked] cells locked for legalization, [llength $changed] new or resized"
set_placement_padding -instances [get_cells [lmap inst $changed {$inst getName}]] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells [lmap inst $changed {$inst getName}]] -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
if {$pass eq "boundary"} {
    boundary_placed
}

if {[info exists ::env(ECO_DRY_RUN)]} {
    report_checks -path_delay min -group_path_count 5 -format end
    puts "eco: dry run, stopped before routing"
    exit
}

# Nets whose pins changed or moved lose their wires, so that they are routed
# again. The router keeps every other wire.
set rerouted 0
dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "eco: $rerouted nets to route again"

# The neighbors of a new cell in its row, up to four sites away, lose the
# wires of their nets as well. Their pin vias and patches were placed beside
# filler; kept, they met the new cells' pins in 748 M1 and 1,214 M2 spacing
# violations that the router did not clear in two passes (first try of this
# stage on route-6). Nets of more than 100 pins, the scan enable trunks, keep
# their wires.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [expr {4 * $site_width}]
set spans [dict create]
set is_changed [dict create]
foreach inst $changed {
    dict set is_changed $inst 1
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
}
set neighbor_nets [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $is_changed $inst]} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $spans [$box yMin]]} {
        continue
    }
    foreach span [dict get $spans [$box yMin]] {
        if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] <= 100} {
                    dict set neighbor_nets [$net getName] $net
                }
            }
            break
        }
    }
}
set cleared 0
dict for {name net} $neighbor_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "eco: $cleared nets of the new cells' neighbors to route again"
if {$pass eq "boundary"} {
    boundary_unrouted_clock_nets
}
global_route -end_incremental -congestion_report_file $eco_dir/${eco_name}_congestion.rpt

# Non-default rules off
# The tree builder gives the clock trees' nets a non-default rule of double
# spacing. On the routed database the router read the existing clock wires
# against it and found 1,590 M1 and M2 spacing violations to the supply
# rails at the clock pins of 395 clock nets, which it did not clear in two
# passes (second try of this stage on route-6). Those wires are the route
# stage's, which met the rule in its own passes; the rule is dropped for the
# ECO's routing, so that only the kit's spacing applies.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "eco: non-default rule taken off $ndr_nets nets"

# The router can stop with DRT-1231 on a pin without an access point, on a
# net that the repair did not touch. That net loses its wires as well, and
# routing starts again, at most seven times: on route-6 it stopped on one pin
# in the first pass and on another in the third.
proc route_with_restarts {eco_dir eco_name label} {
    for {set attempt 0} {1} {incr attempt} {
        set log $eco_dir/${eco_name}_route_${label}_$attempt.log
        if {![catch {tee -file $log [list detailed_route -output_drc $eco_dir/${eco_name}_drc.rpt -drc_report_iter_step 1 \
                -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1]} message]} {
            return
        }
        set pins {}
        foreach file [list $log $eco_dir/$eco_name.log] {
            if {![llength $pins] && [file exists $file]} {
                set channel [open $file]
                set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
                close $channel
            }
        }
        if {$attempt >= 6 || ![llength $pins]} {
            error "eco: detailed routing failed: $message"
        }
        foreach {line pin} $pins {
            set iterm [db_iterm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco: DRT-1231 names $pin, which is on no net"
            }
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "eco: the net of $pin ([[$iterm getNet] getName]) loses its wires"
        }
    }
}

proc router_markers {report} {
    if {![file exists $report]} {
        error "eco: the router wrote no report $report"
    }
    set markers 0
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $channel
    return $markers
}

# The router can stop improving: on route-6 its passes 4 to 64 left the same
# 1,102 violations. A new call of the router, with its own pin access and
# first pass, cleared all of them in one pass, so it is called again, at
# most twice, while violations remain.
set_thread_count $::env(ROUTE_THREADS)
route_with_restarts $eco_dir $eco_name first
for {set round 1} {$round <= 2 && [set left [router_markers $eco_dir/${eco_name}_drc.rpt]] > 0} {incr round} {
    puts "eco: $left router violations left, the router runs again"
    route_with_restarts $eco_dir $eco_name again$round
}
set_thread_count 4
if {[check_antennas -report_file $eco_dir/${eco_name}_antenna.rpt] > 0} {
    error "eco: antenna violations after rerouting"
}
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}

# filler and decap after routing, as in the route stage
set fillers {}
foreach vt $::env(ASAP7_USE_VT) {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${master}_ASAP7_75t_[dict get $vt_tags $vt]
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

set markers [router_markers $eco_dir/${eco_name}_drc.rpt]
puts "eco: $markers router violations"

write_db $eco_dir/$eco_name.odb
write_def $eco_dir/$eco_name.def
write_gds $eco_dir/$eco_name.def $eco_dir/$eco_name.gds

# parasitics of the repaired layout, for the report stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/$eco_name.spef

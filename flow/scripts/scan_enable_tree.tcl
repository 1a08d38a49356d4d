# Scan enable buffer tree, after global placement and the scan stitch
# (place.tcl), ahead of repair.
#
# scan_en reaches the SE pin of every scan flop and clock gate, about nine
# thousand pins. Left to repair_design, which buffers for fan-out, slew and
# capacitance and not for delay, its net became a chain of buffers 26 deep
# with 3.45 ns from the port at the slow corner, which shift mode's 5 ns
# tester period, less its 2.5 ns input budget, could not hold. This script
# builds a balanced tree instead: the pins are split in two along the longer
# side of their box, at the median, until each group has at most LEAF_FANOUT
# pins, and each group gets a buffer; the buffers are grouped the same way,
# at most UPPER_FANOUT to a group, level by level, until one root buffer is
# left on the port buffer's net. Each buffer sits on the member nearest its
# group's centroid, so that it never lands on a macro; legalization moves it
# to a free site afterwards.

# is_buffer
source $::env(FLOW_SCRIPTS)/ports.tcl

set scan_enable_leaf_fanout 24
set scan_enable_upper_fanout 8
# buffer by level from the leaves up; the last one serves every higher level
set scan_enable_cells {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Split a list of {name x y} in two at the median of its longer side, until
# every group has at most limit members.
proc scan_enable_groups {members limit} {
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
    return [concat [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                [scan_enable_groups [lrange $sorted $half end] $limit]]
}

# the member nearest the group's centroid, in database units
proc scan_enable_site {group} {
    set cx [expr {[tcl::mathop::+ {*}[lmap m $group {lindex $m 1}]] / double([llength $group])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap m $group {lindex $m 2}]] / double([llength $group])}]
    set best {}
    foreach m $group {
        set distance [expr {abs([lindex $m 1] - $cx) + abs([lindex $m 2] - $cy)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance [lindex $m 1] [lindex $m 2]]
        }
    }
    return [lrange $best 1 2]
}

proc build_scan_enable_tree {} {
    set block [ord::get_db_block]
    set port [$block findBTerm scan_en]
    if {$port eq "NULL"} {
        error "scan_enable_tree: no port scan_en"
    }
    # the port's buffer, alone on the port's net, and the net it drives
    set port_net [$port getNet]
    set port_loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend port_loads $iterm
        }
    }
    if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
        error "scan_enable_tree: scan_en drives [llength $port_loads] pins, not one port buffer"
    }
    set port_buffer [[lindex $port_loads 0] getInst]
    set net [[$port_buffer findITerm Y] getNet]
    if {$net eq "NULL"} {
        error "scan_enable_tree: the port buffer [$port_buffer getName] drives no net"
    }

    # Timing-driven global placement keeps the buffers of its repair passes,
    # some of them on this net. Every buffer behind the port buffer goes.
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set next_net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$next_net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                lappend found [$inst getName]
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    if {[llength $found]} {
        # remove_buffers with no instance it can find removes every buffer of
        # the design, so the count is checked
        set before [llength [$block getInsts]]
        remove_buffers {*}$found
        set removed [expr {$before - [llength [$block getInsts]]}]
        if {$removed != [llength $found]} {
            error "scan_enable_tree: $removed buffers removed, not the [llength $found] on the scan enable net"
        }
    }
    puts "scan_enable_tree: [llength $found] buffers of placement's repair taken off"
    set net [[$port_buffer findITerm Y] getNet]

    # the pins it reaches: only SE pins, each with its place
    set members {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ne "SE"} {
            error "scan_enable_tree: [$inst getName]/$pin_name on the scan enable net is not an SE pin"
        }
        lassign [$iterm getAvgXY] has_place x y
        if {!$has_place} {
            lassign [$inst getLocation] x y
        }
        lappend members [list $iterm $x $y]
    }
    puts "scan_enable_tree: [llength $members] SE pins on [$net getName]"

    set level 0
    set limit $::scan_enable_leaf_fanout
    while {1} {
        set groups [scan_enable_groups $members $limit]
        set cell [lindex $::scan_enable_cells [expr {min($level, [llength $::scan_enable_cells] - 1)}]]
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            error "scan_enable_tree: no cell $cell"
        }
        set next {}
        set sizes {}
        set index 0
        foreach group $groups {
            set name scan_en_tree_${level}_$index
            # Made in the database: insert_buffer estimates the parasitics
            # of the 9,000-pin net again at each call, and in the placement
            # stage it did not finish the first level in six minutes.
            set inst [odb::dbInst_create $block $master $name]
            # a net may not share its instance's name in the Verilog netlist
            set output_net [odb::dbNet_create $block ${name}_net]
            if {$inst eq "NULL" || $output_net eq "NULL"} {
                error "scan_enable_tree: buffer $name was not made"
            }
            lassign [scan_enable_site $group] x y
            $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
            $inst setPlacementStatus PLACED
            foreach m $group {
                set load [lindex $m 0]
                $load disconnect
                $load connect $output_net
            }
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $output_net
            lappend next [list [$inst findITerm A] $x $y]
            lappend sizes [llength $group]
            incr index
        }
        puts [format "scan_enable_tree: level %d, %d %s, %d to %d loads each" $level [llength $groups] $cell \
            [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes]]
        if {[llength $groups] == 1} {
            break
        }
        set members $next
        set limit $::scan_enable_upper_fanout
        incr level
    }
    # every SE pin now behind the tree, the port buffer on the root alone
    set left [llength [$net getITerms]]
    if {$left != 2} {
        error "scan_enable_tree: the port buffer's net has $left pins, not its driver and the root"
    }
}

build_scan_enable_tree

# Boundary cells, for the boundary pass of the ECO stage (eco.tcl).
#
# A top that uses the block's timing models computes its drivers into each
# pin's capacitance as a lump, while the block's own timing sees the wire
# between the pin and the first or last cell. The boundary pass keeps that
# wire short: the clk_core pin gets an entry buffer beside it, and each
# signal port whose pin net reaches further than the bound has its port cell
# moved to the pin, or a buffer added there. The bound and its derivation
# are in the specification's floorplan section.

# Sum of x and y distance, in um, from a port's pin to the farthest cell pin
# on its net.
proc pin_net_reach {port} {
    set box [$port getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach 0
    foreach iterm [[$port getNet] getITerms] {
        lassign [$iterm getAvgXY] found x y
        set reach [expr {max($reach, abs($x - $px) + abs($y - $py))}]
    }
    return [ord::dbu_to_microns $reach]
}

# The ports whose nets switch, clocks included: ports on a net with a cell
# and without a tie cell. Supply pins, inputs that nothing reads and outputs
# that a tie cell holds are left out.
proc switching_ports {} {
    set ports {}
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set iterms [$net getITerms]
        if {![llength $iterms]} {
            continue
        }
        set tied 0
        foreach iterm $iterms {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            lappend ports $port
        }
    }
    return $ports
}

# The cell on a port's net once a buffer has been put at the port: the
# buffer alone. insert_buffer appends a number to the names that it is
# given, so the buffer is found by its connection.
proc port_cell {port} {
    set iterms [[$port getNet] getITerms]
    if {[llength $iterms] != 1} {
        error "boundary: [$port getName] has [llength $iterms] cells on its net after its buffer went in"
    }
    return [[lindex $iterms 0] getInst]
}

# A cell's lower left corner that puts its middle at a port's pin, pulled
# inside the core. Legalization then takes it to the nearest free site.
proc location_at_pin {port master} {
    set core [[ord::get_db_block] getCoreArea]
    set box [$port getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - $height / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    return [list $x $y]
}

# The clock entry buffer: the clock's pin net is cut at the pin, and the
# buffer drives what the pin drove, the trunk to the root buffer and the
# register tree's first buffer.
proc boundary_clock_entry {clock buffer_cell} {
    set block [ord::get_db_block]
    set port [$block findBTerm $clock]
    set before [pin_net_reach $port]
    set master [[ord::get_db] findMaster $buffer_cell]
    lassign [location_at_pin $port $master] x y
    set name boundary_entry_$clock
    insert_buffer -net [[$port getNet] getName] -buffer_cell $buffer_cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
    set inst [port_cell $port]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getNet] setSigType CLOCK
            set trunk [$iterm getNet]
        }
    }
    puts [format "boundary: %s entry buffer %s (%s) drives %s, the pin net reached %.1f um" \
        $clock [$inst getName] $buffer_cell [$trunk getName] $before]
    return $inst
}

# Port cells at the pins. An input whose net has one load that is a buffer or
# a delay cell driving at most max_loads cells, and an output whose net has
# only its driver and that is a buffer, have that cell moved to the pin. Any
# other port beyond the bound gets a buffer at the pin, and a port cell with
# more loads stays among them. Returns the cells moved or added.
#
# In repair-2 every port cell was moved. The l2_req_slot input buffers, each
# with 33 loads spread over 94 um, then drove them from the pin, 87 um away,
# and reached 430 ps of transition at SS against the SDC's 320 ps once
# routed; the moved cells with one to five loads reached at most 274 ps.
#
# At the pin, an input's cell drives the wire that the top's driver drove
# before, which the SDC models as input_cell (BUFx4_ASAP7_75t_L). A moved
# input buffer smaller than that takes its size, and an added input buffer
# is one: in boundary-2, the cph_ctr_ready buffer (BUFx2) drove its 91 um
# from the pin with a 191 ps transition and left the block's one setup path
# under 20 ps (+4.02 ps at SS). Delay cells keep their size, which hold
# repair chose. An output's cell drives the pin alone.
proc boundary_port_cells {bound max_loads input_cell output_cell} {
    set block [ord::get_db_block]
    set touched {}
    set moved 0
    set resized 0
    set added 0
    set input_master [[ord::get_db] findMaster $input_cell]
    foreach port [switching_ports] {
        set reach [pin_net_reach $port]
        if {$reach <= $bound || [[$port getNet] getSigType] eq "CLOCK"} {
            continue
        }
        set net [$port getNet]
        set iterms [$net getITerms]
        set inst [[lindex $iterms 0] getInst]
        if {[llength $iterms] == 1 && [is_buffer $inst] && [cell_loads $inst] <= $max_loads} {
            set master [$inst getMaster]
            set note ""
            if {[$port getIoType] eq "INPUT" && [string match BUF* [$master getName]]
                    && [$master getWidth] < [$input_master getWidth]} {
                set note ", resized from [$master getName] to $input_cell"
                $inst swapMaster $input_master
                incr resized
            }
            lassign [location_at_pin $port [$inst getMaster]] x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend touched $inst
            incr moved
            puts [format "boundary: %s %s, %.1f um from its pin, moves to it%s" [$port getName] [$inst getName] $reach $note]
            continue
        }
        set first $inst
        set buffer_cell [expr {[$port getIoType] eq "OUTPUT" ? $output_cell : $input_cell}]
        lassign [location_at_pin $port [[ord::get_db] findMaster $buffer_cell]] x y
        set name boundary_port_[string map {[ _ ] _} [$port getName]]
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        if {[$port getIoType] eq "OUTPUT"} {
            insert_buffer -load_pins [get_ports [$port getName]] -buffer_cell $buffer_cell \
                -location $location -buffer_name $name -net_name $name
        } else {
            insert_buffer -net [$net getName] -buffer_cell $buffer_cell -location $location \
                -buffer_name $name -net_name $name
        }
        set inst [port_cell $port]
        lappend touched $inst
        incr added
        set note ""
        if {[llength $iterms] == 1 && [is_buffer $first]} {
            set note ", [$first getName] stays with its [cell_loads $first] loads"
        }
        puts [format "boundary: %s, %.1f um to its farthest cell, gets %s at its pin%s" [$port getName] $reach [$inst getName] $note]
    }
    puts "boundary: $moved port cells moved to their pins ($resized resized), $added buffers added, bound $bound um"
    return $touched
}

# The number of cell and port pins that a cell's outputs drive
proc cell_loads {inst} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    return $loads
}

# The largest reach of any switching port, with its name
proc worst_pin_net_reach {} {
    set worst 0.0
    set worst_port ""
    foreach port [switching_ports] {
        set reach [pin_net_reach $port]
        if {$reach > $worst} {
            set worst $reach
            set worst_port [$port getName]
        }
    }
    return [list $worst $worst_port]
}

# Hooks of the boundary pass in eco.tcl

# The boundary pass routes the clk_core trunk again, from the entry buffer
# to the root buffer 123 um away. Among the signal wires on M4 and M5 the
# router took it in 49 pieces joined by M3 jogs, and the root buffer's input
# came 29 ps later than on the route stage's trunk (boundary-1), so clock
# nets that this pass routes use M6 and M7.
proc boundary_routing_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-$::env(MAX_ROUTING_LAYER)
}

# the edits: the clock entry buffer and the port cells, with the settings of
# flow/boundary.mk
proc boundary_cells {} {
    set touched [list [boundary_clock_entry clk_core $::env(MIE_ENTRY_BUFFER)]]
    lappend touched {*}[boundary_port_cells $::env(MIE_PIN_NET_BOUND) $::env(MIE_PORT_CELL_LOADS) BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L]
    return $touched
}

# the farthest reach once the cells are legal
proc boundary_placed {} {
    lassign [worst_pin_net_reach] reach port
    puts [format "boundary: after legalization the farthest reach is %.1f um, at %s" $reach $port]
}

# the clock nets that lost their wires, which route on the boundary pass's
# clock layers
proc boundary_unrouted_clock_nets {} {
    set clock_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] eq "NULL"} {
            lappend clock_nets [$net getName]
        }
    }
    puts "boundary: [llength $clock_nets] clock nets to route again: [join $clock_nets {, }]"
}

# The derivative's hook after global placement (flow/scripts/place.tcl):
# the block's scan stitch, then every switching port's cell at its pin.
#
# The boundary is designed in from placement on, by the rule of the block's
# boundary ECO (flow/scripts/boundary.tcl): a port's buffer, alone on its
# pin net, moves to the pin whatever its loads, an input buffer smaller than
# the SDC's driver (BUFx4) taking its size, and a port whose net meets
# another cell gets a buffer at the pin. Repair and legalization follow in the same stage, so the
# cells beside the pins take their places around the moved ones. The clock
# ports are left to the clock tree stage, which puts the clk_core entry
# buffer in after the macro clock buffers.
source [file join [file dirname [file normalize [info script]]] ../../scripts/scan_stitch.tcl]
source $::env(FLOW_SCRIPTS)/ports.tcl
source $::env(FLOW_SCRIPTS)/boundary.tcl

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [[ord::get_db_block] findBTerm [get_full_name $source]]
        [$port getNet] setSigType CLOCK
        lappend clock_ports [$port getName]
    }
}
puts "port cells: clock ports [join $clock_ports {, }] left to the clock tree stage"
# every port beyond a bound of 0 um, which is every switching port, with no
# limit on a moved cell's loads: the stage's repair follows and buffers the
# nets that the moves lengthen
set moved [boundary_port_cells 0 Inf BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L]
puts "port cells: [llength $moved] cells at their pins"

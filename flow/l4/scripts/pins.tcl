# pin sides of the four-lane derivative
# The block's sides and keep-out rule (flow/scripts/pins.tcl), with each
# 64-bit word of l2_req_data in a band of its own on the west edge: word i in
# the i-th quarter of the height from the south, so that lane i, which
# multiplies word i, lies at the height of its pins.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set keep_out $::env(KEEP_OUT_SIZE)
set lanes 4

set sides [dict create west {} north {} south {} east {}]
set words [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^l2_req_data\[([0-9]+)\]$} $name -> bit]} {
        dict lappend words [expr {$bit / 64}] $name
        continue
    }
    switch -glob -- $name {
        l2_* { dict lappend sides west $name }
        cph_* { dict lappend sides north $name }
        mdc_* { dict lappend sides south $name }
        s_axi_* - clk_* - rst_* - scan_* { dict lappend sides east $name }
        default { error "port $name has no side" }
    }
}
if {[dict size $words] != $lanes} {
    error "pins: expected $lanes data words, found [dict size $words]"
}

# the cipher pins stop short of the keep-out, and the east pins stay below it
set north_end [expr {$width - $keep_out - 1.0}]
set east_end [expr {$height - $keep_out - 1.0}]
set_io_pin_constraint -region left:* -pin_names [dict get $sides west]
set band [expr {$height / $lanes}]
foreach word [lsort -integer [dict keys $words]] {
    set low [format %.3f [expr {$word * $band}]]
    set high [format %.3f [expr {($word + 1) * $band}]]
    set_io_pin_constraint -region left:$low-$high -pin_names [dict get $words $word]
    puts "pins: l2_req_data word $word on the west edge from y = $low to $high um"
}
set_io_pin_constraint -region top:0-$north_end -pin_names [dict get $sides north]
set_io_pin_constraint -region bottom:* -pin_names [dict get $sides south]
set_io_pin_constraint -region right:0-$east_end -pin_names [dict get $sides east]

place_pins -hor_layers M4 -ver_layers M5 \
    -exclude top:$north_end-$width \
    -exclude right:$east_end-$height

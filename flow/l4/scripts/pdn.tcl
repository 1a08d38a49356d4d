# supply grid of the four-lane derivative
# The block's grid (flow/scripts/pdn.tcl) with its M5 straps moved 0.72 um
# (15 M5 tracks) east. The macros' supply pins are M4 bars 8.264 um long, and
# the M5 straps, a VSS and VDD pair in 5.4 um, reach them from above. The
# floorplan places the macros from the east edge, so in the derivative's
# outline they stand 0.756 um further east of the core's origin than the
# strap pattern of the block allows for: the eastern accumulator column then
# had one M5 strap of each net over its pins instead of two, and the IR trial
# on the placed database read 2.26% on VDD (limit 2%). With the first VSS
# strap's west edge at 1.50 um from the die's origin (offset 1.02), both
# columns take two straps of each net, 0.18 to 0.21 um inside the pin bars.
set block_grid [file join [file dirname [info script]] .. .. scripts pdn.tcl]
set file [open $block_grid]
set text [read $file]
close $file
set block_m5 {-layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
if {[regexp -all -- [string map {. \\.} $block_m5] $text] != 1} {
    error "pdn: the block's M5 straps ($block_m5) are not found once in $block_grid"
}
eval [string map [list $block_m5 {-layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.02}] $text]

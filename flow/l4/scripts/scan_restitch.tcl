# The derivative's hook in the clock tree stage (flow/scripts/cts.tcl), which
# sources it after the tree is built and the six macro clock pins are on
# buffers of their own: the clk_core entry buffer, then the block's scan
# restitch.
#
# The entry buffer goes in only now. Put in ahead of the tree, it would hide
# the macro clock pins behind its output net, and the stage would find none
# of them on the port's net and leave the SRAMs on a tree of their own, far
# ahead of their loop registers (design review, D1). The stage stops unless
# all six macros had their clock pins taken off the port's net and given a
# buffer of their own.
source $::env(FLOW_SCRIPTS)/boundary.tcl

set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {$macro_count != 6 || [dict size $macro_clock_pins] != 6} {
    error "cts: clock pins of [dict size $macro_clock_pins] of $macro_count macros were taken off the clock nets, not 6 of 6"
}
dict for {inst pins} $macro_clock_pins {
    set buffer_name [string map {. _} [$inst getName]]_clock*
    foreach pin $pins {
        set iterm [lindex $pin 0]
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match $buffer_name [[$driver getInst] getName]] || [llength [$net getBTerms]]} {
            error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not on a clock buffer of its own"
        }
    }
}
puts "cts: the clock pins of all 6 macros are on clock buffers of their own"

boundary_clock_entry clk_core BUFx12_ASAP7_75t_L
estimate_parasitics -placement

source [file join [file dirname [file normalize [info script]]] ../../scripts/scan_restitch.tcl]

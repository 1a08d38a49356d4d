read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# die outline for the summary
if {[info exists ::env(SCAN_OUTLINE)]} {
    set die [$block getDieArea]
    set out [open $::env(SCAN_OUTLINE) w]
    puts $out [format "%.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
    close $out
}

# cells without function
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        if {$name ni $physical} {
            lappend physical $name
        }
    }
}
puts "scan_shift: leaving out [join $physical { }]"

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

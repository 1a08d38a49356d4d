set_thread_count 4

set database "the database given with -db"
if {[info exists ::env(MIE_ODB)]} {
    set database $::env(MIE_ODB)
    read_db $::env(MIE_ODB)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "check_vt: FAIL, no database loaded (set MIE_ODB or start openroad with -db)"
    exit 1
}
set die [$block getDieArea]
puts [format "check_vt: %s, die %.3f x %.3f um" $database [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
set limit 32.0

# Fill, decap and tap cells carry no logic and macros have no Vt, so none of
# them is counted. Decaps are left out as well because the kit marks them as
# spacers, the same class as fill.
set counts [dict create LVT 0 RVT 0 SLVT 0]
set excluded [dict create fill 0 decap 0 tap 0 macro 0]
set unknown 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr excluded macro
    } elseif {[string match FILLER* $name]} {
        dict incr excluded fill
    } elseif {[string match DECAP* $name]} {
        dict incr excluded decap
    } elseif {[string match TAPCELL* $name]} {
        dict incr excluded tap
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
        dict incr counts [dict get {L LVT R RVT SL SLVT} $suffix]
    } else {
        puts "check_vt: [$inst getName] ($name) has no known Vt"
        incr unknown
    }
}

set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
if {$total == 0} {
    puts "check_vt: FAIL, no standard cells in the database"
    exit 1
}
dict for {vt count} $counts {
    puts [format "check_vt: %-4s %7d cells %6.2f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts "check_vt: $total cells counted, not counted: [join [lmap {kind count} $excluded {string cat "$count $kind"}] {, }]"
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$unknown > 0} {
    puts "check_vt: FAIL, $unknown cells with no known Vt"
    exit 1
}
if {$share > $limit} {
    puts [format "check_vt: FAIL, SLVT is %.2f%% of cells, limit %.0f%%" $share $limit]
    exit 1
}
puts [format "check_vt: PASS, SLVT is %.2f%% of cells, limit %.0f%%" $share $limit]

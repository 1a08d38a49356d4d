set_thread_count 4

set build [file normalize [file join [file dirname [info script]] ../build/mie]]
if {[info exists ::env(MIE_BUILD)]} {
    set build $::env(MIE_BUILD)
}
set report_file $build/place/slices.rpt
if {[info exists ::env(MIE_SLICES_RPT)]} {
    set report_file $::env(MIE_SLICES_RPT)
}
set database "the database given with -db"
if {[info exists ::env(MIE_ODB)]} {
    set database $::env(MIE_ODB)
    read_db $::env(MIE_ODB)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "check_slices: FAIL, no database loaded (set MIE_ODB or start openroad with -db)"
    exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set tolerance 2.0

if {![file readable $report_file]} {
    puts "check_slices: FAIL, cannot read $report_file"
    exit 1
}
set report [open $report_file]
set sites {}
set expected -1
set failures 0
while {[gets $report line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "total" && [string is integer -strict [lindex $fields 1]]} {
        set expected [lindex $fields 1]
        continue
    }
    if {[llength $fields] != 10 || ![string is double -strict [lindex $fields 4]] || ![string is double -strict [lindex $fields 5]]} {
        puts "check_slices: unparsed line: $line"
        incr failures
        continue
    }
    lappend sites [lrange $fields 0 5]
}
close $report
if {$expected < 0} {
    puts "check_slices: FAIL, $report_file has no total line"
    exit 1
}
if {$expected != [llength $sites] || $expected == 0} {
    puts "check_slices: FAIL, $report_file lists [llength $sites] registers against a total of $expected"
    exit 1
}

# distance of every register from its site
set worst 0.0
set worst_name {}
foreach site $sites {
    lassign $site group bit name master x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "check_slices: $group bit $bit: $name is missing"
        incr failures
        continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        puts "check_slices: $group bit $bit: $name is not placed"
        incr failures
        continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {hypot($inst_x / double($dbu) - $x, $inst_y / double($dbu) - $y)}]
    if {$distance > $worst} {
        set worst $distance
        set worst_name $name
    }
    if {$distance > $tolerance} {
        puts [format "check_slices: %s bit %s: %s at (%.3f, %.3f) is %.3f um from its site (%.3f, %.3f)" \
            $group $bit $name [expr {$inst_x / double($dbu)}] [expr {$inst_y / double($dbu)}] $distance $x $y]
        incr failures
    }
}

puts [format "check_slices: %d registers checked against %s, limit %.1f um, %d failures" \
    [llength $sites] $report_file $tolerance $failures]

# lane output groups
set lane_groups {}
set carry ""
foreach site $sites {
    set group [lindex $site 0]
    if {[regexp {^lane[0-9]+_product_q$} $group] && $group ni $lane_groups} {
        lappend lane_groups $group
    } elseif {$group eq "lane_carry_q"} {
        set carry " and lane_carry_q"
    }
}
puts "check_slices: [llength $lane_groups] lane output groups$carry on $database"

if {$worst > 0} {
    puts [format "check_slices: largest distance %.3f um (%s)" $worst $worst_name]
}
if {$failures > 0} {
    puts "check_slices: FAIL"
    exit 1
}
puts "check_slices: PASS"

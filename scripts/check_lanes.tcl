# Multiplier bands of the four-lane derivative: lane i lies at the height of
# word i of l2_req_data, whose pins the derivative's pins.tcl keeps in the
# i-th quarter of the west edge, with its key power flops inside that band.
#   MIE_ODB        the database (build/mie_l4/place/place.odb)
#   MIE_TOLERANCE  how far in um a key power flop may stand outside its band (5)
set_thread_count 4

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set odb [setting MIE_ODB build/mie_l4/place/place.odb]
set tolerance [setting MIE_TOLERANCE 5]
if {![file readable $odb]} {
    puts "check_lanes: FAIL, cannot read $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
set height [ord::dbu_to_microns [$die dy]]
puts [format "check_lanes: %s, die %.3f x %.3f um" $odb [ord::dbu_to_microns [$die dx]] $height]

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# word pins, lane flops and key power flops by lane
# The lane output registers (product_q) are left out, since the slicing
# script places them in columns beside the accumulators. Key word w holds
# half of H^(w/2+1), which lane 3 - w/2 multiplies by.
set pins [dict create]
foreach port [$block getBTerms] {
    if {[regexp {^l2_req_data\[([0-9]+)\]$} [$port getName] -> bit]} {
        set box [$port getBBox]
        dict lappend pins [expr {$bit / 64}] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [dict create]
set keys [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set y [ord::dbu_to_microns [lindex [$inst getLocation] 1]]
    if {[regexp {lanes\\?\[([0-9])\\?\]\.u_mul\.(\w+)} $name -> lane register] && $register ne "product_q"
            && [[$inst getMaster] isSequential]} {
        dict lappend flops $lane $y
    } elseif {[regexp {key_words\\?\[([0-9])\\?\]\.word_q} $name -> word]} {
        dict lappend keys [expr {3 - $word / 2}] [list $name $y]
    }
}
set lanes [dict size $pins]
if {$lanes != 4 || [dict size $flops] != $lanes || [dict size $keys] != $lanes} {
    puts "check_lanes: FAIL, [dict size $pins] data words, [dict size $flops] lanes with flops and [dict size $keys] with key powers, not 4 of each"
    exit 1
}

set failures 0
set band [expr {$height / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set low [expr {$lane * $band}]
    set high [expr {($lane + 1) * $band}]
    set word_pins [dict get $pins $lane]
    set middle [median [dict get $flops $lane]]
    set outside 0
    set farthest 0.0
    foreach entry [dict get $keys $lane] {
        lassign $entry name y
        set distance [expr {max(0.0, $low - $y, $y - $high)}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $tolerance} {
            incr outside
        }
    }
    set ok [expr {$middle >= $low && $middle <= $high && !$outside}]
    if {!$ok} {
        incr failures
    }
    puts [format "check_lanes: %s lane %d, band y %.1f to %.1f um, word %d pins %.1f to %.1f, %d flops at median y %.1f, %d key power flops at most %.1f um outside" \
        [expr {$ok ? "PASS" : "FAIL"}] $lane $low $high $lane [tcl::mathfunc::min {*}$word_pins] [tcl::mathfunc::max {*}$word_pins] \
        [llength [dict get $flops $lane]] $middle [llength [dict get $keys $lane]] $farthest]
}
if {$failures} {
    puts "check_lanes: FAIL, $failures of $lanes lanes outside their bands (key power tolerance $tolerance um)"
    exit 1
}
puts "check_lanes: PASS, $lanes lanes in their bands (key power tolerance $tolerance um)"

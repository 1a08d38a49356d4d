# serpentine through bands across the short side of the items' box
# Each item is {name x y ...} and is returned whole. Bands are as wide as
# three items' share of the box, within 1 um and the given limit.
proc scan_serpentine {items max_band} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
    set band [expr {sqrt(3.0 * $width * $height / [llength $items])}]
    set band [expr {min(max($band, 1000.0), $max_band)}]
    if {$width >= $height} {
        set along 1
        set across 2
        set origin [tcl::mathfunc::min {*}$xs]
    } else {
        set along 2
        set across 1
        set origin [tcl::mathfunc::min {*}$ys]
    }
    set keyed {}
    foreach item $items {
        set index [expr {int(([lindex $item $along] - $origin) / $band)}]
        set position [lindex $item $across]
        if {$index % 2} {
            set position [expr {-$position}]
        }
        lappend keyed [list $index $position $item]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 2}]
}

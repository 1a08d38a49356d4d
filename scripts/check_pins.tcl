# Pin nets: every switching port's pin reaches the cells on its net within
# the bound of the specification's floorplan section (the boundary ECO's
# PIN_NET_BOUND), so that a top's lumped view of the pin holds.
#   MIE_ODB    the database (build/mie/boundary/boundary.odb)
#   MIE_BOUND  the bound in um (20)
set_thread_count 4
source [file join [file dirname [info script]] ../flow/scripts/boundary.tcl]

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set odb [setting MIE_ODB build/mie/boundary/boundary.odb]
set bound [setting MIE_BOUND 20]
if {![file readable $odb]} {
    puts "check_pins: FAIL, cannot read $odb"
    exit 1
}
if {![string is double -strict $bound] || $bound <= 0} {
    puts "check_pins: FAIL, the bound $bound is not a length"
    exit 1
}
read_db $odb
set block [ord::get_db_block]

set ports [switching_ports]
if {![llength $ports]} {
    puts "check_pins: FAIL, no switching port in $odb"
    exit 1
}
set failures 0
set worst 0.0
set worst_port ""
set supplies 0
set idle 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        incr supplies
    } elseif {$port ni $ports} {
        incr idle
    }
}
foreach port $ports {
    set reach [pin_net_reach $port]
    if {$reach > $worst} {
        set worst $reach
        set worst_port [$port getName]
    }
    if {$reach > $bound} {
        set cells [lmap iterm [[$port getNet] getITerms] {[$iterm getInst] getName}]
        puts [format "check_pins: FAIL %s reaches %.1f um to %s, over %.1f um" [$port getName] $reach [join $cells ", "] $bound]
        incr failures
    }
}
puts [format "check_pins: %d switching ports, %d supply pins and %d tied or unread ports left out; farthest reach %.1f um at %s" \
    [llength $ports] $supplies $idle $worst $worst_port]
if {$failures} {
    puts "check_pins: FAIL, $failures ports reach beyond $bound um"
    exit 1
}
puts "check_pins: PASS, every switching port reaches its cells within $bound um"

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
set with_clocks [setting MIE_PIN_CLOCKS 1]
if {![file readable $odb]} {
    puts "check_pins: FAIL, cannot read $odb"
    exit 1
}
if {![string is double -strict $bound] || $bound <= 0} {
    puts "check_pins: FAIL, the bound $bound is not a length"
    exit 1
}
if {$with_clocks ni {0 1}} {
    puts "check_pins: FAIL, MIE_PIN_CLOCKS is $with_clocks, not 0 or 1"
    exit 1
}
read_db $odb
set block [ord::get_db_block]

set ports [switching_ports]
if {![llength $ports]} {
    puts "check_pins: FAIL, no switching port in $odb"
    exit 1
}

# Before the clock tree stage the clock ports still drive every register
# directly, so a placed database is checked with MIE_PIN_CLOCKS at 0.
set clocks {}
if {!$with_clocks} {
    set kept {}
    foreach port $ports {
        if {[$port getName] in {clk_core clk_cfg}} {
            lappend clocks $port
        } else {
            lappend kept $port
        }
    }
    set ports $kept
}
set die [$block getDieArea]
set text [format "check_pins: %s, die %.3f x %.3f um" $odb [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
if {!$with_clocks} {
    append text ", [llength $clocks] clock ports left out ([join [lmap port $clocks {$port getName}] {, }])"
}
puts $text
set failures 0
set worst 0.0
set worst_port ""
set supplies 0
set idle 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        incr supplies
    } elseif {$port ni $ports && $port ni $clocks} {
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

set_thread_count 4

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {text} {
    puts "clock_report: FAIL, $text"
    exit 1
}

# inputs
set odb [setting MIE_ODB build/mie/boundary/boundary.odb]
set spef [setting MIE_SPEF build/mie/boundary/boundary.spef]
set corner [setting MIE_CORNER SS]
set mode [setting MIE_MODE func]
set slices_file [setting MIE_SLICES build/mie/place/slices.rpt]
set report_file [setting MIE_REPORT build/mie/clock/clock_${corner}_$mode.rpt]
if {$corner ni {SS FF}} {
    fail "MIE_CORNER is $corner, not SS or FF"
}
if {$mode ni {func shift}} {
    fail "MIE_MODE is $mode, not func or shift"
}
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc constraints/mie_$mode.sdc
foreach file [list $odb $spef $slices_file $sdc] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# one corner's libraries
# The RVT libraries are read whatever ASAP7_USE_VT says, because repair may
# leave RVT cells in the database and an unlinked cell has no clock delay.
suppress_message STA 1212
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp
    }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib

# clock gate arcs without their condition
# OpenSTA passes no clock through an ICG whose SE is held at 1, so in shift
# mode every gated register would lose its clock. The sequential libraries
# are read from a copy whose GCLK arcs have no when condition.
set liberty_dir [file dirname $report_file]/liberty_$corner
file mkdir $liberty_dir
foreach library $libraries {
    if {![file readable $library]} {
        fail "cannot read $library"
    }
    if {[string match *_SEQ_* [file tail $library]]} {
        set source [open $library]
        set text [read $source]
        close $source
        set stripped [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text ""]
        if {$stripped eq $text} {
            fail "no clock gate condition found in $library"
        }
        set library $liberty_dir/[file tail $library]
        set copy [open $library w]
        puts -nonewline $copy $stripped
        close $copy
    }
    read_liberty $library
}

# layout, parasitics and constraints
read_db $odb
set block [ord::get_db_block]
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# sram clock pins
set sram_masters {fakeram_256x128 fakeregfile_128x64}
set sinks [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[sta::is_clock $pin] || [get_property $pin is_register_clock]} {
            dict set sinks [get_full_name $pin] $pin
            dict set groups [get_full_name $pin] sram
        }
    }
}
if {![dict size $groups]} {
    fail "no sram clock pin found"
}

# register clock pins
# Clock gates and other cells whose clock reaches a clock pin are no sinks.
foreach pin [all_registers -clock_pins] {
    if {[dict exists $sinks [get_full_name $pin]]} {
        continue
    }
    if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} {
        continue
    }
    dict set sinks [get_full_name $pin] $pin
}

# bit-slice columns
proc bare {name} {
    return [string map {\\ {}} $name]
}
set slice_registers [dict create]
set slice_file [open $slices_file]
while {[gets $slice_file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    if {[regexp {^total ([0-9]+) registers} $line -> slice_total]} {
        continue
    }
    if {[llength $line] < 3 || ![string is integer -strict [lindex $line 1]]} {
        fail "unparsed line in $slices_file: $line"
    }
    dict set slice_registers [bare [lindex $line 2]] 1
}
close $slice_file
if {![info exists slice_total] || $slice_total != [dict size $slice_registers]} {
    fail "$slices_file lists [dict size $slice_registers] registers and no matching total"
}

# port registers
# The set is the one that the tree stage balances, from the timed port paths
# of this mode.
source flow/scripts/ports.tcl
set port_set [dict create]
dict for {name _} [port_registers] {
    dict set port_set [bare $name] 1
}

# clock gate ahead of a pin
# The walk goes up through buffers and inverters to the first other cell.
proc gate_above {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
            return ""
        }
        set iterm ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set iterm $input
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
}

# sink groups
# A sink falls in the first group that takes it: sram, slice, port, gated, other.
set found_slices 0
dict for {name pin} $sinks {
    if {[dict exists $groups $name]} {
        continue
    }
    set inst_name [bare [get_full_name [$pin instance]]]
    if {[dict exists $slice_registers $inst_name]} {
        dict set groups $name slice
        incr found_slices
        continue
    }
    if {[dict exists $port_set $inst_name]} {
        dict set groups $name port
        continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    if {$iterm ne "NULL" && [gate_above $iterm] ne ""} {
        dict set groups $name gated
        continue
    }
    dict set groups $name other
}
if {$found_slices != [dict size $slice_registers]} {
    fail "[dict size $slice_registers] registers in $slices_file, $found_slices of them clock sinks"
}

# rising edge latencies
# The latency of a pin is midway between its early and late arrival, as in
# the port budgets of the sign-off helper.
set latencies [dict create]
dict for {name pin} $sinks {
    set clocks [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict size $clocks]} {
        fail "no clock reaches $name"
    }
    dict for {clock corners} $clocks {
        set time [lindex [dict values $corners] 0]
        if {![string is double -strict $time]} {
            fail "no latency of $clock at $name"
        }
        dict set latencies $clock $name [expr {$time * 1e12}]
    }
}

proc summary {values} {
    set total [tcl::mathop::+ 0.0 {*}$values]
    return [list [llength $values] [tcl::mathfunc::min {*}$values] \
                [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# report
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "clock report: $odb, $spef, corner $corner, mode $mode"
puts $out "latency in ps from the clock port, rising edge, midway between early and late"
puts $out "groups in order of precedence: sram slice port gated other"
foreach clock {clk_core clk_cfg} {
    if {![dict exists $latencies $clock]} {
        fail "$clock reaches no sink"
    }
    set pins [dict get $latencies $clock]
    set ranked [lsort -real -stride 2 -index 1 $pins]
    lassign [lrange $ranked 0 1] early_pin early
    lassign [lrange $ranked end-1 end] late_pin late
    lassign [summary [dict values $pins]] count minimum mean maximum
    puts $out ""
    puts $out [format "%s: %d sinks, insertion delay min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
        $clock $count $minimum $mean $maximum [expr {$maximum - $minimum}]]
    puts $out [format "  earliest %.1f ps %s (%s)" $early $early_pin [dict get $groups $early_pin]]
    puts $out [format "  latest   %.1f ps %s (%s)" $late $late_pin [dict get $groups $late_pin]]
    puts $out [format "  %-6s %6s %8s %8s %8s" group count min mean max]
    foreach group {sram slice port gated other} {
        set values {}
        dict for {name time} $pins {
            if {[dict get $groups $name] eq $group} {
                lappend values $time
            }
        }
        if {![llength $values]} {
            puts $out [format "  %-6s %6d" $group 0]
            continue
        }
        puts $out [format "  %-6s %6d %8.1f %8.1f %8.1f" $group {*}[summary $values]]
    }
}
close $out
puts "clock_report: wrote $report_file"

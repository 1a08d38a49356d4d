set_thread_count 4

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {text} {
    puts "check_views: FAIL, $text"
    exit 1
}

proc outline {db} {
    set die [[[$db getChip] getBlock] getDieArea]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    return [format "%.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
}

# inputs
set side [setting MIE_CHECK flat]
set corner [setting MIE_CORNER SS]
set odb [setting MIE_ODB build/mie/boundary/boundary.odb]
set spef [setting MIE_SPEF build/mie/boundary/boundary.spef]
set views_dir [setting MIE_VIEWS build/mie/views]
set check_dir [setting MIE_CHECK_DIR build/mie/views_check]
set sdc constraints/mie_func.sdc
set tolerance [setting MIE_TOLERANCE 5.0]
if {$side ni {flat model views}} {
    fail "MIE_CHECK is $side, not flat, model or views"
}
if {$corner ni {SS FF}} {
    fail "MIE_CORNER is $corner, not SS or FF"
}
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set vt_tags [dict create LVT L RVT R SLVT SL]
set vts [setting ASAP7_USE_VT {LVT SLVT}]
set check [dict get {SS setup FF hold} $corner]
set side_of_check [dict get {setup max hold min} $check]
set flat_file $check_dir/flat_$corner.tsv
set model_file $check_dir/model_$corner.tsv
file mkdir $check_dir

# one corner's cell libraries
# The list follows the views' own sessions, so both sides time the same cells.
suppress_message STA 1212
foreach vt $vts {
    foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        set library $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp
        if {![file readable $library]} {
            fail "cannot read $library"
        }
        read_liberty $library
    }
}

# port groups
proc port_group {name} {
    foreach {pattern group} {l2_* l2 cph_* cph mdc_* mdc s_axi_* s_axi rst_* resets scan_* scan} {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return ""
}

# boundary slack of every signal port
# A port's slack is the worst of every path through it, so an input gives its
# worst input-to-register path and an output its worst register-to-output path.
proc port_slacks {side_of_check} {
    set slacks [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[port_group $name] eq ""} {
            continue
        }
        set slack [get_property $port slack_$side_of_check]
        if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
            set slack constant
        } elseif {![string is double -strict $slack] || abs($slack) > 1e6} {
            set slack none
        }
        dict set slacks $name [list [sta::port_direction $port] $slack]
    }
    return $slacks
}

# The routed block with its parasitics, and then the given constraints.
proc load_block {args} {
    foreach file [list $::odb $::spef {*}$args {*}$::env(ADDITIONAL_LIBS)] {
        if {![file readable $file]} {
            fail "cannot read $file"
        }
    }
    foreach file $::env(ADDITIONAL_LIBS) {
        read_liberty $file
    }
    read_db $::odb
    read_spef $::spef
    set ::clock_tree_built 1
    foreach file $args {
        read_sdc $file
    }
}

# flat block
# One corner a session and the SDC after the parasitics, as sign-off reads
# them, so the port budgets count from the same reference register.
if {$side eq "flat"} {
    load_block $sdc
    puts "check_views: $odb, die [outline [ord::get_db]]"

    set out [open $flat_file.new w]
    foreach {key pin} [array get ::clock_arrival::chosen] {
        set clock [lindex [split $key ,] 0]
        puts $out [join [list reference $clock [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
    }
    dict for {name facts} [port_slacks $side_of_check] {
        puts $out [join [list port $name {*}$facts] \t]
    }
    close $out
    file rename -force $flat_file.new $flat_file
    puts [format "check_views: flat %s %s worst %.2f ps, wrote %s" $corner $check [worst_slack -$side_of_check] $flat_file]
    exit
}

# flat figures
if {![file readable $flat_file]} {
    fail "cannot read $flat_file"
}
set flat [dict create]
set references [dict create]
set source [open $flat_file]
while {[gets $source line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        reference {
            lassign $fields - clock pin late early
            dict set references $clock [dict create pin $pin late $late early $early]
        }
        port {
            dict set flat [lindex $fields 1] [lrange $fields 2 3]
        }
    }
}
close $source
if {[dict size $flat] == 0 || [dict size $references] == 0} {
    fail "$flat_file has no ports or no reference register"
}

# the block as its model was written
# The views' session reads the block without port drivers, with the
# transition that the SDC's driver gives at each input, and with the clock
# edge at the clock pin. The reference registers' clock arrival there,
# against the flat one and the top's arrival at the block's clock pin, gives
# each clock's term: how much later the top sees the block's registers than
# the flat block does.
if {$side eq "model"} {
    set view [string tolower $corner]
    load_block $views_dir/mie_func_model_$view.sdc $views_dir/mie_${view}_input_slews.sdc
    puts "check_views: $odb, die [outline [ord::get_db]]"
    report_worst_slack -max
    set out [open $model_file.new w]
    dict for {clock facts} $references {
        set pin [get_pins -quiet [dict get $facts pin]]
        if {![llength $pin]} {
            close $out
            fail "no reference register [dict get $facts pin]"
        }
        puts $out [join [list reference $clock [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
    }
    close $out
    file rename -force $model_file.new $model_file
    puts "check_views: model $corner wrote $model_file"
    exit
}

# the model's reference arrivals
if {![file readable $model_file]} {
    fail "cannot read $model_file"
}
set model_references [dict create]
set source [open $model_file]
while {[gets $source line] >= 0} {
    lassign [split $line \t] kind clock pin late early
    if {$kind eq "reference"} {
        dict set model_references $clock [dict create pin $pin late $late early $early]
    }
}
close $source
foreach clock [dict keys $references] {
    if {![dict exists $model_references $clock]} {
        fail "no reference arrival of $clock in $model_file"
    }
}

# The session times the abstract, so the block's own database is read
# beside it for its outline.
if {![file readable $odb]} {
    fail "cannot read $odb"
}
set block_db [odb::dbDatabase_create]
odb::read_db $block_db $odb
puts "check_views: $odb, die [outline $block_db]"
odb::dbDatabase_destroy $block_db

# block views
set model $views_dir/mie_[string tolower $corner].lib
foreach file [list $model $views_dir/mie.lef] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
read_liberty $model
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
read_lef $views_dir/mie.lef

# top netlist from the abstract's pins
set master [[ord::get_db] findMaster mie]
if {$master eq "NULL"} {
    fail "$views_dir/mie.lef has no macro mie"
}
# The abstract leaves the northeast keep-out open below M8 and obstructs
# the rest of the outline on every layer it uses.
if {![info exists ::env(KEEP_OUT_SIZE)]} {
    fail "KEEP_OUT_SIZE is not set"
}
set keep_x [expr {[$master getWidth] - [ord::microns_to_dbu $::env(KEEP_OUT_SIZE)]}]
set keep_y [expr {[$master getHeight] - [ord::microns_to_dbu $::env(KEEP_OUT_SIZE)]}]
set obstructed [dict create]
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict lappend obstructed $layer $box
    if {$layer ni {M8 M9} && [$box xMax] > $keep_x && [$box yMax] > $keep_y} {
        fail "the abstract obstructs the keep-out on $layer"
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $obstructed $layer]} {
        fail "the abstract has no obstruction on $layer"
    }
}
puts "check_views: the abstract leaves the keep-out open below M8"

set buses [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set directions $base $direction
    } else {
        dict set buses $name {}
        dict set directions $name $direction
    }
}
set top_file $check_dir/mie_top.v
set out [open $top_file w]
puts $out "module mie_top ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
    if {[llength $bits]} {
        puts $out "  [dict get $directions $name] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
    } else {
        puts $out "  [dict get $directions $name] $name;"
    }
}
puts $out "  mie u_mie ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $top_file
link_design mie_top

# top constraints
# The mode SDC counts its port budgets from the block's mean clock arrival,
# through the sign-off helper, which finds no register at this top and gives
# the bare clock. The model's arcs already hold the block's clock insertion,
# so the budgets here count from a virtual clock whose latency is the
# reference register's arrival in the flat session: late for setup and early
# for hold, as OpenSTA takes a reference pin.
set top_sdc $check_dir/mie_top_func_$corner.sdc
set source [open $sdc]
set out [open $top_sdc w]
while {[gets $source line] >= 0} {
    if {[regexp {^\s*source\s+\S*sdc\.tcl} $line]} {
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> variable clock]} {
        puts $out "set $variable {-clock ${clock}_outside}"
        continue
    }
    puts $out $line
    if {[regexp {^\s*create_clock\s+-name\s+(\w+)\s+(.*)\s+\[get_ports\s+\w+\]\s*$} $line -> clock options]} {
        if {![dict exists $references $clock]} {
            fail "no reference register of $clock in $flat_file"
        }
        puts $out "create_clock -name ${clock}_outside $options"
        puts $out "set_clock_latency [dict get $references $clock [dict get {setup late hold early} $check]] \[get_clocks ${clock}_outside\]"
    }
}
close $source
close $out
read_sdc $top_sdc

# The block's clocks are propagated, as in the flat block: with an ideal clock
# OpenSTA takes the model's clock tree path off every check at its clock pin,
# whose arcs already hold the insertion.
set_propagated_clock [get_clocks [dict keys $references]]

# The model's arcs already hold the block's derates (views.tcl), so the top's
# derates are lifted from it, as the integration notes ask of a top.
set model_cell [get_lib_cells -quiet mie_[string tolower $corner]/mie]
if {![llength $model_cell]} {
    fail "no cell mie in library mie_[string tolower $corner]"
}
foreach side {early late} {
    set_timing_derate -cell_delay -$side 1.0 $model_cell
}

# comparison by port
set views [port_slacks $side_of_check]
# The port driver's delay into the block's clock pins, which the top computes
# into the pin's lumped capacitance.
set pin_arrivals {}
set clock_terms [dict create]
foreach clock [dict keys $references] {
    set pin [get_pins -quiet u_mie/$clock]
    if {![llength $pin]} {
        fail "the top has no pin u_mie/$clock"
    }
    set side [dict get {setup late hold early} $check]
    set at_pin [get_property $pin arrival_[dict get {late max_rise early min_rise} $side]]
    set inside [dict get $model_references $clock $side]
    set flat_arrival [dict get $references $clock $side]
    dict set clock_terms $clock [expr {$at_pin + $inside - $flat_arrival}]
    lappend pin_arrivals [format "check_views: %s term %.2f ps: the top reaches the block's pin at %.2f ps and the model's reference register %.2f ps after it, the flat block at %.2f ps (%s)" \
        $clock [dict get $clock_terms $clock] $at_pin $inside $flat_arrival $side]
}

# each input's and output's clock, from the model's arcs
set port_clocks [dict create]
set source [open $model]
set pin_name ""
while {[gets $source line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin_name]} {
    } elseif {[regexp {^\s*related_pin\s*:\s*"?(\w+)"?} $line -> clock]} {
        dict set port_clocks $pin_name $clock
    }
}
close $source
set failed {}
set compared {}
set groups [dict create]
set untimed [dict create]
set over_two 0
set residual_over_two 0
set worst_residual 0.0
set worst_residual_port -
dict for {name flat_facts} $flat {
    lassign $flat_facts direction flat_slack
    if {![dict exists $views $name]} {
        lappend failed "$name is no port of the top"
        continue
    }
    set views_slack [lindex [dict get $views $name] 1]
    set key [list [port_group $name] $direction]
    if {$flat_slack in {none constant} && $views_slack in {none constant}} {
        dict incr untimed $key
        continue
    }
    if {$flat_slack in {none constant} || $views_slack in {none constant}} {
        lappend failed "$name timed on one side only: flat $flat_slack, views $views_slack"
        continue
    }
    set difference [expr {$views_slack - $flat_slack}]
    # The clock's term moves an input's slack one way and an output's the other.
    if {![dict exists $port_clocks $name]} {
        lappend failed "$name is timed but has no arc in $model"
        continue
    }
    set term [dict get $clock_terms [dict get $port_clocks $name]]
    set sign [expr {($direction eq "input") == ($check eq "setup") ? 1 : -1}]
    set residual [expr {$difference - $sign * $term}]
    lappend compared [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $name $direction [dict get $port_clocks $name] \
        $flat_slack $views_slack $difference $residual]
    if {abs($difference) > 2.0} {
        incr over_two
    }
    if {abs($residual) > 2.0} {
        incr residual_over_two
    }
    if {abs($residual) > abs($worst_residual)} {
        set worst_residual $residual
        set worst_residual_port $name
    }
    if {abs($difference) > $tolerance} {
        lappend failed [format "%s %s slack %.2f ps through the views, %.2f ps flat" $name $check $views_slack $flat_slack]
    }
    set entry [dict create count 0 flat 1e9 views 1e9 worst_difference 0.0 port ""]
    if {[dict exists $groups $key]} {
        set entry [dict get $groups $key]
    }
    dict incr entry count
    dict set entry flat [expr {min([dict get $entry flat], $flat_slack)}]
    dict set entry views [expr {min([dict get $entry views], $views_slack)}]
    if {abs($difference) > abs([dict get $entry worst_difference])} {
        dict set entry worst_difference $difference
        dict set entry port $name
    }
    dict set groups $key $entry
}
dict for {name facts} $views {
    if {![dict exists $flat $name]} {
        lappend failed "$name is no port of the flat block"
    }
}

# report
# Every compared port goes to a table beside the report, and the report lists
# the failures after the groups.
set out [open $check_dir/views_$corner.tsv w]
puts $out "port\tdirection\tclock\tflat\tviews\tdifference\tless clock term"
puts $out [join $compared \n]
close $out

set report_file $check_dir/views_$corner.rpt
set out [open $report_file w]
puts $out "check_views: $check at $corner, $model against the flat $odb"
foreach clock [dict keys $references] {
    puts $out [format "check_views: %s budgets from %s at %.2f ps" $clock \
        [dict get $references $clock pin] [dict get $references $clock [dict get {setup late hold early} $check]]]
}
puts $out [join $pin_arrivals \n]
puts $out [format "%-7s %-6s %5s %8s %10s %10s %10s  %s" group dir timed untimed flat views difference "largest at"]
foreach group {l2 cph mdc s_axi resets scan} {
    foreach direction {input output} {
        set key [list $group $direction]
        set count_untimed [expr {[dict exists $untimed $key] ? [dict get $untimed $key] : 0}]
        if {![dict exists $groups $key]} {
            if {$count_untimed} {
                puts $out [format "%-7s %-6s %5d %8d" $group $direction 0 $count_untimed]
            }
            continue
        }
        set entry [dict get $groups $key]
        puts $out [format "%-7s %-6s %5d %8d %10.2f %10.2f %10.2f  %s" $group $direction [dict get $entry count] \
            $count_untimed [dict get $entry flat] [dict get $entry views] [dict get $entry worst_difference] [dict get $entry port]]
    }
}
puts $out [format "check_views: %d ports differ by more than 2 ps, %d once their clock's term is taken off (largest %.2f ps, %s)" \
    $over_two $residual_over_two $worst_residual $worst_residual_port]
puts $out [format "check_views: %d ports, %d compared, tolerance %.1f ps, %d failures" \
    [dict size $flat] [llength $compared] $tolerance [llength $failed]]
foreach line $failed {
    puts $out "check_views: $line"
}
close $out
set source [open $report_file]
set lines [split [string trimright [read $source] \n] \n]
close $source
puts [join [lrange $lines 0 end-[expr {max(0, [llength $failed] - 10)}]] \n]
if {[llength $failed] > 10} {
    puts "check_views: [expr {[llength $failed] - 10}] more failures in $report_file"
}
if {[llength $failed]} {
    puts "check_views: FAIL"
    exit 1
}
puts "check_views: PASS"

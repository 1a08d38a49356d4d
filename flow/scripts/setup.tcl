set_thread_count 4

set platform $::env(FLOW_HOME)/platforms/asap7
set vt_tags [dict create LVT L RVT R SLVT SL]

# The kit's SIMPLE libraries carry timing groups on output pins that OpenSTA skips.
suppress_message STA 1212

# slow and fast corners
# The macros have one typical view, which serves both corners under the derate of the SDC.
# A session that judges one corner as sign-off does loads that corner alone
# (MIE_CORNERS), because the SDC's port budgets then count from the same
# reference register as sign-off's.
set corners {ss ff}
if {[info exists ::env(MIE_CORNERS)]} {
    set corners $::env(MIE_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    set kit_corner [string toupper $corner]
    foreach vt $::env(ASAP7_USE_VT) {
        foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$stamp
        }
    }
    foreach file $::env(ADDITIONAL_LIBS) {
        read_liberty -corner $corner $file
    }
}

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach file $::env(ADDITIONAL_LEFS) {
    read_lef $file
}


# The functional SDC holds scan_en at 0, as sign-off's functional mode does.
# Sign-off times scan_en's changes between shift and capture in shift mode,
# at the tester clock, with 0 ps of input delay after the mean clk_core
# register arrival for hold, the functional SDC's minimum for it. A hold
# repair session frees it with that budget, so that its buffer tree to the
# scan flops' SE pins and the clock gates' test enables, and the scan
# chains' shift paths, are repaired against what sign-off checks. Setup from
# it is left to shift mode's 5 ns.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

include = ["signoff/mie_l4.limits.toml", "signoff/mie_shared.toml"]
design = "design_l4_fail_slot.json"
related_clocks = [["clk_core", "clk_cfg"]]

# Release 2.2 of the four-lane derivative: release 2.0's final database with
# the first-failure capture register FAIL_SLOT, made by the ECO of
# eco/fail_slot/ into build/mie_l4_fail_slot/ (make fail-slot-eco), whose
# final database is the ECO's cleanup stage's. Equivalence is judged against
# the synthesis of the patched RTL.
[vars]
layout = "final/final"

[files]
synth = "build/mie_l4_fail_slot/synth/mie.v"
odb = "build/mie_l4_fail_slot/$layout.odb"
gds = "build/mie_l4_fail_slot/$layout.gds"

# Release 2.0's layout is kept but for the ECO's cells. The names under
# except are the lists that the ECO's edit stage prints
# (build/mie_l4_fail_slot/edit/removed.txt and added.txt): the gates of the
# old read-data cones of bits 31 and 8:0 that the edit swept once their
# registers took the new cones (placement counts a removed cell), then the
# twelve new scan flops and the new clock gate of FAIL_SLOT and its clear
# (the clock tree counts added sinks and gates). The ECO resizes no cell.
[frozen]
start = "build/mie_l4/drc/drc.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_060410_", "_060411_", "_060428_", "_060429_", "_060445_", "_060446_",
    "_060463_", "_060464_", "_060480_", "_060481_", "_060482_", "_060483_",
    "_060484_", "_060500_", "_060501_", "_060502_", "_060503_", "_060504_",
    "_060505_", "_060506_", "_060525_", "_060526_", "_060527_", "_060528_",
    "_060529_", "_060530_", "_060531_", "_060532_", "_060549_", "_060550_",
    "_060567_", "_060568_", "_060569_", "_060570_", "_060571_", "_060572_",
    "_060573_", "_060574_", "_060575_", "_060576_", "_060577_", "_099768_",
    "_099769_",
    "u_events.fail_clear_seen$_DFF_P_", "u_events.fail_slot_value[0]$_SDFF_PP0_", "u_events.fail_slot_value[1]$_SDFF_PP0_",
    "u_events.fail_slot_value[2]$_SDFF_PP0_", "u_events.fail_slot_value[3]$_SDFF_PP0_", "u_events.fail_slot_value[4]$_SDFF_PP0_",
    "u_events.fail_slot_value[5]$_SDFF_PP0_", "u_events.fail_slot_value[6]$_SDFF_PP0_", "u_events.fail_slot_value[7]$_SDFF_PP0_",
    "u_events.fail_slot_value[8]$_SDFF_PP0_", "u_events.fail_valid$_DFF_P_", "u_events.u_fail_slot_gate.u_icg",
    "u_regfile.fail_clear_flag$_SDFF_PN0_",
]
reason = "gates swept from the old read-data cones of bits 31 and 8:0, and the new registers and clock gate of FAIL_SLOT, as the ECO's edit stage lists them"

# outline of release 2.0
[[goal]]
figure = "die_width_um"
min = 193.859
max = 193.861

[[goal]]
figure = "die_height_um"
min = 138.779
max = 138.781

# the ECO moves no existing cell and changes a few hundred cells at most
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 100

# faults of the project's own checks, planted in the ECO's final database
[[fault]]
name = "scan_chain_break"
build = "env FAULT_BUILD=build/mie_l4_fail_slot FAULT_ODB=build/mie_l4_fail_slot/final/final.odb FAULT_CHAINS=build/mie_l4_fail_slot/edit/scan_chains.txt openroad -no_init -no_splash -exit -threads 4 tests/faults/scan_chain_break.tcl"
needs = ["build/mie_l4_fail_slot/final/final.odb"]
command = "make -f eco/fail_slot/flow.mk scan-shift"
says = "SCAN FAIL 1 of 8 chains broken"

[[fault]]
name = "slice_moved"
build = "env FAULT_BUILD=build/mie_l4_fail_slot FAULT_ODB=build/mie_l4_fail_slot/final/final.odb openroad -no_init -no_splash -exit -threads 4 tests/faults/slice_moved.tcl"
needs = ["build/mie_l4_fail_slot/final/final.odb"]
command = "env MIE_ODB=build/mie_l4_fail_slot/final/final.odb MIE_BUILD=build/mie_l4_fail_slot MIE_SLICES_RPT=build/mie_l4/place/slices.rpt openroad -no_init -no_splash -exit -threads 4 scripts/check_slices.tcl"
says = "is 3.000 um from its site"

[[fault]]
name = "accumulator_turned"
build = "env FAULT_BUILD=build/mie_l4_fail_slot FAULT_ODB=build/mie_l4_fail_slot/final/final.odb openroad -no_init -no_splash -exit -threads 4 tests/faults/accumulator_turned.tcl"
needs = ["build/mie_l4_fail_slot/final/final.odb", "build/mie_l4/floorplan/floorplan.odb"]
command = "env CHECK_PLACED=build/mie_l4_fail_slot/final/final.odb CHECK_FLOORPLAN=build/mie_l4/floorplan/floorplan.odb MIE_BUILD=build/mie_l4_fail_slot openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl"
says = "FAIL accumulators"

[[fault]]
name = "slvt_share"
build = "env FAULT_BUILD=build/mie_l4_fail_slot FAULT_ODB=build/mie_l4_fail_slot/final/final.odb openroad -no_init -no_splash -exit -threads 4 tests/faults/slvt_share.tcl"
needs = ["build/mie_l4_fail_slot/final/final.odb"]
command = "env MIE_ODB=build/mie_l4_fail_slot/final/final.odb openroad -no_init -no_splash -exit -threads 4 scripts/check_vt.tcl"
says = "check_vt: FAIL, SLVT is"

[[fault]]
name = "key_power_moved"
build = "env FAULT_BUILD=build/mie_l4_fail_slot FAULT_ODB=build/mie_l4_fail_slot/final/final.odb openroad -no_init -no_splash -exit -threads 4 tests/faults/l4_key_power_moved.tcl"
needs = ["build/mie_l4_fail_slot/final/final.odb"]
command = "env MIE_ODB=build/mie_l4_fail_slot/final/final.odb openroad -no_init -no_splash -exit -threads 4 scripts/check_lanes.tcl"
says = "check_lanes: FAIL lane 0"

# faults of the four-state check at four lanes, on the patched RTL
[[fault]]
name = "rekey_state_no_reset"
patch = "tests/faults/rekey_state_no_reset.patch"
command = "make fail-slot-xcheck"
says = "XCHECK FAIL STATUS read as 0000000000000000000000000000x001"

[[fault]]
name = "four_lane_gear_busy_undriven"
patch = "tests/faults/four_lane_gear_busy_undriven.patch"
command = "make fail-slot-xcheck"
says = "XCHECK FAIL STATUS read as 0000000000000000000000000000000x"

# a fault of the first-failure capture, planted in the patched copy of the RTL
[[fault]]
name = "fail_slot_no_guard"
patch = "tests/faults/fail_slot_no_guard.patch"
fails = "bench"

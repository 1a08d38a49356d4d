include = ["signoff/mie_l4.limits.toml", "signoff/mie_shared.toml"]
design = "design_l4.json"
related_clocks = [["clk_core", "clk_cfg"]]

# The four-lane derivative: the block's RTL with MIE_LANES = 4 (design_l4.json),
# built into build/mie_l4/ by flow/l4/flow.mk, whose final database is the drc
# stage's: the ECO stage's with the router markers it left cleared.
[vars]
layout = "drc/drc"

[files]
synth = "build/mie_l4/synth/mie.v"
odb = "build/mie_l4/$layout.odb"
gds = "build/mie_l4/$layout.gds"

# outline fixed with the frozen RTL, from the frozen four-lane synthesis:
# 510 rows of 3,570 sites inside the block's margin
[[goal]]
figure = "die_width_um"
min = 193.859
max = 193.861

[[goal]]
figure = "die_height_um"
min = 138.779
max = 138.781

# faults of the project's own checks, planted in the derivative's placed
# database or in the RTL of a copy
[[fault]]
name = "scan_chain_break"
build = "env FAULT_BUILD=build/mie_l4 openroad -no_init -no_splash -exit -threads 4 tests/faults/scan_chain_break.tcl"
needs = ["build/mie_l4/place/place.odb"]
command = "make l4-scan-shift"
says = "SCAN FAIL 1 of 8 chains broken"

[[fault]]
name = "slice_moved"
build = "env FAULT_BUILD=build/mie_l4 openroad -no_init -no_splash -exit -threads 4 tests/faults/slice_moved.tcl"
needs = ["build/mie_l4/place/place.odb"]
command = "env MIE_ODB=build/mie_l4/place/place.odb MIE_BUILD=build/mie_l4 openroad -no_init -no_splash -exit -threads 4 scripts/check_slices.tcl"
says = "is 3.000 um from its site"

[[fault]]
name = "accumulator_turned"
build = "env FAULT_BUILD=build/mie_l4 openroad -no_init -no_splash -exit -threads 4 tests/faults/accumulator_turned.tcl"
needs = ["build/mie_l4/place/place.odb", "build/mie_l4/floorplan/floorplan.odb"]
command = "make l4-check-floorplan-as-built"
says = "FAIL accumulators"

[[fault]]
name = "slvt_share"
build = "env FAULT_BUILD=build/mie_l4 openroad -no_init -no_splash -exit -threads 4 tests/faults/slvt_share.tcl"
needs = ["build/mie_l4/place/place.odb"]
command = "env MIE_ODB=build/mie_l4/place/place.odb openroad -no_init -no_splash -exit -threads 4 scripts/check_vt.tcl"
says = "check_vt: FAIL, SLVT is"

# The block's fault request_valid_no_reset is not planted here: at four lanes
# request_take is tied to 1 and a cold reset also closes l2_req_ready, so the
# request valid flop's next state is the same with or without its reset, and
# make reset-proof proves the patched four-lane RTL equal to the clean one
# (formal/). In its place, a reset fault that is a defect at four lanes: the
# rekey register keeps its old mask through a cold reset, which the
# four-state check at four lanes sees in STATUS.
[[fault]]
name = "rekey_state_no_reset"
patch = "tests/faults/rekey_state_no_reset.patch"
command = "make l4-xcheck"
says = "XCHECK FAIL STATUS read as 0000000000000000000000000000x001"

[[fault]]
name = "key_power_moved"
build = "env FAULT_BUILD=build/mie_l4 openroad -no_init -no_splash -exit -threads 4 tests/faults/l4_key_power_moved.tcl"
needs = ["build/mie_l4/place/place.odb"]
command = "env MIE_ODB=build/mie_l4/place/place.odb openroad -no_init -no_splash -exit -threads 4 scripts/check_lanes.tcl"
says = "check_lanes: FAIL lane 0"

# a tie-off left out of the four-lane branch, which the three-lane RTL never
# builds, so only the four-state check at four lanes sees it
[[fault]]
name = "four_lane_gear_busy_undriven"
patch = "tests/faults/four_lane_gear_busy_undriven.patch"
command = "make l4-xcheck"
says = "XCHECK FAIL STATUS read as 0000000000000000000000000000000x"

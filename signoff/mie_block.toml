include = ["signoff/mie_shared.toml"]

# The three-lane block's own settings, which signoff/mie.toml (the ECO stage's
# database, release 1.0) and signoff/mie_boundary.toml (the boundary ECO's)
# share: its outline goals and the faults of the project's own checks, which
# damage build/mie/ or run the checks on it.

# outline fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min = 186.299
max = 186.301

[[goal]]
figure = "die_height_um"
min = 133.379
max = 133.381

# faults of the project's own checks, planted in the placed database or the
# RTL of a copy
[[fault]]
name = "scan_chain_break"
build = "openroad -no_init -no_splash -exit -threads 4 tests/faults/scan_chain_break.tcl"
needs = ["build/mie/place/place.odb"]
command = "make scan-shift"
says = "SCAN FAIL 1 of 8 chains broken"

[[fault]]
name = "request_valid_no_reset"
patch = "tests/faults/request_valid_no_reset.patch"
command = "make xcheck"
says = "XCHECK FAIL l2_req_ready unknown"

[[fault]]
name = "slice_moved"
build = "openroad -no_init -no_splash -exit -threads 4 tests/faults/slice_moved.tcl"
needs = ["build/mie/place/place.odb"]
command = "env MIE_ODB=build/mie/place/place.odb MIE_BUILD=build/mie openroad -no_init -no_splash -exit -threads 4 scripts/check_slices.tcl"
says = "is 3.000 um from its site"

[[fault]]
name = "accumulator_turned"
build = "openroad -no_init -no_splash -exit -threads 4 tests/faults/accumulator_turned.tcl"
needs = ["build/mie/place/place.odb", "build/mie/floorplan/floorplan.odb"]
command = "make check-floorplan-as-built"
says = "FAIL accumulators"

[[fault]]
name = "slvt_share"
build = "openroad -no_init -no_splash -exit -threads 4 tests/faults/slvt_share.tcl"
needs = ["build/mie/place/place.odb"]
command = "env MIE_ODB=build/mie/place/place.odb openroad -no_init -no_splash -exit -threads 4 scripts/check_vt.tcl"
says = "check_vt: FAIL, SLVT is"

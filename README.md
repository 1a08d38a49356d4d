# MADELEINE-MIE

MADELEINE-MIE is the Carter-Wegman memory integrity engine of one GPU memory
sub-partition. For every 32-byte sector that its L2 slice holds it keeps a
64-bit tag: a polynomial hash of the sector over GF(2^64), reduced by
x^64+x^4+x^3+x+1, plus the sector address, masked with a pad that the
neighboring AES block computes from a counter block. Partial writes update a
per-slot partial tag through a one-cycle read-XOR-write loop, fills are
verified against the tag read from memory, and evicts emit a fresh tag under a
bumped counter from a 512-entry counter cache. The block is hardened flat in
ASAP7 at 1.125 GHz (889 ps), with 49,686 standard cells from synthesis and
55,025 after the boundary ECO (release 1.1, run release-2), two `fakeram_256x128`
counter banks and four `fakeregfile_128x64` accumulator banks.

![outline](doc/images/mie_outline.svg)

The outline of the final database (run boundary-3, whose database
release-2 rebuilt byte for byte; `scripts/outline_picture.py`, which drew
the same picture from eco-4): the
six macros by instance, the northeast keep-out and the pins by interface and
edge. The routed layout of boundary-3 is `doc/images/mie_routed.png` (signal
wires on M2 red, M3 green and M4 blue, `scripts/routed_picture.py`), and
the placed database of run eco-2, with macros, flops, bit slices and clock
gates, is `doc/images/mie_placed.png` (`scripts/layout_picture.py`). The
four-lane derivative's are `doc/images/mie_l4_placed.png` (run l4-route-2)
and `doc/images/mie_l4_final.png` (run release-4's final database).

## RTL freeze

The RTL is frozen at LANES = 3, and the outline with it: the die is
186.300 x 133.380 um (24,848.69 um2), the core 185.220 x 132.300 um, at 46.09%
starting utilization and an aspect ratio of 1.397. The flow settings give the
die and core boxes as constants (`DIE_AREA` and `CORE_AREA` in
`flow/config.mk`); their derivation is in the specification's floorplan
section. The floorplan check compares the die, the core and the starting
utilization with them, and the sign-off goals hold the die width, height and
area. Later RTL changes need a reason from a report, a review or a failing
test.

## Targets and results

Figures come from release 1.1's database, the boundary ECO's, built by
`make signoff` from an empty build folder in a clean clone of commit 8038686
(run release-2, `runs/release-2.rst`). Each figure in the table is from that
run unless its row names another. The boundary ECO puts a `clk_core` entry
buffer at its pin and moves the port cells of the 57 pins that reached
further than 20 um to their pins, on the ECO stage's database (release
1.0's), then runs the ECO stage's setup pass at SS and hold pass at FF.
`signoff run signoff/mie_boundary.toml -j 8 --release` on it gave SIGNOFF
PASS with the release bars: 31 checks passed, lock 1 of 1, record 18 of 18,
and antenna, rebuilt and levels had nothing to judge. The faults check
planted all 8 faults and each was caught. Release 1.0's configuration,
`signoff/mie.toml`, passed in the same step on the ECO stage's database
with release 1.0's figures. The release build's netlist, DEFs and views
are byte for byte equal to those of run boundary-3, and its GDS equal by
XOR. The derivative's column is from release 2.0, the four-lane
derivative built by `make l4-signoff` from an empty build folder in a clean
clone of commit cf786ef (run release-4, `runs/release-4.rst`), whose
release run gave SIGNOFF PASS (section Release 2.0). Every figure that
rests on the SRAMs' typical-only views is an estimate.

| target | required | release 1.1 (`mie`, run release-2) | four-lane derivative (`mie_l4`, run release-4) | from |
|---|---|---|---|---|
| clk_core setup at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | slack >= 0 | +14.11 ps at SS, +129.94 ps at TT, +184.59 ps at FF in func; met in shift | +12.75 ps at SS, +147.79 ps at TT, +197.24 ps at FF in func; met in shift | `signoff run` |
| hold, 8 ps uncertainty | slack >= 0 | +5.64 ps at FF, +10.99 ps at TT, +19.44 ps at SS, in both modes | +2.96 ps at FF, +4.50 ps at TT, +0.35 ps at SS, in both modes | `signoff run` |
| clk_cfg 562.5 MHz, synchronous to clk_core | timed together | one SDC, no exceptions between the clocks; crossings pass with the clocks declared related | the same SDC, no exceptions between the clocks; crossings pass | `signoff run` |
| port budgets L2 311, cipher 356, metadata 489, AXI 889 of 1,778 ps | as stated | in the SDC; the sign-off timing groups pass on them | the same SDC; the sign-off timing groups pass on it | `signoff run` |
| modes func and shift (200 MHz) | both constrained | both timed at SS, TT and FF on the routed database | both timed at SS, TT and FF on the routed database | `signoff run` |
| full scan, eight chains within one clock domain | every flop on a chain | 8,730 flops in 8 chains (7 on clk_core, 337 flops on clk_cfg); a shift through every chain passes on the placed and on the final netlist | 8 chains; a shift through every chain passes on the final netlist (2,502 shift cycles) | `make scan-shift` |
| outline, aspect 1.4 at 46% starting utilization | 1.4, 46% | 186.300 x 133.380 um (24,848.69 um2), 1.397, 46.09%, frozen | 193.860 x 138.780 um (26,903.89 um2), 1.397, 45.88%, frozen; die-area, width and height goals pass; release-3 was 193.104 x 138.240 um, two rows short of the rule | `make check-floorplan`, sign-off goals |
| keep-out 18 x 18 um at the northeast corner | empty | no row, cell, pin or signal wire in it on the placed and on the final database | floorplan check passes on the final database | floorplan check |
| pin edges, macro orientation, layers M2 to M7 | as planned | all pass on the placed and on the final database, no signal wire below M2 or above M7 | floorplan check passes on the final database; lane bands pass (`scripts/check_lanes.tcl`) | floorplan check |
| SLVT share | at most 32% | 0.09% of the final database's cells | 0.03% of the final database's cells | `scripts/check_vt.tcl` |
| sliced registers within 2 um of their sites | every one | 768 of 768 on the final database | 768 of 768 on the final database | `scripts/check_slices.tcl` |
| no unknown control output after reset | none | 12 control outputs known in all 915 cycles | 12 control outputs known in all 915 cycles at four lanes (`make l4-xcheck`) | `make xcheck` |
| sustained rate, scaled to four lanes | at least 990 per 1,000 cycles | 750 at three lanes, 1,000 scaled | 1,000 at four lanes, unscaled | bench `test=workload` |
| cells | about 50,000 | 55,025 standard cells after the boundary ECO (8,706.5 um2, without fill, decap and taps) | 61,356 standard cells on the final database (9,556.3 um2) | `signoff run` |
| equivalence, LVS, routing | sign-off | pass: no router marker, open or short, 438,399 um of wire, 561,026 vias | pass: no router marker, open or short, 455,829 um of wire, 594,740 vias | `signoff run` |
| static IR drop | 2% per rail | 1.38% on VDD (9.67 mV) and 1.49% on VSS (10.4 mV) | 1.19% on VDD (8.32 mV) and 1.14% on VSS (8.0 mV) | `signoff run` |
| DRC, gate-level simulation, power | sign-off | DRC and gate simulation (20 of 20 runs on the routed netlist) pass; power 74.20 mW, of which 49.10 mW in the SRAMs' views and 5.11 mW in the clock trees | DRC and gate simulation (20 of 20) pass; power 75.28 mW, of which 49.11 mW in the SRAMs' views and 5.38 mW in the clock trees | `signoff run` |
| clock tree | sign-off | skew 89.6 ps at SS, clock slew 45.6 ps at most (limit 60 ps); port-register skew of clk_core 29.6 ps at SS against 44.45 ps; insertion delay in `doc/integration.rst` | skew 76.8 ps at SS, clock slew 45.7 ps at most (limit 60 ps); port-register skew of clk_core 35.8 ps at SS against 44.45 ps; the two clocks' means differ by 16.6 ps at SS | `signoff run`, `make clock-report` |
| port buffers | every port | every port meets a buffer | every port meets a buffer | `signoff run` |
| utilization | as sign-off counts it | 52.05% of the core on the boundary database | 51.28% of the core on the final database | `signoff run` |
| faults of the project's checks and the bench | each caught | 8 of 8 | 9 of 9, with `rekey_state_no_reset` in place of `request_valid_no_reset`, which is proven equivalent at four lanes (reset-proof-1); release-3 caught 8 of 9 | `signoff run` |
| hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode, slicing report | built from the final database | all built by `make views` in release-2; at a generated top the models give each port's boundary slack within 2.14 ps of the flat block at SS and 1.13 ps at FF, against the check's 5 ps | all built by `make l4-views`; 1.06 ps at SS and 0.66 ps at FF, 0 of 1,081 ports over 5 ps | `make views`, `make check-views` |
| boundary: each switching pin one cell close | within 20 um (specification, Floorplan) | farthest 19.8 um; `clk_core` drives its entry buffer 1.5 um away; release 1.0 had 58 pins beyond, up to 123.4 um | farthest 7.3 um (`l2_req_data[204]`); `clk_core` drives its entry buffer 1.4 um away | `make check-pins` |
| boundary ECO kept the release 1.0 database's logic, ports, pins, pin order and outline | unchanged | all unchanged; 2 cells added, 4 resized, 57 moved, 168 nets routed again | no boundary ECO: the boundary is built in from placement on | `signoff run` (frozen) |

## Release 1.0

Release 1.0 is commit 698b1f3, recorded in
`runs/release-1.rst`. In a clean clone of it, with an empty HOME and
`build/` linked to the build folder:

| step | verdict | time |
|---|---|---|
| `make signoff` | SIGNOFF PASS, 30 checks passed, 4 with nothing to judge (frozen, antenna, rebuilt, levels); floorplan, slice, Vt, four-state and scan-shift checks passed | 2,611 s |
| `signoff run signoff/mie.toml --release` | SIGNOFF PASS, release bars applied, 30 passed, the same 4 with nothing to judge, faults 7 of 7 | 1,872 s |

`signoff/pending` was empty. The stages' inputs had the content of the
runs already built, so `make signoff` rebuilt no stage: it ran the clock
report, the project's checks and the sign-off run on the eco-4 database and
its views. Its figures are eco-4's: setup +18.14 ps at SS, hold +5.21 ps at
FF, 55,023 cells, 74.17 mW. Open at release: the views check's miss at its
5 ps tolerance (closed by the boundary ECO), hold at FF at the ECO stage's
margin, and the estimates that rest on the SRAMs' typical-only views.

## Release 1.1

Release 1.1 is commit 8038686, recorded in `runs/release-2.rst`: the
boundary ECO's database, signed off by `signoff/mie_boundary.toml`. In a
clean clone of it, beside the locked files, with an empty HOME and `build/`
linked to an empty folder:

| step | verdict | time |
|---|---|---|
| `make signoff` | every stage built from empty; floorplan, slice, Vt and scan-shift checks passed on release 1.0's and on the boundary database, the pin net check and the views check (SS and FF, 0 failures at 5 ps) on the boundary database, and the four-state check; `signoff/mie.toml`: SIGNOFF PASS, 30 passed, 4 with nothing to judge (frozen, antenna, rebuilt, levels), release 1.0's figures; `signoff/mie_boundary.toml`: SIGNOFF PASS, 31 passed, 3 with nothing to judge (antenna, rebuilt, levels) | 12,455 s |
| `signoff run signoff/mie_boundary.toml --release` | SIGNOFF PASS, release bars applied, 31 passed, the same 3 with nothing to judge, lock 1 of 1, frozen 5 of 5, faults 8 of 8, record 18 of 18 | 1,378 s |

`signoff/pending` was empty. Figures: setup +14.11 ps at SS, hold +5.64 ps
at FF, 55,025 cells (8,706.5 um2), 74.197 mW, with the frozen table's 2
cells added, 4 resized, 57 moved and 168 nets routed again against release
1.0. The netlist, DEFs and views equal run boundary-3's byte for byte, and
the GDS by XOR. Open at release: hold at FF at the ECO stage's margin, the
setup margin that the `cph_ctr_ready` input gave up, the clocks' means
6.9 ps apart at FF, and the estimates that rest on the SRAMs' typical-only
views (Status).

## Release 2.0

Release 2.0, the four-lane derivative (level `mie_l4`), is signed off at
commit cf786ef, in the outline of the specification's rule, 193.860 x
138.780 um (run release-4, `runs/release-4.rst`). In a clean clone of that
commit beside the locked files, with an empty HOME, `build/` linked to an
empty folder and an empty `signoff/pending`:

| step | verdict | time |
|---|---|---|
| `make l4-signoff` | every stage of the derivative built from empty to its final database (the drc stage's), its views and clock report; floorplan, lane band, slice, Vt, scan shift and pin net checks on the final database, the views check at SS and FF (0 failures at 5 ps, largest 1.06 and 0.66 ps) and the four-state check at four lanes passed; `signoff run signoff/mie_l4.toml`: SIGNOFF PASS, 30 passed | 13,539 s |
| `signoff run signoff/mie_l4.toml --release` | SIGNOFF PASS, release bars applied, no check left out, 30 passed, 4 with nothing to judge (frozen, antenna, rebuilt, levels), lock 3 of 3, goals 9 of 9, record 17 of 17, faults 9 of 9 | 1,074 s |

In the same clone release 1.1's synthesis netlist is byte for byte
release-2's, and the diff against 8038686 over its stage and configuration
inputs is the define's default alone.

The first attempt, run release-3 at commit 845e0a2 (`runs/release-3.rst`),
built the derivative from an empty folder in the first outline, 193.104 x
138.240 um, and its release run gave SIGNOFF FAIL (faults 8 of 9, 13,464 s
and 1,152 s). Its causes, both faults of the plan (design review, findings
D6 and D7), and what answered them:

- The fault `request_valid_no_reset`, carried over from the block, was not
  caught at four lanes. `make reset-proof` proves the patched four-lane
  RTL equal to the clean one and fails on the same patch at three lanes
  (`runs/reset-proof-1.rst`), so the derivative plants
  `rekey_state_no_reset` in its place; the block keeps it.
- The outline was fixed from the lane count trial's synthesis, two rows
  short of what the block's rule gives on the frozen four-lane synthesis.
  The locked die-area goal is 26,903.2 to 26,904.6 um2, and the derivative
  is laid out in 193.860 x 138.780 um (runs l4-route-2 and release-4).

Between them, the ECO stage in the new outline stopped on RSZ-0074 (run
l4-route-2); the derivative's ECO stage now runs each pass through
`flow/l4/scripts/eco_retry.sh`, which takes the named net's wire off and
runs the pass again. What release-4 leaves thin or open: hold at SS is met
by 0.35 ps (the ECO repairs hold at FF only), the two clocks' mean arrivals
differ by 16.6 ps at SS and 19.2 ps at FF (1.9 and 9.1 ps in release-3,
cause not found), and the `cph_pad_valid` input's hold at FF in flat timing
is 4.88 ps, under the 5 ps the hold repair aims at.
The derivative's integration notes are in `doc/integration.rst`, section
Four-lane derivative (release 2.0).

## Four-lane derivative

The four-lane derivative, level `mie_l4`, is the block's RTL built with
four lanes, which take one sector each cycle. Its design file,
`design_l4.json`, defines `MIE_LANES` as 4, and the RTL's default stays 3.
It has its own outline (193.860 x 138.780 um, 510 rows of 3,570 sites, by
the block's rule on the frozen four-lane synthesis), locked limits
(`signoff/mie_l4.limits.toml`) and configuration (`signoff/mie_l4.toml`),
and it builds into `build/mie_l4/` through `make l4-TARGET`
(`flow/l4/flow.mk`). That file runs the block's stage rules and scripts
with the derivative's build folder, outline and script folder. The
derivative's own steps are the data word pins in their lanes' bands, the
supply grid with its M5 straps moved to reach the accumulator SRAMs' pins
in this outline, the port cells at their pins after global placement, the
`clk_core` entry buffer inside the clock tree stage once the six macro
clock pins have their own buffers, a route stage that stops after four
passes, an ECO stage whose passes run again with a net's wire taken off
when the repair cannot read that wire back (RSZ-0074,
`flow/l4/scripts/eco_retry.sh`), and a drc stage after the ECO stage for
router markers that the ECO stage leaves. Its final database is the drc
stage's. The specification's
section Four-lane derivative gives the outline, the width budget and the
slicing table, and the design review's table names findings D1 to D7 with
the runs that cover them.

Release 1.1 is unchanged beside it: the diff against 8038686 of every input
of its stages and configurations is the define's default alone, its
synthesis netlist is byte for byte release-2's (synthesized again into an
empty folder from this tree), and its two configurations judge the same
items after the shared settings moved to `signoff/mie_shared.toml`
(`runs/l4-release-inputs.rst`).

The derivative in the new outline, run l4-route-2 at commit ee558c5
(`runs/l4-route-2.rst`), through detailed routing, and run release-4 at
commit cf786ef from an empty folder; release-4's route database is byte for
byte l4-route-2's:

| figure | four-lane derivative, run l4-route-2 | first outline, run release-3 |
|---|---|---|
| sustained rate, lanes | 1,000 sectors per 1,000 cycles, 4 lanes (bench) | the same |
| synthesized cells | 56,766 (8,122.9 um2), the same netlist | 56,766 |
| outline | 193.860 x 138.780 um, 45.88% at floorplan | 193.104 x 138.240 um, 46.24% |
| placed setup at SS | +71.06 ps, with ideal clocks | +29.46 ps |
| IR trial, placed, 98.9 mW | 1.48% VDD, 1.52% VSS (2.26% and 2.06% with the block's M5 strap positions) | 1.50%, 1.51% |
| project checks, placed | all pass (floorplan, lane bands, slices, Vt, scan shift, pin nets) | all pass |
| clock tree | six macro clock buffers, then the entry buffer; port registers within 22.5 ps of the mean at SS | the same order; 28.5 ps |
| global route | no overflow; +0.40 ps setup at SS, +9.94 ps hold at FF | no overflow |
| detailed route | 12 router violations after pass 4, 3,895 s | 39, 5,098 s |
| final stage | setup -20.75 ps at SS (17 endpoints), 61,278 cells | -4.14 ps |
| ECO stage | l4-route-2: stopped on RSZ-0074 in its setup repair; release-4: run again with `net7338`'s wire off, 3 Vt swaps, 78 hold cells | +7.86 ps setup, +5.13 ps hold at sign-off |
| final database (release-4) | +12.75 ps setup at SS, +0.35 ps hold at SS, +2.96 ps at FF at sign-off; 0 router markers after the drc stage; SIGNOFF PASS with the release bars | SIGNOFF FAIL (faults) |

Stage times of l4-route-2 at four threads, 14 for routing: synthesis 102 s,
floorplan 69 s, placement 940 s, clock tree 37 s and its repair 1,170 s,
global route 146 s, detailed route 3,895 s, final 94 s. Release-4's,
with the ECO stage: ECO setup 1,966 s, ECO hold 2,367 s, drc 602 s
(`runs/release-4.rst`).

The fault `request_valid_no_reset` is proven equivalent at four lanes by
`make reset-proof` (run reset-proof-1), which fails on it at three lanes,
so the derivative plants `rekey_state_no_reset` in its place (finding D7).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, `signoff run signoff/mie.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check, synthesis and
the flow through placement with its floorplan, slice and Vt checks, a scan
shift through every chain of the placed netlist, and `signoff run --early` on
the placed database. It runs the same for the four-lane derivative: its
function checks at four lanes (`make l4-function`), its four-state check
(`make l4-xcheck`), and its synthesis and placement with the floorplan, lane
band, slice, Vt, scan shift and pin net checks and its early sign-off. Its
parts run four at a time, the derivative's placement first, since it is the
longest. It took 23 min 14 s in a clean clone of ee558c5 with an empty
HOME beside one scratch OpenROAD session, 21 min 1 s at adb2400 with nothing
else running, 30 min 2 s at 68e6169, and 28 min 41 s at 520705d beside the derivative's
detailed routing. The derivative's placement takes about 1,240 s of that
beside the other parts (852 s alone), so CI is above its 20-minute aim.
Before the derivative joined it, it took 12 min 50 s at d35983e.

`make signoff` builds every stage to the ECO stage's database (release
1.0's), its report stage, the boundary ECO and its report stage, the
hand-off views and the clock report; runs the floorplan, slice, Vt and
scan-shift checks on both databases, the pin net check and the views check
on the boundary database, and the four-state check; and then `signoff run
signoff/mie.toml` (release 1.0's configuration, on the ECO stage's database)
and `signoff run signoff/mie_boundary.toml` (on the boundary ECO's database,
with its `[frozen]` table against release 1.0's). The two configurations
share `signoff/mie_block.toml`. From an empty build folder `make signoff` took
3 h 28 min (release-2): about two hours of stages to the ECO stage,
25 minutes of boundary ECO, and each sign-off run about 20 to 25 minutes. Other
targets: `make model` (Murphi models, outside CI, about 3 minutes), `make
reset-proof` (outside CI, about 45 minutes: Yosys's equivalence flow on the
RTL with `tests/faults/request_valid_no_reset.patch` against the clean RTL,
which must prove them equal at four lanes and fail on the request valid
flop at three; `formal/`), `make
synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make
final`, `make eco`, `make report` (the ECO stage's timing, one corner a
session), `make boundary`, `make boundary-report`, `make check-pins` (each
switching pin within 20 um of its cells, on the boundary database), `make
views`, `make clock-report` (insertion delay and skew by
sink group, at SS and FF in both modes), `make check-views` (boundary timing
through the LEF and Liberty views at a generated top against the flat
block). The flow reruns a stage when the
content of its inputs changes. `ECO_DRY_RUN=1` stops the ECO stage's script
before routing. `scripts/ir_trial.tcl` compares trial power grids on a placed
database (not a sign-off check; see its header).
`make check-floorplan-as-built` runs the floorplan check on
`build/mie/place/place.odb` as it stands, without rebuilding it, and `make
check-pins-as-built` the pin net check on the boundary database as it
stands. The boundary ECO's settings, the pin net bound and the entry
buffer, are in `flow/boundary.mk`, so that a change to them reruns that
stage alone.

The hand-off views, none of them committed, from `make views` (which
`make signoff` runs), on the final database
`build/mie/boundary/boundary.odb`:

| view | path | made by |
|---|---|---|
| GDS | `build/mie/views/mie.gds` | the boundary ECO's stream, copied |
| LEF abstract | `build/mie/views/mie.lef` | `flow/scripts/views.tcl`, layout session |
| Liberty, SS (setup) | `build/mie/views/mie_ss.lib` | `flow/scripts/views.tcl`, SS sessions |
| Liberty, FF (hold) | `build/mie/views/mie_ff.lib` | `flow/scripts/views.tcl`, FF sessions |
| netlist | `build/mie/views/mie.v` | `flow/scripts/views.tcl`, layout session |
| SPEF | `build/mie/views/mie.spef` | `flow/scripts/views.tcl`, layout session |
| SDC of each mode | `build/mie/views/mie_func.sdc`, `mie_shift.sdc` | copies of `constraints/` |
| slicing report | `build/mie/views/mie_slices.rpt` | `flow/scripts/slices_view.tcl`, layout session |

Their use at a top level is described in `doc/integration.rst`, section
Hand-off views.

The sign-off faults check (`signoff run signoff/mie.toml --only faults`)
plants each `[[fault]]` of the configuration in a copy of the project and
its build, and needs the placed database: `make place` first. The two of
the bench are in `signoff/mie_shared.toml`, which every configuration
includes. The five of the project's own checks on `build/mie/` are in
`signoff/mie_block.toml`, which both of the block's configurations include,
and `signoff/mie_boundary.toml` adds an eighth, which needs the boundary
database too:

| fault | planted by | caught by |
|---|---|---|
| scan input of flop 600 of chain 3 cut | `tests/faults/scan_chain_break.tcl` | `make scan-shift` |
| request register's valid flop without reset | `tests/faults/request_valid_no_reset.patch` | `make xcheck` |
| first sliced register 3 um east of its site | `tests/faults/slice_moved.tcl` | `scripts/check_slices.tcl` |
| first accumulator bank mirrored, pins east | `tests/faults/accumulator_turned.tcl` | `make check-floorplan-as-built` |
| LVT cells swapped to SLVT up to 33% | `tests/faults/slvt_share.tcl` | `scripts/check_vt.tcl` |
| accumulator without its slot bypass | `tests/faults/accumulator_no_bypass.patch` | bench |
| rekey mask bit of sector 0 never cleared | `tests/faults/rekey_mask_stuck.patch` | bench |
| release 1.0's database in place of the boundary ECO's | `cp` of `build/mie/eco/eco.odb` | `make check-pins-as-built` (58 pins beyond 20 um) |

`signoff/mie_l4.toml` plants its own seven in `build/mie_l4/`: four of the
five above with `FAULT_BUILD=build/mie_l4` and the derivative's targets
(`make l4-scan-shift`, `make l4-check-floorplan-as-built`), a lane's key
power flops moved out of its band (`tests/faults/l4_key_power_moved.tcl`,
caught by `scripts/check_lanes.tcl`), the four-lane branch's `gear_busy`
left undriven (`tests/faults/four_lane_gear_busy_undriven.patch`), which
only the four-state check at four lanes catches, and the rekey register's
mask and active flag without their cold reset
(`tests/faults/rekey_state_no_reset.patch`, caught by `make l4-xcheck`,
which reads `STATUS` with `rekey_open` unknown). It does not plant
`request_valid_no_reset`: at four lanes that patch leaves the design
unchanged, which `make reset-proof` proves (`runs/reset-proof-1.rst`).

The derivative's targets are `make l4-synth`, `l4-floorplan`, `l4-place`,
`l4-cts`, `l4-route`, `l4-final`, `l4-eco`, `l4-drc`, `l4-views`,
`l4-clock-report`, `l4-check-views`, `l4-place-checks` and
`l4-database-checks DATABASE=STAGE/NAME` (floorplan, lane band, slice, Vt,
scan shift and pin net checks), `l4-ir-trial` (static drop of the placed
database at four thirds of the block's sign-off instance powers, from
`IR_SOURCE`, against 2%), and `l4-signoff`, which builds every stage to the
final database and its views, runs the project's checks and the views check
on them and the four-state check, and then `signoff run
signoff/mie_l4.toml`. From an empty build folder `make l4-signoff` took
3 h 46 min (run release-4), 69 minutes of it detailed routing at 14
threads and 72 minutes the ECO stage. `make signoff` is unchanged and builds release 1.1 alone; it
was last run from empty in release-2.

Tools: `signoff` (the project's sign-off command; only SIGNOFF PASS is signed
off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys,
Verilator, Icarus Verilog, KLayout, rumur (Debian package, for `make model`)
and Python 3 with pytest.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `sim/` holds the project's models of the two SRAM macros |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact Python reference model; `tests/cases/` its known-answer files |
| `tests/faults/` | the sign-off faults: RTL patches and scripts that damage a copied database |
| `protocol/` | the Murphi models of the counter cache protocol and pipelines |
| `formal/` | the equivalence proof of a fault patch against the clean RTL (`make reset-proof`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the team's OpenROAD stages; `flow/l4/` the four-lane derivative's settings, its own scripts and links to the block's |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the block's two sign-off configurations and the derivative's, their shared parts, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review table |
| `runs/` | the run table and the records of runs that decided something |

## Status

Two levels are built from this repository, and both are signed off.
Release 1.1 (level `mie`, commit 8038686) passed `--release` in run
release-2, and release 2.0 (level `mie_l4`, commit cf786ef) passed
`--release` from an empty folder in run release-4. The first part below
describes release 1.1, with figures from runs rebuild-2, boundary-3 and
release-2; the commits after it add the four-lane derivative and leave
release 1.1's stage inputs unchanged but for the lane count define's
default (`runs/l4-release-inputs.rst`). The second part describes the
derivative, with figures from runs release-4, l4-route-2, reset-proof-1 and
release-3, each named.

### Release 1.1 (`mie`)

Closed: the specification and interface documents, the reference model, the
two Murphi models (`make model`), the frozen RTL at LANES = 3, the testbench
(ten runs, all passing, with coverage and mutants above their bars), the
constraints by mode, and the flow to a routed GDS on the designed floorplan
with scan, clock gates, bit slices and the SRAM supply grid. Release 1.0
passed `signoff run --release` (`runs/release-1.rst`), and release 1.1
passed `make signoff` from an empty build folder and `signoff run
signoff/mie_boundary.toml --release` (`runs/release-2.rst`). The flow's timing
equals sign-off's on the same database: the ECO stage and the report stage
load one corner a session and read the SDC after the parasitics
(`runs/correlation-1.rst`). The clock tree stage balances the clock-gate
subtrees of `clk_core` (`runs/clock-1.rst`).

The boundary ECO (`flow/boundary.mk`, the boundary pass in
`flow/scripts/eco.tcl` and `flow/scripts/boundary.tcl`) closes the hand-off
views' miss: on its database every switching pin reaches its cells within
20 um (`make check-pins`), the `clk_core` pin drives an entry buffer 1.5 um
away, and the views check passes at its 5 ps tolerance at SS and FF, with
2.14 ps the largest difference (`runs/boundary-3.rst`), where release 1.0's
views missed at 977 of 1,081 ports. Its configuration,
`signoff/mie_boundary.toml`, passed sign-off with its frozen table against
release 1.0's database (logic, ports, pins, pin order and outline kept).
The first try routed the new clock trunk in 49 pieces on M4 and M5 and
moved the main tree 18 ps against the register tree (`runs/boundary-1.rst`);
the pass now routes its clock nets on M6 and M7, and the moved input
buffers take the SDC driver's size (`runs/boundary-2.rst`).

Net names no longer hold the checkout's folder: synthesis runs from the
project's root with the sources named relative to it. Every stage was built
again from an empty folder with that change (`runs/rebuild-2.rst`): the
netlist and the placed, routed and ECO DEFs equal eco-4's once the old names
are mapped, the GDS is equal by XOR, and the report stage's slacks are
equal.

Open:

- Hold at FF is +5.64 ps, at the ECO stage's 5 ps margin, and setup at SS
  +14.11 ps, on the `cph_ctr_ready` input whose buffer now drives 91 um from
  the pin (the next path is at +20.58 ps).
- The entry buffer moved `clk_core`'s sinks by 7.6 ps, so the two clocks'
  means differ by 4.0 ps at SS and 6.9 ps at FF (0.8 ps at FF before), within
  the clock tree stage's balance step; `clk_cfg` gained no buffer.
- The SRAM views are typical only, so every path through an SRAM, the power
  and the IR drop are estimates. Sign-off's own notes on the passing runs:
  its DRC deck ran on 54 of the die's 266 windows; equivalence was compared
  with `scan_en` = 0 only, and 93 of 27,558 compare points of the RTL
  comparison rest on 20,000 random cycles.
- The clock-gate balancing equalizes each gate's mean, so the bit-slice
  columns still spread within their gates (the latest sink is 51.2 ps after
  the mean at SS in boundary-3).
- The views check covers func mode at SS (setup) and FF (hold) only: not
  shift mode, TT, the netlist and SPEF at a top, the pins' geometry, or a
  top with a clock tree of its own.

The SDC sets no slew limit on clock paths, so no clock-slew script is
needed; sign-off's own clock slew limit of 60 ps is met. The block is flat,
so no flat timing across a hierarchy is needed.

### Release 2.0, four-lane derivative (`mie_l4`)

Closed: function at four lanes (bench, coverage and mutants); the outline of
the rule, 193.860 x 138.780 um, in the flow, the floorplan check and the
die goals, with the locked die-area goal; placement in it with every
project check passing, setup +71.06 ps at SS with ideal clocks and the IR
trial at 1.48% and 1.52% after the supply grid's M5 straps were moved
(run l4-route-2); the clock tree with the six macro clock buffers ahead of
the `clk_core` entry buffer; global routing with no overflow; the ECO
stage past RSZ-0074 by running a pass again with the named net's wire
taken off; the equivalence proof of `request_valid_no_reset` at four
lanes, failing at three (run reset-proof-1), and the fault
`rekey_state_no_reset` planted in its place, caught with the rest (9 of
9). Release-4 built every stage from an empty folder at commit cf786ef with
every project check, the views check (largest 1.06 ps at SS, 0.66 ps at FF)
and `signoff run --release` passing: setup +12.75 ps at SS, hold +0.35 ps
at SS and +2.96 ps at FF, IR drop 1.19% and 1.14%, clock slew 45.7 ps and
`clk_core` port-register skew 35.8 ps (`runs/release-4.rst`). The
integration notes (`doc/integration.rst`, section Four-lane derivative
(release 2.0)) give its pins, clocks and figures.

Open:

- Hold at SS is met by 0.35 ps (`scan_in[2]` into a slice register's scan
  input): the ECO stage repairs hold at FF only, to 5 ps, and no stage
  holds a margin at SS. In flat timing at FF the `cph_pad_valid` input's
  hold is 4.88 ps, under that 5 ps.
- The two clocks' mean register arrivals differ by 16.6 ps at SS and
  19.2 ps at FF (1.9 and 9.1 ps in release-3); the cause in the tree is not
  found. Sign-off judges each clock's port registers against its own mean,
  and both pass.
- Why OpenROAD's incremental global router cannot read back `net7338`'s
  detailed wire (RSZ-0074) is not found; the ECO stage works round it by
  routing that net again, and the ECO's router calls then left markers that
  the drc stage cleared.
- In the build used for l4-route-2's ECO trial the hold pass was killed by
  the out-of-memory killer while a second detailed router ran; that build
  was not taken further (`runs/l4-route-2.rst`).
- At three lanes the block's fault `request_valid_no_reset` differs from
  the clean RTL only inside a cold reset: by two-valued reasoning the flop
  clears on the second edge of the reset, and the four-state check catches
  the fault through its pessimism on `request_valid & ~request_take`
  (`runs/reset-proof-1.rst`). The proof's failure at three lanes shows a
  difference in the flop's next state, not an output that differs after a
  full reset.
- The sign-off power of release-4, 75.28 mW, is on the bench's workload;
  the full-rate figure, about 99 mW, is an estimate from the IR trial's
  scaling.
- As for the block, the SRAM views are typical only, the views check covers
  func mode at SS and FF only, and sign-off's DRC deck ran on 56 of the
  die's 280 windows in release-4; 103 of 27,978 compare points of the RTL
  comparison rest on 20,000 random cycles.
- `make test` took 23 min 14 s at ee558c5 (21 min 1 s at adb2400), above
  the 20-minute aim, mostly the derivative's placement.

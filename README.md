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
55,023 after the ECO stage (run eco-4), two `fakeram_256x128` counter banks
and four `fakeregfile_128x64` accumulator banks.

![outline](doc/images/mie_outline.svg)

The outline of the final database (run eco-4, `scripts/outline_picture.py`):
the six macros by instance, the northeast keep-out and the pins by interface
and edge. The routed layout of the same run is `doc/images/mie_routed.png`
(signal wires on M2 red, M3 green and M4 blue, `scripts/routed_picture.py`),
and the placed database of run eco-2, with macros, flops, bit slices and
clock gates, is `doc/images/mie_placed.png` (`scripts/layout_picture.py`).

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

Figures come from the ECO stage's database of run eco-4 (`runs/eco-4.rst`),
built by `make signoff SIGNOFF_FLAGS=--record` from commit c516f74 and the
ECO stage of commit b225e4b: the whole flow rebuilt from placement, with the
clock-gate subtrees balanced (`runs/clock-1.rst`), detailed routing to zero
router violations (route-8, `runs/route-8.rst`), and the ECO stage's two
passes, setup at SS and hold at FF, each timed as sign-off times it
(`runs/correlation-1.rst`). `signoff run signoff/mie.toml -j 8 --record` on
it gave SIGNOFF PASS: 29 checks passed and 5 had nothing to judge (frozen,
antenna, rebuilt, levels, and record, which the recording run writes). The
faults check planted all 7 faults and each was caught. Release 1.0 ran
sign-off on the same database again and got the same figures, with the
record check comparing them (30 passed). The views row comes from run
views-2 at commit dd7d57d. Every figure that rests on the SRAMs'
typical-only views is an estimate.

| target | required | measured | from |
|---|---|---|---|
| clk_core setup at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | slack >= 0 | +18.14 ps at SS, +132.82 ps at TT, +184.93 ps at FF in func; met in shift | `signoff run` |
| hold, 8 ps uncertainty | slack >= 0 | +5.21 ps at FF, +11.02 ps at TT, +19.49 ps at SS, in both modes | `signoff run` |
| clk_cfg 562.5 MHz, synchronous to clk_core | timed together | one SDC, no exceptions between the clocks; crossings pass with the clocks declared related | `signoff run` |
| port budgets L2 311, cipher 356, metadata 489, AXI 889 of 1,778 ps | as stated | in the SDC; the sign-off timing groups pass on them | `signoff run` |
| modes func and shift (200 MHz) | both constrained | both timed at SS, TT and FF on the routed database | `signoff run` |
| full scan, eight chains within one clock domain | every flop on a chain | 8,730 flops in 8 chains (7 on clk_core, 337 flops on clk_cfg); a shift through every chain passes on the placed and on the final netlist | `make scan-shift` |
| outline, aspect 1.4 at 46% starting utilization | 1.4, 46% | 186.300 x 133.380 um (24,848.69 um2), 1.397, 46.09%, frozen | `make check-floorplan`, sign-off goals |
| keep-out 18 x 18 um at the northeast corner | empty | no row, cell, pin or signal wire in it on the placed and on the final database | floorplan check |
| pin edges, macro orientation, layers M2 to M7 | as planned | all pass on the placed and on the final database, no signal wire below M2 or above M7 | floorplan check |
| SLVT share | at most 32% | 0.09% of the final database's cells | `scripts/check_vt.tcl` |
| sliced registers within 2 um of their sites | every one | 768 of 768 on the final database | `scripts/check_slices.tcl` |
| no unknown control output after reset | none | 12 control outputs known in all 915 cycles | `make xcheck` |
| sustained rate, scaled to four lanes | at least 990 per 1,000 cycles | 750 at three lanes, 1,000 scaled | bench `test=workload` |
| cells | about 50,000 | 55,023 standard cells after the ECO stage (8,706.0 um2, without fill, decap and taps) | `signoff run` |
| equivalence, LVS, routing | sign-off | pass: no router marker, open or short, 438,366 um of wire, 560,318 vias | `signoff run` |
| static IR drop | 2% per rail | 1.38% on VDD (9.67 mV) and 1.49% on VSS (10.4 mV) | `signoff run` |
| DRC, gate-level simulation, power | sign-off | DRC and gate simulation (20 of 20 runs on the routed netlist) pass; power 74.17 mW, of which 49.10 mW in the SRAMs' views and 5.10 mW in the clock trees | `signoff run` |
| clock tree | sign-off | skew 89.7 ps at SS, clock slew 45.6 ps at most (limit 60 ps); port-register skew of clk_core 29.6 ps at SS against 44.45 ps; insertion delay in `doc/integration.rst` | `signoff run`, `make clock-report` |
| port buffers | every port | every port meets a buffer | `signoff run` |
| utilization | as sign-off counts it | 52.05% of the core on the ECO database | `signoff run` |
| faults of the project's checks and the bench | each caught | 7 of 7 | `signoff run` |
| hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode, slicing report | built from the final database | all built by `make views` on eco-4; at a generated top the models give each port's boundary slack within 9.83 ps of the flat block at SS and 6.94 ps at FF, every difference over 2 ps traced (views-2) | `make views`, `make check-views` |

## Release 1.0

Release 1.0 is commit 698b1f3 (tag `v1.0`), recorded in
`runs/release-1.rst`. In a clean clone of it, with an empty HOME and
`build/` linked to the build folder:

| step | verdict | time |
|---|---|---|
| `make signoff` | SIGNOFF PASS, 30 checks passed, 4 with nothing to judge (frozen, antenna, rebuilt, levels); floorplan, slice, Vt, four-state and scan-shift checks passed | 2,611 s |
| `signoff run signoff/mie.toml --release` | SIGNOFF PASS, release bars applied, 30 passed, the same 4 with nothing to judge, faults 7 of 7 | 1,872 s |

`signoff/pending` was empty. The stages' inputs had the content of the
runs already built, so `make signoff` rebuilt no stage: it ran the clock
report, the project's checks and the sign-off run on the eco-4 database and
its views. The figures are those of the table above. Open at release, and
listed under Status: the views check's miss at its 5 ps tolerance, hold at
FF at the ECO stage's margin, and the estimates that rest on the SRAMs'
typical-only views.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, `signoff run signoff/mie.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check, synthesis and
the flow through placement with its floorplan, slice and Vt checks, a scan
shift through every chain of the placed netlist, and `signoff run --early` on
the placed database. Its parts run four at a time, the function checks beside
the flow and the placed design's checks beside each other. It took 16 to 20
minutes in a clean clone with an empty HOME (commits 5697cba, c516f74 and
b225e4b, each beside other runs), against 17 to 31 minutes one part at a
time.

`make signoff` builds every stage to the ECO database, the report stage,
the hand-off views and the clock report, runs the floorplan check on the
placed and on the final database, the slice, Vt, four-state and scan-shift
checks on the final database, and then `signoff run signoff/mie.toml`. Other
targets: `make model` (Murphi models, outside CI, about 3 minutes), `make
synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make
final`, `make eco`, `make report` (the final database's timing, one corner a
session), `make views`, `make clock-report` (insertion delay and skew by
sink group, at SS and FF in both modes), `make check-views` (boundary timing
through the LEF and Liberty views at a generated top against the flat
block). The flow reruns a stage when the
content of its inputs changes. `ECO_DRY_RUN=1` stops the ECO stage's script
before routing. `scripts/ir_trial.tcl` compares trial power grids on a placed
database (not a sign-off check; see its header).
`make check-floorplan-as-built` runs the floorplan check on
`build/mie/place/place.odb` as it stands, without rebuilding it.

The hand-off views, none of them committed, from `make views` (which
`make signoff` runs), on the final database `build/mie/eco/eco.odb`:

| view | path | made by |
|---|---|---|
| GDS | `build/mie/views/mie.gds` | the ECO stage's stream, copied |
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
plants each `[[fault]]` of `signoff/mie.toml` in a copy of the project and its
build, and needs the placed database: `make place` first. Five faults belong
to the project's own checks and two to the bench:

| fault | planted by | caught by |
|---|---|---|
| scan input of flop 600 of chain 3 cut | `tests/faults/scan_chain_break.tcl` | `make scan-shift` |
| request register's valid flop without reset | `tests/faults/request_valid_no_reset.patch` | `make xcheck` |
| first sliced register 3 um east of its site | `tests/faults/slice_moved.tcl` | `scripts/check_slices.tcl` |
| first accumulator bank mirrored, pins east | `tests/faults/accumulator_turned.tcl` | `make check-floorplan-as-built` |
| LVT cells swapped to SLVT up to 33% | `tests/faults/slvt_share.tcl` | `scripts/check_vt.tcl` |
| accumulator without its slot bypass | `tests/faults/accumulator_no_bypass.patch` | bench |
| rekey mask bit of sector 0 never cleared | `tests/faults/rekey_mask_stuck.patch` | bench |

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
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the team's OpenROAD stages |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review table |
| `runs/` | the run table and the records of runs that decided something |

## Status

Closed: the specification and interface documents, the reference model, the
two Murphi models (`make model`), the frozen RTL at LANES = 3, the testbench
(ten runs, all passing, with coverage and mutants above their bars), the
constraints by mode, and the flow to a routed GDS on the designed floorplan
with scan, clock gates, bit slices and the SRAM supply grid. The hand-off
views are built by `make views` and by `make signoff`, and release 1.0
passed `signoff run --release` (`runs/release-1.rst`). The outline is set
as constants in the flow settings. The flow's timing now equals
sign-off's on the same database: the ECO stage and the report stage load one
corner a session and read the SDC after the parasitics, and their figures
matched sign-off's to the hundredth of a picosecond on eco-2 and eco-4
(`runs/correlation-1.rst`). The clock tree stage balances the clock-gate
subtrees of `clk_core` (`runs/clock-1.rst`), which took sign-off's clock skew
from 108.9 to 89.7 ps at SS. `signoff/pending` is empty, and the block is
signed off: the recorded sign-off run on the eco-4 database ended in
SIGNOFF PASS (`runs/eco-4.rst`), with the project's own checks passing on the
final database.

The eco-4 figures first came from `make signoff`'s steps at commit
b225e4b, with the ECO stage's hold pass run by hand after a fault of the
stage (`runs/eco-4.rst`). Since then, `make eco report` in a clean clone of
commit 7fc4ded and an empty build folder rebuilt every stage in 181 minutes
(`runs/rebuild-1.rst`): the netlist, the placed, routed and ECO databases
came out equal to those of eco-4 and the GDS equal by geometric XOR, and the
report stage gave the same +18.14 ps setup and +5.21 ps hold. The only
difference is that 948 net names of the multiplier carry the checkout's
path, which yosys takes from the file names that the flow gives it; that is
open. Release 1.0 (`runs/release-1.rst`) ran `make signoff` and the release
run in a clean clone of 698b1f3 on the build folder of eco-4, whose stages
were all up to date.

Open and thin: hold at FF is +5.21 ps, the ECO stage's 5 ps margin. The
clock-gate balancing equalizes each gate's mean, so the bit-slice columns
still spread within their gates (the latest sink is 51.2 ps after the mean
at SS), and it adds 16.7 ps of insertion delay and 22 minutes to the clock
tree stage; setup after detailed routing did not improve over route-7, and
the setup pass of the ECO stage repaired a 19.37 ps miss on counter-bank
write data. The SRAM views are typical only, so every path through an SRAM,
the power and the IR drop are estimates. Sign-off's own notes on the passing
run: its DRC deck ran on 54 of the die's 266 windows; equivalence was
compared with `scan_en` = 0 only, and 93 of 27,558 compare points of the RTL
comparison rest on 20,000 random cycles.

The hand-off views were checked at a generated top against the flat block
(`make check-views`, `runs/views-2.rst`). The timing models now hold the
SDC's derates, which `write_timing_model` sets aside, and the FF model the
earliest clock-to-output; the largest difference fell from 85.30 ps on the
views of eco-2 (`runs/views-1.rst`) to 9.83 ps. The check still fails at
its 5 ps tolerance, at 977 of 1,081 ports at SS and 229 at FF, and that miss
is open. Every difference over 2 ps at FF, and all but 25 at SS, is one term
of the `clk_core` pin, which the check measures: its pin drives 17.09 fF of
wire to a root buffer 123.3 um inside, and a top that computes the pin's
driver into that capacitance as a lump sees the block's `clk_core`
registers 8.77 ps later at SS and 5.12 ps later at FF. The other 25 are the
pins with the longest nets to their first or last cell (`cph_ctr_ready`,
91.4 um, -5.79 ps). A root buffer and port buffers at the pins would shorten
these nets; that is a change to the layout, not made. The integration notes
give the terms to the top level.

The SDC sets no slew limit on clock paths, so no clock-slew script is
needed; sign-off's own clock slew limit of 60 ps is met. The block is flat,
so no flat timing across a hierarchy is needed.

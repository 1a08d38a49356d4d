# MADELEINE-MIE

MADELEINE-MIE is the Carter-Wegman memory integrity engine of one GPU memory
sub-partition. For every 32-byte sector that its L2 slice holds it keeps a
64-bit tag: a polynomial hash of the sector over GF(2^64), reduced by
x^64+x^4+x^3+x+1, plus the sector address, masked with a pad that the
neighboring AES block computes from a counter block. Partial writes update a
per-slot partial tag through a one-cycle read-XOR-write loop, fills are
verified against the tag read from memory, and evicts emit a fresh tag under a
bumped counter from a 512-entry counter cache. The block is hardened flat in
ASAP7 at 1.125 GHz (889 ps), with about 49,300 standard cells, two
`fakeram_256x128` counter banks and four `fakeregfile_128x64` accumulator
banks.

![placed design](doc/images/mie_placed.png)

The picture is the placed database of commit 304a8f5 (`make place`): macros
blue, flip-flops green, the bit-slice registers orange, clock gates red, the
northeast keep-out outlined in red. `scripts/layout_picture.py` draws it.

## RTL freeze

The RTL is frozen at LANES = 3, and the outline with it: the die is
186.300 x 133.380 um (24,848.69 um2), the core 185.220 x 132.300 um, at 46.09%
starting utilization and an aspect ratio of 1.397. The floorplan check and the
sign-off goals hold the die to these figures. Later RTL changes need a reason
from a report, a review or a failing test.

## Targets and results

Placement figures come from commit 304a8f5 (`make place`, and the CI
rehearsal of commit e22f238). Clock-tree figures come from run cts-4 on that
placement (`runs/cts-2.rst`) and from run cts-5, whose clock-tree stage (commit
7627748 on) restitches the scan chains by clock leaf and lets hold repair use
delay cells (`runs/cts-5.rst`). Runs are listed in `runs/`. Routing has not
finished on either database (route-3, route-4), so no figure below rests on
extracted parasitics, and every figure that rests on the SRAMs'
typical-only views is an estimate.

| target | required | measured | from |
|---|---|---|---|
| clk_core setup at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | slack >= 0 | +74.7 ps at placement (ideal clocks); after the clock tree and repair (estimated wires) +3.9 ps in cts-4 and -1.8 ps on one SRAM input in cts-5; after repair on the global routes +1.6 ps (route-3) and -0.53 ps (route-4) | `make place`, `make cts`, `make route` |
| hold at FF, 8 ps uncertainty | slack >= 0 | after the clock tree +7.3 ps in cts-4 (11,033 hold buffers) and +9.4 ps in cts-5 (about 2,600 delay cells); after repair on the global routes -3.7 ps on one scan input (route-3) and +9.74 ps (route-4) | `make cts`, `make route` |
| clk_cfg 562.5 MHz, synchronous to clk_core | timed together | one SDC, no exceptions between the clocks; the crossings check passes with the clocks declared related | `constraints/mie_func.sdc` |
| port budgets L2 311, cipher 356, metadata 489, AXI 889 of 1,778 ps | as stated | in the SDC; early sign-off `sdc` passes | `make test-early` |
| modes func and shift (200 MHz) | both constrained | both SDCs; early sign-off passes in both | `make test-early` |
| full scan, eight chains within one clock domain | every flop on a chain | 8,730 flops in 8 chains (7 on clk_core, 337 flops on clk_cfg); a shift through every chain passes on the placed netlist and on the cts-5 netlist with its restitched chains | `make check-floorplan`, `make scan-shift` |
| outline, aspect 1.4 at 46% starting utilization | 1.4, 46% | 186.300 x 133.380 um, 1.397, 46.09%, frozen | `make check-floorplan` |
| keep-out 18 x 18 um at the northeast corner | empty | no row, cell, pin or wire in it | `make check-floorplan` |
| pin edges, macro orientation, layers M2 to M7 | as planned | all pass | `make check-floorplan` |
| SLVT share | at most 32% | 0.01% of the placed cells, 0.04% after the cts-5 clock tree | `scripts/check_vt.tcl` |
| sliced registers within 2 um of their sites | every one | 768 of 768 within 2 um after placement and repair, and after the cts-5 clock tree | `scripts/check_slices.tcl` |
| sustained rate, scaled to four lanes | at least 990 per 1,000 cycles | 750 at three lanes, 1,000 scaled | bench `test=workload` |
| cells | about 50,000 | 49,274 placed (49,686 synthesized), LANES = 3 | `make place` |
| equivalence and crossings | sign-off | equiv, rtl, structure, crossings and gate simulation pass on the cts-5 clock-tree database (commit 7627748), as do the placement, macro and grid checks | `signoff run --only logic,gatesim,placement,macros,grid` on that database |
| static IR drop | 2% per rail | not run | |
| DRC, LVS, routed timing, power | sign-off | not run | |

## Status

Closed: the specification and interface documents, the reference model, the
two Murphi models (`make model`), the frozen RTL at LANES = 3, the testbench
(ten runs, all passing, with coverage and mutants above their bars), the
constraints by mode, and the flow through the clock tree on the designed
floorplan with scan, clock gates and bit slices.

Open: detailed routing, then GDS, the ECO stage, the hand-off views and a full
`signoff run`. `make signoff` builds all of them and runs the project's checks
on the ECO stage's database. Route-2 stopped on SRAM pins that lay off the M4
tracks, which the floorplan now avoids. Route-3 (cts-4 database, 66,487
instances) and route-4 (cts-5 database, 58,090 instances) each needed 56
minutes at 8 threads for the first pass of detailed routing and left 15,823
and 13,890 violations, mostly on M2 to M4. Both were stopped in their second
pass, so no routed database exists yet (`runs/route-3.rst`,
`runs/route-4.rst`). A lower placement density is the next thing to judge.
The block is not signed off. `signoff/pending` lists the open items, and
`runs/mutants.rst` the mutant survivors of the seeded draws.

The SDC sets no slew limit on clock paths, so no clock-slew script is needed.
The block is flat, so no flat timing across a hierarchy is needed.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, `signoff run signoff/mie.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check, synthesis and
the flow through placement with its floorplan, slice and Vt checks, a scan
shift through every chain of the placed netlist, and `signoff run --early` on
the placed database. It took 22 to 28 minutes in a clean clone with an empty HOME.
Other targets: `make model` (Murphi models, outside CI, about 3 minutes),
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make
final`, `make eco`, `make views`, `make signoff`. The flow reruns a stage
when the content of its inputs changes.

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
| `protocol/` | the Murphi models of the counter cache protocol and pipelines |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the team's OpenROAD stages |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review table |
| `runs/` | the run table and the records of runs that decided something |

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

![routed design](doc/images/mie_routed.png)

The picture is the routed layout of run route-6 (commit 761979c, `make final`,
`route/final.gds`): signal wires on M2 red, M3 green and M4 blue, with the M2
supply rails red where no signal covers them; the six macros are white and the
northeast keep-out is empty. `scripts/routed_picture.py` draws it. The placed
database of the same run, with macros, flops, bit slices and clock gates, is
in `doc/images/mie_placed.png` (`scripts/layout_picture.py`).

## RTL freeze

The RTL is frozen at LANES = 3, and the outline with it: the die is
186.300 x 133.380 um (24,848.69 um2), the core 185.220 x 132.300 um, at 46.09%
starting utilization and an aspect ratio of 1.397. The floorplan check and the
sign-off goals hold the die to these figures. Later RTL changes need a reason
from a report, a review or a failing test.

## Targets and results

Figures come from run route-6 (commit 761979c for the flow, `runs/route-6.rst`):
placement at a target density of 0.50 (`runs/place-6.rst`), the clock tree,
detailed routing to zero router violations, and the route stage's database
`route/final.odb`, extracted. Two full sign-off runs were made on that
database (`signoff run signoff/mie.toml -D layout=route/final`): one with the
configuration of commit 3c1bd5c, and one recorded (`--record`, commit
1ed3cd7, `runs/signoff.csv`). The ECO stage's first database (`runs/eco-1.rst`)
has 1,102 router violations and a setup miss, so it was not signed off.
Every figure that rests on the SRAMs' typical-only views is an estimate.

| target | required | measured | from |
|---|---|---|---|
| clk_core setup at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | slack >= 0 | met in both modes at SS, TT and FF in the full run; +1.91 ps at SS in the route stage's own report, at an SRAM data input | `signoff run`, `make final` |
| hold, 8 ps uncertainty | slack >= 0 | one endpoint misses, by 8.9 to 12.4 ps in both modes and all three corners: `cph_pad_valid` to `u_finalize.pad_pending`; the ECO stage's repair (eco-1) routed with 1,102 violations and is not signed off | `signoff run` |
| clk_cfg 562.5 MHz, synchronous to clk_core | timed together | one SDC, no exceptions between the clocks; crossings pass with the clocks declared related | `signoff run` |
| port budgets L2 311, cipher 356, metadata 489, AXI 889 of 1,778 ps | as stated | in the SDC; the sign-off timing groups pass on them | `signoff run` |
| modes func and shift (200 MHz) | both constrained | both timed at SS, TT and FF on the routed database | `signoff run` |
| full scan, eight chains within one clock domain | every flop on a chain | 8,730 flops in 8 chains (7 on clk_core, 337 flops on clk_cfg); a shift through every chain passes on the placed and on the routed netlist | `make scan-shift` |
| outline, aspect 1.4 at 46% starting utilization | 1.4, 46% | 186.300 x 133.380 um, 1.397, 46.09%, frozen | `make check-floorplan` |
| keep-out 18 x 18 um at the northeast corner | empty | no row, cell, pin or wire in it | `make check-floorplan` |
| pin edges, macro orientation, layers M2 to M7 | as planned | all pass | `make check-floorplan` |
| SLVT share | at most 32% | 0.11% of the routed database's cells | `scripts/check_vt.tcl` |
| sliced registers within 2 um of their sites | every one | 768 of 768 on the routed database | `scripts/check_slices.tcl` |
| no unknown control output after reset | none | 12 control outputs known in all 915 cycles | `make xcheck` |
| sustained rate, scaled to four lanes | at least 990 per 1,000 cycles | 750 at three lanes, 1,000 scaled | bench `test=workload` |
| cells | about 50,000 | 54,616 standard cells after routing (8,664 um2, without fill, decap and taps) | `make final` |
| equivalence, LVS, routing | sign-off | equiv, LVS and routing (no router marker, open or short) pass on the routed database | `signoff run` |
| static IR drop | 2% per rail | 3.65% on VDD and 3.58% on VSS, worst at an accumulator SRAM's pins; the grid now in `flow/scripts/pdn.tcl` gave 1.38% and 1.49% in a trial on the placed database (`runs/grid-1.rst`), not yet routed | `signoff run`, `scripts/ir_trial.tcl` |
| DRC, gate-level simulation, power | sign-off | DRC and gate simulation (20 of 20 runs on the routed netlist) pass; power 73.8 mW, of which 49.1 mW in the SRAMs' views | `signoff run` |
| clock tree | sign-off | skew 119.6 ps, clock slew 45.7 ps; port-register skew 60.7 ps at SS against 44.5 ps (25 of 1,274 port registers over); the clock tree stage now delays the early port registers (30.2 ps at most on the estimated tree of the new grid's flow) | `signoff run`, `make cts` |
| utilization | as sign-off counts it | 51.88% of the core on the routed database | `signoff run` |

## Status

Closed: the specification and interface documents, the reference model, the
two Murphi models (`make model`), the frozen RTL at LANES = 3, the testbench
(ten runs, all passing, with coverage and mutants above their bars), the
constraints by mode, and the flow to a routed GDS on the designed floorplan
with scan, clock gates and bit slices: detailed routing ended with no router
violation after 2 h 59 min at 14 threads (route-6).

Open, as listed in `signoff/pending` with their figures: one hold miss at a
cipher-neighbor input, six scan ports without a port buffer, the port
registers' skew at SS and the static IR drop at the accumulator SRAMs. In the
recorded full run on the route stage's database, 24 of the 34 checks
passed, ir, slack, clocks and electrical failed on those pending items,
record failed only because the pending list still had a row for the missing
record (removed since), and 5 had nothing to judge. The block is not signed
off.

Work on them, in the commits after route-6:

- The ECO stage buffers bare ports, moves early and late port registers on
  their clock leaves, repairs hold, legalizes with the other cells locked,
  reroutes the changed nets and their neighbors' with the tree's
  non-default rule off, and restarts routing after DRT-1231. Its first
  database (eco-1, `runs/eco-1.rst`) ended with 1,102 router violations that
  the router stopped working on, and a setup miss of 155.9 ps from a port
  buffer put between a chain end and its functional loads, since fixed. A
  second router call on that database cleared all 1,102 violations in one
  pass, and the stage now makes that call itself; its next try on route-6
  was stopped before that point, so no ECO database is yet fit for
  sign-off. `make views` built every view from the faulty one; those views
  are not for hand-off.
- The power grid has M7 straps of its own over the macros and M8 and M9
  straps three times as dense (`runs/grid-1.rst`), and the clock tree
  repair stage now buffers the scan ports and delays the early port
  registers. The flow with these changes (commit 3798058) has reached global
  routing: no overflow, setup -2.53 ps (five endpoints, TNS -5.77 ps), hold
  +10.01 ps. Detailed routing of it has not been run.

The SDC sets no slew limit on clock paths, so no clock-slew script is needed.
The block is flat, so no flat timing across a hierarchy is needed.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, `signoff run signoff/mie.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check, synthesis and
the flow through placement with its floorplan, slice and Vt checks, a scan
shift through every chain of the placed netlist, and `signoff run --early` on
the placed database. It took 22 to 31 minutes in a clean clone with an empty
HOME.
Other targets: `make model` (Murphi models, outside CI, about 3 minutes),
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make
final`, `make eco`, `make views`, `make signoff`. The flow reruns a stage
when the content of its inputs changes. `ECO_DRY_RUN=1` stops the ECO
stage's script before routing. `scripts/ir_trial.tcl` compares trial power
grids on a placed database (not a sign-off check; see its header).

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

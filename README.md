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

The outline of release 1.1's final database (run boundary-3, which
release-2 rebuilt byte for byte): the six macros by instance, the northeast
keep-out and the pins by interface and edge. The other layout pictures are
listed in [Releases](doc/releases.rst), section Pictures.

## Targets and results

Both columns are of releases signed off before the repair of the drop
counters and of `scan_en`'s timing (see Status), so they describe layouts of
the earlier RTL. The block's column is release 1.1, the boundary ECO's database, built by
`make signoff` from an empty build folder in a clean clone of commit 8038686
(run [release-2](runs/release-2.rst)). The derivative's column is release
2.0, built by `make l4-signoff` the same way at commit cf786ef (run
[release-4](runs/release-4.rst)). Each figure is from its column's run
unless its row names another. Every figure that rests on the SRAMs'
typical-only views is an estimate.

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

## Status

Neither level is signed off with the current RTL. Releases 1.1 and 2.0
passed sign-off at their commits but carry two faults found since:
COUNTER_6 and COUNTER_7 lose a stray fill or pad taken at the last edge
before a core reset, and no sign-off mode timed the changes of `scan_en`.
Commit 96e35ad repairs both: the two drop flags are cleared by a cold reset
alone, shift mode leaves `scan_en` free, and the flow's hold repairs time
it. The function checks pass at three and four lanes with the locked
testbench's `reset_core` run (bench 14 of 14, coverage, mutants, four-state
check). What each release built and left open is given in
[Releases](doc/releases.rst).

- Release 1.2 (`mie`, repaired RTL) is open. Its layout
  ([repair-1](runs/repair-1.rst)) stopped at the ECO stage: the clock tree
  stage's port-register step put the response gate's 77 registers on one
  clock buffer (188.7 ps of routed clock slew at FF, hold -33.17 ps), and
  the ECO's hold repair left 627 router markers that its router did not
  clear. The fix in the tree is not made.
- Release 2.1 (`mie_l4`, repaired RTL) is open. Its layout
  ([l4-repair-1](runs/l4-repair-1.rst), clean clone of 770188d, empty
  build folder) passes every project check, the views check (1.06 ps at SS,
  0.67 ps at FF) and gate simulation with `reset_core`, but sign-off fails
  setup: -7.88 ps at SS in func mode on the counter cache's read gate
  enable, and -1,125 ps at SS (-195 ps at TT) in shift mode from `scan_en`,
  whose buffer chain takes 3.45 ns. Its figures also differ from release
  2.0's recorded ones. These misses are in `signoff/pending`.
- The first-failure capture register FAIL_SLOT is planned as release 2.2,
  on release 2.1's database.
- Still open from the earlier releases: hold at the ECO stage's 5 ps margin,
  the two clocks' means apart (16.6 ps at SS in release 2.0), the
  typical-only SRAM views (power and IR are estimates) and sign-off's own
  limits, listed in Releases.
- `make test` passed in 21 min 2 s at f42e22c (clean clone, empty HOME,
  idle machine), just above the 20-minute aim.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, `signoff run signoff/mie.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check, synthesis
and the flow through placement with its floorplan, slice and Vt checks, a
scan shift through every chain of the placed netlist, and `signoff run
--early` on the placed database. It runs the same for the four-lane
derivative: its function checks at four lanes (`make l4-function`), its
four-state check (`make l4-xcheck`), and its synthesis and placement with
the floorplan, lane band, slice, Vt, scan shift and pin net checks and its
early sign-off. Its parts run four at a time, the derivative's placement
first, since it is the longest.

`make signoff` builds and signs off the block and `make l4-signoff` the
four-lane derivative, from the current RTL. Releases 1.1 and 2.0 are built
by the same targets at their own commits. Every other target, the build times and the repository's
folders are given in the [Integration Notes](doc/integration.rst), section
Building, and the sign-off faults in [Releases](doc/releases.rst), section
Sign-off faults.

## Tools

`signoff` is the project's sign-off tool, and only SIGNOFF PASS is signed
off. The project also needs OpenROAD and OpenROAD-flow-scripts (ORFS) with
the ASAP7 platform, Yosys, Verilator, Icarus Verilog, SymbiYosys (sby),
KLayout, rumur (Debian package, for `make model`) and Python 3 with the
packages pytest and klayout.

## Documents

- [Specification](doc/specification.rst)
- [Interface](doc/interface.rst)
- [Integration Notes](doc/integration.rst)
- [Releases](doc/releases.rst)
- [Design Review](doc/design_review.rst)
- [Run table](runs/index.rst) and the recorded figures
  ([runs/signoff.csv](runs/signoff.csv))

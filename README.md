# MADELEINE-MIE

MADELEINE-MIE is the Carter-Wegman memory integrity engine of one GPU memory
sub-partition. For every 32-byte sector that its L2 slice holds it keeps a
64-bit tag: a polynomial hash of the sector over GF(2^64), reduced by
x^64+x^4+x^3+x+1, plus the sector address, masked with a pad that the
neighboring AES block computes from a counter block. Partial writes update a
per-slot partial tag through a one-cycle read-XOR-write loop, fills are
verified against the tag read from memory, and evicts emit a fresh tag under a
bumped counter from a 512-entry counter cache. The block is hardened flat in
ASAP7 at 1.125 GHz (889 ps), with 49,562 standard cells from synthesis and
55,489 after the boundary ECO (release 1.2, run repair-3), two `fakeram_256x128`
counter banks and four `fakeregfile_128x64` accumulator banks.

![outline](doc/images/mie_outline.svg)

The outline of release 1.1's final database (run boundary-3, which
release-2 rebuilt byte for byte): the six macros by instance, the northeast
keep-out and the pins by interface and edge. The other layout pictures are
listed in [Releases](doc/releases.rst), section Pictures.

## Targets and results

The block's column is release 1.2, the boundary ECO's database of the
repaired RTL, built by `make signoff` from an empty build folder in a clean
clone of commit 2c7ed0d and judged at commit 4807204 (run
[repair-3](runs/repair-3.rst)). The derivative's column is release 2.1, the repaired RTL,
judged at commit c94d224 (run [l4-repair-2](runs/l4-repair-2.rst)). Each
figure is from its column's run unless its row names another. Every figure
that rests on the SRAMs' typical-only views is an estimate.

| target | required | release 1.2 (`mie`, run repair-3) | release 2.1 (`mie_l4`, run l4-repair-2) | from |
|---|---|---|---|---|
| clk_core setup at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | slack >= 0 | +12.23 ps at SS, +119.05 ps at TT, +177.12 ps at FF in func; +1,861.3 ps at SS in shift, with `scan_en` timed | +9.15 ps at SS, +116.68 ps at TT, +169.55 ps at FF in func; +1,846.7 ps at SS in shift, with `scan_en` timed | `signoff run` |
| hold, 8 ps uncertainty | slack >= 0 | +5.30 ps at FF, +11.56 ps at TT, +19.56 ps at SS, in both modes | +4.27 ps at FF, +6.86 ps at TT, +4.92 ps at SS, in both modes | `signoff run` |
| clk_cfg 562.5 MHz, synchronous to clk_core | timed together | one SDC, no exceptions between the clocks; crossings pass with the clocks declared related | the same SDC, no exceptions between the clocks; crossings pass | `signoff run` |
| port budgets L2 311, cipher 356, metadata 489, AXI 889 of 1,778 ps | as stated | in the SDC; the sign-off timing groups pass on them | the same SDC; the sign-off timing groups pass on it | `signoff run` |
| modes func and shift (200 MHz) | both constrained | both timed at SS, TT and FF on the routed database | both timed at SS, TT and FF on the routed database; shift mode times `scan_en` | `signoff run` |
| full scan, eight chains within one clock domain | every flop on a chain | 8,730 flops in 8 chains (7 on clk_core, 337 flops on clk_cfg); a shift through every chain passes on the placed, the ECO and the boundary netlist (2,462 shift cycles) | 8 chains; a shift through every chain passes on the placed and on the final netlist (2,502 shift cycles) | `make scan-shift` |
| outline, aspect 1.4 at 46% starting utilization | 1.4, 46% | 186.300 x 133.380 um (24,848.69 um2), 1.397, 46.03%, frozen | 193.860 x 138.780 um (26,903.89 um2), 1.397, 45.79%, frozen; die-area, width and height goals pass | `make check-floorplan`, sign-off goals |
| keep-out 18 x 18 um at the northeast corner | empty | no row, cell, pin or signal wire in it on the placed and on the final database | floorplan check passes on the final database | floorplan check |
| pin edges, macro orientation, layers M2 to M7 | as planned | all pass on the placed and on the final database, no signal wire below M2 or above M7 | floorplan check passes on the final database; lane bands pass (`scripts/check_lanes.tcl`) | floorplan check |
| SLVT share | at most 32% | 0.05% of the final database's cells | 0.04% of the final database's cells | `scripts/check_vt.tcl` |
| sliced registers within 2 um of their sites | every one | 768 of 768 on the final database | 768 of 768 on the final database | `scripts/check_slices.tcl` |
| no unknown control output after reset | none | 12 control outputs known in all 915 cycles | 12 control outputs known in all 915 cycles at four lanes (`make l4-xcheck`) | `make xcheck` |
| sustained rate, scaled to four lanes | at least 990 per 1,000 cycles | 750 at three lanes, 1,000 scaled | 1,000 at four lanes, unscaled | bench `test=workload` |
| cells | about 50,000 | 55,489 standard cells after the boundary ECO (8,720.9 um2, without fill, decap and taps) | 61,713 standard cells on the final database (9,583.5 um2) | `signoff run` |
| equivalence, LVS, routing | sign-off | pass: no router marker, open or short, 418,059 um of wire, 549,723 vias | pass: no router marker, open or short, 464,804 um of wire, 600,096 vias | `signoff run` |
| static IR drop | 2% per rail | 1.38% on VDD (9.65 mV) and 1.49% on VSS (10.4 mV) | 1.11% on VDD (7.79 mV) and 1.14% on VSS (8.0 mV) | `signoff run` |
| DRC, gate-level simulation, power | sign-off | DRC and gate simulation (20 of 20, `reset_core` among them) pass; power 73.68 mW, of which 49.10 mW in the SRAMs' views and 4.83 mW in the clock trees | DRC and gate simulation (20 of 20, `reset_core` among them) pass; power 75.43 mW, of which 49.12 mW in the SRAMs' views and 5.49 mW in the clock trees | `signoff run` |
| clock tree | sign-off | skew 66.9 ps at SS, clock slew 47.8 ps at most (limit 60 ps); port-register skew of clk_core 34.9 ps at SS against 44.45 ps; the two clocks' means differ by 4.2 ps at SS and 13.8 ps at FF | skew 74.8 ps at SS, clock slew 58.2 ps at most (limit 60 ps); port-register skew of clk_core 31.9 ps at SS against 44.45 ps; the two clocks' means differ by 8.1 ps at SS and 16.0 ps at FF | `signoff run`, `make clock-report` |
| port buffers | every port | every port meets a buffer | every port meets a buffer | `signoff run` |
| utilization | as sign-off counts it | 52.11% of the core on the boundary database | 51.38% of the core on the final database | `signoff run` |
| faults of the project's checks and the bench | each caught | 8 of 8 | 9 of 9, with `rekey_state_no_reset` in place of `request_valid_no_reset`, which is proven equivalent at four lanes (reset-proof-1) | `signoff run` |
| hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode, slicing report | built from the final database | all built by `make views` in repair-3; at a generated top the models give each port's boundary slack within 1.86 ps of the flat block at SS and 1.14 ps at FF, against the check's 5 ps | all built by `make l4-views`; 1.02 ps at SS and 0.65 ps at FF, 0 of 1,081 ports over 5 ps | `make views`, `make check-views` |
| boundary: each switching pin one cell close | within 20 um (specification, Floorplan) | farthest 19.8 um (`mdc_wb_data[37]`); the ECO stage's database has 34 pins beyond, up to 132.8 um | farthest 7.2 um (`l2_req_data[190]`) | `make check-pins` |
| boundary ECO kept the ECO stage database's logic, ports, pins, pin order and outline | unchanged | all unchanged; 9 cells added, 4 resized, 27 moved, 124 nets routed again | no boundary ECO: the boundary is built in from placement on | `signoff run` (frozen) |

## Status

Release 2.1, the four-lane derivative with the repaired RTL, is signed off:
`signoff run signoff/mie_l4.toml --release` gave SIGNOFF PASS at commit
c94d224 on the layout of run [l4-repair-2](runs/l4-repair-2.rst). Its
stages ran in the working build folder with every stage input equal to
commit 6783a6f's files, not from an empty folder in a clean clone. The
repaired RTL counts a stray fill or pad taken at the last edge before a
core reset in COUNTER_6 and COUNTER_7, and shift mode times the changes of
`scan_en` through its balanced buffer tree (+1,847 ps of setup at SS).

Release 1.2, the block with the repaired RTL, is signed off: `signoff run
signoff/mie_boundary.toml --release` gave SIGNOFF PASS at commit 4807204,
and again at 2296393 with the recorded figures renewed, on the boundary ECO's database of run [repair-3](runs/repair-3.rst), built
by `make signoff` from an empty build folder in a clean clone of 2c7ed0d
with an empty HOME. Its synthesis netlist and every database up to the ECO
stage's are byte for byte those of run [repair-2](runs/repair-2.rst),
whose ECO database passed `signoff run signoff/mie.toml --release` at
ae70a0b. A slew stage between the final and ECO stages repairs two
transitions of the routed database, and the boundary ECO moves a port cell
to its pin only when it drives at most eight cells, so that the
`l2_req_slot` pins get buffers of their own (430 ps at SS in repair-2,
290 ps at most now, against 320 ps).

- Releases 1.1 and 2.0 remain signed off at their commits and carry the two
  faults that the repair removes.
- The first-failure capture register FAIL_SLOT is planned as release 2.2,
  on release 2.1's database.
- Still open from the earlier releases: hold at the ECO stage's 5 ps margin,
  the two clocks' means apart (8.1 ps at SS and 16.0 ps at FF in release
  2.1), the typical-only SRAM views (power and IR are estimates) and
  sign-off's own limits, listed in [Releases](doc/releases.rst).
- The boundary ECO's load limit of eight rests on one run's figures; no
  moved port cell with six to eight loads has been routed. The slew stage
  cannot split a net whose name holds brackets.
- `make test` passed in 23 min 45 s at 2296393 (19 min 3 s at e972a54) in
  a clean clone with an empty HOME, beside a sign-off run of the block,
  above the 20-minute aim. At 2c7ed0d it failed: the
  derivative's placement still called the boundary ECO's port cell
  procedure without its new load argument. At e972a54 the derivative's
  placed database is byte for byte release 2.1's.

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

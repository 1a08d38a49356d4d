MADELEINE-MIE Releases
======================

Two levels are built from this repository: the block itself (level ``mie``,
three lanes) and its four-lane derivative (level ``mie_l4``). Releases 1.1
and 2.0 are signed off, and their RTL carries the drop counter fault that
releases 1.2 and 2.1 repair. Releases 1.2 and 2.1 are signed off with the
repaired RTL. A release is one commit, built by
``make signoff`` or ``make l4-signoff`` and judged by ``signoff run
--release``, which applies the release bars and may leave no
check out. Only SIGNOFF PASS is signed off. Every figure below names the run
that made it, and every figure that rests on the SRAMs' typical-only views is
an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 14 24

   * - release
     - level and database
     - commit
     - run
     - verdict of ``--release``
   * - 1.0
     - ``mie``, the ECO stage's database
     - 698b1f3
     - ``release-1``
     - SIGNOFF PASS
   * - 1.1
     - ``mie``, the boundary ECO's database
     - 8038686
     - ``release-2``
     - SIGNOFF PASS
   * - 2.0, first attempt
     - ``mie_l4`` in its first outline
     - 845e0a2
     - ``release-3``
     - SIGNOFF FAIL, faults 8 of 9
   * - 2.0
     - ``mie_l4`` in the outline of the rule, the drc stage's database
     - cf786ef
     - ``release-4``
     - SIGNOFF PASS
   * - 1.2, first attempt
     - ``mie``, repaired drop counters
     - 96e35ad (stages)
     - ``repair-1``
     - not run, layout stopped at the ECO stage
   * - 1.2, second attempt
     - ``mie``, repaired drop counters, the ECO stage's and the boundary
       ECO's databases
     - ae70a0b
     - ``repair-2``
     - SIGNOFF PASS on the ECO stage's database; the boundary ECO's
       failed its electrical check
   * - 1.2
     - ``mie``, repaired drop counters, the boundary ECO's database
     - 4807204 (stages of 2c7ed0d)
     - ``repair-3``
     - SIGNOFF PASS
   * - 2.1, first attempt
     - ``mie_l4``, repaired drop counters
     - 770188d
     - ``l4-repair-1``
     - not run, sign-off failed setup
   * - 2.1
     - ``mie_l4``, repaired drop counters, the drc stage's database
     - c94d224
     - ``l4-repair-2``
     - SIGNOFF PASS

Release 2.2, the first-failure capture ECO of the four-lane derivative, is
planned on release 2.1's database.


Frozen RTL and outline
----------------------

The RTL is frozen at LANES = 3, and the block's outline with it. The die is
186.300 x 133.380 um (24,848.69 um2) and the core 185.220 x 132.300 um, at
46.09% starting utilization and an aspect ratio of 1.397. The flow settings
give the die and core boxes as constants (``DIE_AREA`` and ``CORE_AREA`` in
``flow/config.mk``), derived in the MADELEINE-MIE Specification, section
Floorplan. The floorplan check compares the die, the core and the starting
utilization with them, and the sign-off goals hold the die width, height and
area. A later RTL change needs a reason from a report, a review or a failing
test.


Release 1.0
-----------

Release 1.0 is commit 698b1f3 (run ``release-1``), signed off by
``signoff/mie.toml`` on the ECO stage's database. In a clean clone of it, with
an empty HOME, ``build/`` linked to the build folder and ``signoff/pending``
empty, both steps passed:

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - step
     - verdict
     - time
   * - ``make signoff``
     - SIGNOFF PASS, 30 checks passed, 4 with nothing to judge (frozen,
       antenna, rebuilt, levels). The floorplan, slice, Vt, four-state and
       scan-shift checks passed.
     - 2,611 s
   * - ``signoff run signoff/mie.toml --release``
     - SIGNOFF PASS with the release bars, 30 passed, the same 4 with nothing
       to judge, faults 7 of 7
     - 1,872 s

The stages' inputs had the content of the runs already built, so ``make
signoff`` rebuilt no stage. It ran the clock report, the project's checks and
the sign-off run on the database of run ``eco-4`` and its views, and its
figures are those of ``eco-4``: setup +18.14 ps at SS, hold +5.21 ps at FF,
55,023 cells and 74.17 mW.

Open at release 1.0 were the views check's miss at its 5 ps tolerance (closed
by the boundary ECO in release 1.1), hold at FF at the ECO stage's margin, and
the estimates that rest on the SRAMs' typical-only views.


Release 1.1
-----------

Release 1.1 is commit 8038686 (run ``release-2``): the boundary ECO's
database, signed off by ``signoff/mie_boundary.toml``. The boundary ECO works
on the ECO stage's database, which is release 1.0's. It puts a ``clk_core``
entry buffer at its pin and moves the port cells of the 57 pins that reached
further than 20 um to their pins, then runs the ECO stage's setup pass at SS
and its hold pass at FF. Its settings are in ``flow/boundary.mk``, and its
steps are the boundary pass in ``flow/scripts/eco.tcl`` and
``flow/scripts/boundary.tcl``.

Build and sign-off
~~~~~~~~~~~~~~~~~~

In a clean clone of 8038686, beside the locked files, with an empty HOME,
``build/`` linked to an empty folder and ``signoff/pending`` empty:

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - step
     - verdict
     - time
   * - ``make signoff``
     - Every stage built from empty. The floorplan, slice, Vt and scan-shift
       checks passed on release 1.0's and on the boundary database, the pin
       net check and the views check (SS and FF, 0 failures at 5 ps) on the
       boundary database, and the four-state check.
       ``signoff/mie.toml`` gave SIGNOFF PASS with 30 passed and 4 with
       nothing to judge (frozen, antenna, rebuilt, levels), at release 1.0's
       figures. ``signoff/mie_boundary.toml`` gave SIGNOFF PASS with 31
       passed and 3 with nothing to judge (antenna, rebuilt, levels).
     - 12,455 s
   * - ``signoff run signoff/mie_boundary.toml -j 8 --release``
     - SIGNOFF PASS with the release bars, 31 passed, the same 3 with nothing
       to judge, lock 1 of 1, frozen 5 of 5, faults 8 of 8 (every planted
       fault caught), record 18 of 18
     - 1,378 s

The figures are setup +14.11 ps at SS, hold +5.64 ps at FF, 55,025 cells
(8,706.5 um2) and 74.197 mW. The frozen check counts 2 cells added, 4
resized, 57 moved and 168 nets routed again against release 1.0. The release
build's netlist, DEFs and views are byte for byte equal to those of run
``boundary-3``, and its GDS is equal by XOR, so the figures read on
``boundary-3`` hold for release 1.1.

Work closed by release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 closes the specification and interface documents, the reference
model, the two Murphi models (``make model``), the frozen RTL at LANES = 3,
the testbench (ten runs, all passing, with coverage and mutants above their
bars), the constraints by mode, and the flow to a routed GDS on the designed
floorplan with scan, clock gates, bit slices and the SRAM supply grid.

The boundary ECO closes the hand-off views' miss. On its database every
switching pin reaches its cells within 20 um (``make check-pins``), the
``clk_core`` pin drives an entry buffer 1.5 um away, and the views check
passes at its 5 ps tolerance at SS and FF with 2.14 ps the largest
difference (run ``boundary-3``), where release 1.0's views missed at 977 of
1,081 ports. ``signoff/mie_boundary.toml`` passed sign-off with its frozen
table against release 1.0's database, which keeps the logic, ports, pins,
pin order and outline. The first try routed the new clock trunk in 49 pieces
on M4 and M5 and moved the main tree 18 ps against the register tree (run
``boundary-1``). The pass now routes its clock nets on M6 and M7, and the
moved input buffers take the SDC driver's size (run ``boundary-2``).

The flow's timing equals sign-off's on the same database, because the ECO
stage and the report stage load one corner a session and read the SDC after
the parasitics (run ``correlation-1``). The clock tree stage balances the
clock-gate subtrees of ``clk_core`` (run ``clock-1``).

Net names no longer hold the checkout's folder, since synthesis runs from
the project's root with the sources named relative to it. Every stage was
built again from an empty folder with that change (run ``rebuild-2``). The
netlist and the placed, routed and ECO DEFs equal those of ``eco-4`` once the
old names are mapped, the GDS is equal by XOR, and the report stage's slacks
are equal.

The SDC sets no slew limit on clock paths, so no clock-slew script is
needed, and sign-off's own clock slew limit of 60 ps is met. The block is
flat, so no flat timing across a hierarchy is needed.

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

- Hold at FF is +5.64 ps, at the ECO stage's 5 ps margin. Setup at SS is
  +14.11 ps on the ``cph_ctr_ready`` input, whose buffer now drives 91 um
  from the pin (the next path is at +20.58 ps).
- The entry buffer moved the ``clk_core`` sinks by 7.6 ps, so the two
  clocks' means differ by 4.0 ps at SS and 6.9 ps at FF (0.8 ps at FF
  before), within the clock tree stage's balance step. ``clk_cfg`` gained no
  buffer.
- The SRAM views are typical only, so every path through an SRAM, the power
  and the IR drop are estimates. Sign-off's notes on the passing runs say
  that its DRC deck ran on 54 of the die's 266 windows, that equivalence was
  compared with ``scan_en`` = 0 only, and that 93 of 27,558 compare points of
  the RTL comparison rest on 20,000 random cycles.
- The clock-gate balancing equalizes each gate's mean, so the bit-slice
  columns still spread within their gates (the latest sink is 51.2 ps after
  the mean at SS in run ``boundary-3``).
- The views check covers func mode at SS (setup) and FF (hold) only. It does
  not cover shift mode, TT, the netlist and SPEF at a top, the pins' geometry,
  or a top with a clock tree of its own.


Release 2.0
-----------

The four-lane derivative (level ``mie_l4``) is the block's RTL built with
four lanes, which take one sector each cycle. Its design file,
``design_l4.json``, defines ``MIE_LANES`` as 4, and the RTL's default stays 3.
It has its own outline (193.860 x 138.780 um, 510 rows of 3,570 sites, by the
block's rule on the frozen four-lane synthesis), locked limits
(``signoff/mie_l4.limits.toml``) and configuration (``signoff/mie_l4.toml``).
It builds into ``build/mie_l4/`` through ``make l4-TARGET``
(``flow/l4/flow.mk``), which runs the block's stage rules and scripts with the
derivative's build folder, outline and script folder. The outline, the width
budget and the slicing table are given in the MADELEINE-MIE Specification,
section Four-lane derivative, and the MADELEINE-MIE Design Review names
findings D1 to D7 with the runs that cover them.

The derivative's own steps are these:

- the data word pins are placed in their lanes' bands,
- the supply grid has its M5 straps moved so that they reach the accumulator
  SRAMs' pins in this outline,
- the port cells are placed at their pins after global placement,
- the ``clk_core`` entry buffer goes in inside the clock tree stage, once the
  six macro clock pins have their own buffers,
- the route stage stops after four passes,
- each pass of the ECO stage runs through ``flow/l4/scripts/eco_retry.sh``,
  which takes a net's wire off and runs the pass again when the repair cannot
  read that wire back (RSZ-0074),
- a drc stage after the ECO stage clears the router markers that the ECO
  stage leaves. Its database is the derivative's final one.

Build and sign-off
~~~~~~~~~~~~~~~~~~

Release 2.0 is signed off at commit cf786ef (run ``release-4``), in the
outline of the specification's rule, 193.860 x 138.780 um. In a clean clone of
that commit beside the locked files, with an empty HOME, ``build/`` linked to
an empty folder and an empty ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - step
     - verdict
     - time
   * - ``make l4-signoff``
     - Every stage of the derivative built from empty to its final database
       (the drc stage's), its views and its clock report. The floorplan, lane
       band, slice, Vt, scan shift and pin net checks on the final database,
       the views check at SS and FF (0 failures at 5 ps, largest 1.06 and
       0.66 ps) and the four-state check at four lanes passed.
       ``signoff run signoff/mie_l4.toml`` gave SIGNOFF PASS with 30 passed.
     - 13,539 s
   * - ``signoff run signoff/mie_l4.toml --release``
     - SIGNOFF PASS with the release bars, no check left out, 30 passed, 4
       with nothing to judge (frozen, antenna, rebuilt, levels), lock 3 of 3,
       goals 9 of 9, record 17 of 17, faults 9 of 9
     - 1,074 s

The figures are setup +12.75 ps at SS, hold +0.35 ps at SS and +2.96 ps at
FF, IR drop 1.19% and 1.14%, clock slew 45.7 ps and a ``clk_core``
port-register skew of 35.8 ps. The pins, clocks and figures that an
integrator needs are in the MADELEINE-MIE Integration Notes, section
Four-lane derivative (release 2.0).

In the same clone, release 1.1's synthesis netlist is byte for byte
release-2's, and the diff against 8038686 over its stage and configuration
inputs is the define's default alone.

First attempt and what answered it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first attempt, run ``release-3`` at commit 845e0a2, built the derivative
from an empty folder in the first outline, 193.104 x 138.240 um, in 13,464 s.
Its release run gave SIGNOFF FAIL in 1,152 s, with faults 8 of 9. Both causes
were faults of the plan (MADELEINE-MIE Design Review, findings D6 and D7):

- The fault ``request_valid_no_reset``, carried over from the block, was not
  caught at four lanes. ``make reset-proof`` proves the patched four-lane RTL
  equal to the clean one and fails on the same patch at three lanes (run
  ``reset-proof-1``), so the derivative plants ``rekey_state_no_reset`` in
  its place (finding D7). The block keeps ``request_valid_no_reset``.
- The outline was fixed from the lane count trial's synthesis, two rows short
  of what the block's rule gives on the frozen four-lane synthesis. The locked
  die-area goal is now 26,903.2 to 26,904.6 um2, and the derivative is laid
  out in 193.860 x 138.780 um (runs ``l4-route-2`` and ``release-4``).

Between the two attempts, the ECO stage in the new outline stopped on
RSZ-0074 (run ``l4-route-2``). The derivative's ECO stage now runs each pass
through ``flow/l4/scripts/eco_retry.sh``, which takes the named net's wire off
and runs the pass again.

The derivative in the new outline was built through detailed routing in run
``l4-route-2`` at commit ee558c5, and from an empty folder in run
``release-4`` at commit cf786ef. The route database of ``release-4`` is byte
for byte that of ``l4-route-2``.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - figure
     - four-lane derivative, run ``l4-route-2``
     - first outline, run ``release-3``
   * - sustained rate, lanes
     - 1,000 sectors per 1,000 cycles, 4 lanes (bench)
     - the same
   * - synthesized cells
     - 56,766 (8,122.9 um2), the same netlist
     - 56,766
   * - outline
     - 193.860 x 138.780 um, 45.88% at floorplan
     - 193.104 x 138.240 um, 46.24%
   * - placed setup at SS
     - +71.06 ps, with ideal clocks
     - +29.46 ps
   * - IR trial, placed, 98.9 mW
     - 1.48% VDD, 1.52% VSS (2.26% and 2.06% with the block's M5 strap
       positions)
     - 1.50%, 1.51%
   * - project checks, placed
     - all pass (floorplan, lane bands, slices, Vt, scan shift, pin nets)
     - all pass
   * - clock tree
     - six macro clock buffers, then the entry buffer; port registers within
       22.5 ps of the mean at SS
     - the same order; 28.5 ps
   * - global route
     - no overflow; +0.40 ps setup at SS, +9.94 ps hold at FF
     - no overflow
   * - detailed route
     - 12 router violations after pass 4, 3,895 s
     - 39, 5,098 s
   * - final stage
     - setup -20.75 ps at SS (17 endpoints), 61,278 cells
     - -4.14 ps
   * - ECO stage
     - ``l4-route-2``: stopped on RSZ-0074 in its setup repair.
       ``release-4``: run again with ``net7338``'s wire off, 3 Vt swaps,
       78 hold cells
     - +7.86 ps setup, +5.13 ps hold at sign-off
   * - final database (``release-4``)
     - +12.75 ps setup at SS, +0.35 ps hold at SS, +2.96 ps at FF at
       sign-off; 0 router markers after the drc stage; SIGNOFF PASS with the
       release bars
     - SIGNOFF FAIL (faults)

The stage times of ``l4-route-2``, at four threads and 14 for routing, were
102 s for synthesis, 69 s for the floorplan, 940 s for placement, 37 s for
the clock tree and 1,170 s for its repair, 146 s for global routing, 3,895 s
for detailed routing and 94 s for the final stage. In ``release-4`` the ECO
stage's setup pass took 1,966 s, its hold pass 2,367 s and the drc stage
602 s.

Release 1.1 beside the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The commits after release 1.1 add the derivative and leave release 1.1's
stage inputs unchanged but for the lane count define's default (run
``l4-release-inputs``). The diff against 8038686 of every input of its stages
and configurations is that default alone. Its synthesis netlist, synthesized
again into an empty folder from this tree, is byte for byte release-2's. Its
two configurations judge the same items after the shared settings moved to
``signoff/mie_shared.toml``.

Work closed by release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Function at four lanes (bench, coverage and mutants).
- The outline of the rule, 193.860 x 138.780 um, in the flow, the floorplan
  check and the die goals, with the locked die-area goal.
- Placement in that outline with every project check passing, setup
  +71.06 ps at SS with ideal clocks, and the IR trial at 1.48% and 1.52%
  after the supply grid's M5 straps were moved (run ``l4-route-2``).
- The clock tree with the six macro clock buffers ahead of the ``clk_core``
  entry buffer, and global routing with no overflow.
- The ECO stage past RSZ-0074, by running a pass again with the named net's
  wire taken off.
- The equivalence proof of ``request_valid_no_reset`` at four lanes, failing
  at three (run ``reset-proof-1``), and the fault ``rekey_state_no_reset``
  planted in its place and caught with the rest (9 of 9).
- Run ``release-4``, which built every stage from an empty folder at commit
  cf786ef with every project check, the views check (largest 1.06 ps at SS,
  0.66 ps at FF) and ``signoff run --release`` passing.

Open at release 2.0
~~~~~~~~~~~~~~~~~~~

- Hold at SS is met by 0.35 ps (``scan_in[2]`` into a slice register's scan
  input). The ECO stage repairs hold at FF only, to 5 ps, and no stage holds
  a margin at SS. In flat timing at FF the ``cph_pad_valid`` input's hold is
  4.88 ps, under that 5 ps.
- The two clocks' mean register arrivals differ by 16.6 ps at SS and 19.2 ps
  at FF (1.9 and 9.1 ps in ``release-3``), and the cause in the tree is not
  found. Sign-off judges each clock's port registers against its own mean,
  and both pass.
- Why OpenROAD's incremental global router cannot read back ``net7338``'s
  detailed wire (RSZ-0074) is not found. The ECO stage works round it by
  routing that net again, and the ECO's router calls then left markers that
  the drc stage cleared.
- In the build used for the ECO trial of ``l4-route-2``, the hold pass was
  killed by the out-of-memory killer while a second detailed router ran.
  That build was not taken further.
- At three lanes the block's fault ``request_valid_no_reset`` differs from
  the clean RTL only inside a cold reset. By two-valued reasoning the flop
  clears on the second edge of the reset, and the four-state check catches
  the fault through its pessimism on ``request_valid & ~request_take`` (run
  ``reset-proof-1``). The proof's failure at three lanes shows a difference
  in the flop's next state, not an output that differs after a full reset.
- The sign-off power of ``release-4``, 75.28 mW, is on the bench's workload.
  The full-rate figure, about 99 mW, is an estimate from the IR trial's
  scaling.
- As for the block, the SRAM views are typical only and the views check
  covers func mode at SS and FF only. Sign-off's DRC deck ran on 56 of the
  die's 280 windows in ``release-4``, and 103 of 27,978 compare points of the
  RTL comparison rest on 20,000 random cycles.
- ``make test`` took 23 min 14 s at ee558c5 (21 min 1 s at adb2400), above
  the 20-minute aim, mostly in the derivative's placement.


Releases 1.2 and 2.1
--------------------

Two faults were found in the released RTL and constraints. A stray pad or a
stray fill taken at the last edge before a core reset was never counted in
COUNTER_7 or COUNTER_6, because the flag that carries each drop to the
counters was cleared by ``core_rst_n`` one edge after its cause had been
registered. A matching fill taken at that edge was not installed either,
and not counted. And ``scan_en`` was held by case analysis in both sign-off
modes, so its changes between shift and capture were timed in none. The
locked testbench's run ``reset_core`` places a stray pad and a stray fill at
each edge from the reset's start - 1 to start + 2.

Commit 96e35ad clears both drop flags with ``cold_rst_n`` alone and counts
every fill that is not installed. The other event flags of the counter
cache, the finalize stage and the front end are loaded at the edge of their
own cause, so none is cleared after its cause was taken. Shift mode leaves
``scan_en`` free, and the flow's hold repairs free it too
(``free_scan_enable`` in the flow's setup script). The floorplan check's
frozen starting utilization follows the new synthesis, 46.03% and 45.79%
in the unchanged outlines (commit 770188d). The function checks pass at
three and four lanes, and gate-level simulation of the four-lane layout
passes every run, ``reset_core`` among them.

Release 1.2
~~~~~~~~~~~

Release 1.2 is the block's boundary ECO database of run ``repair-3``, built
by ``make signoff`` from an empty build folder in a clean clone of commit
2c7ed0d and judged at commit 4807204, whose later changes touch no stage
input: ``signoff run signoff/mie_boundary.toml --release`` gave SIGNOFF
PASS (31 checks passed; antenna, rebuilt and levels not applicable), with
``signoff/pending`` empty.

Two flow changes separate it from release 1.1's flow, besides those of
release 2.1. A slew stage between the final and ECO stages repairs two
transitions of the routed database: ``net8594``, a BUFx24 with 89 loads
routed as a chain through them, reached 359 ps at its far loads at FF
against 320 ps, and the stage splits it into four groups, three of them on
BUFx12 clones; the reset synchronizer's first flop, at the east edge, hung
on a branch of the register tree 70 um from its driver (115.5 ps of clock
transition), and the stage gives it a BUFx4 of its own. The boundary ECO
moves a port cell to its pin only when it drives at most eight cells. In
run ``repair-2``, where every port cell moved, the ``l2_req_slot`` input
buffers drove their 33 loads from the pins and reached 430 ps against
320 ps at SS; in ``repair-3`` the seven with 33 loads stay among them and
each pin gets a ``BUFx4``.

The figures of the release run are setup +12.23 ps at SS (+1,861.3 ps in
shift mode), hold +5.30 ps at FF and +19.56 ps at SS, 55,489 placed cells
(8,720.9 um2, 52.11% of the core), 73.68 mW, IR drop 1.38% on VDD and
1.49% on VSS, clock slew 47.8 ps at most, a ``clk_core`` port-register
skew of 34.9 ps at SS, and the largest data transition 290 ps at SS. The
views check passes with 1.86 ps at SS and 1.14 ps at FF. Against the ECO
stage's database the boundary ECO added 9 cells, resized 4, moved 27 and
routed 124 nets again, and kept the logic, ports, pins, pin order and
outline.

The clean rebuild repeated ``repair-2`` byte for byte up to the ECO
stage's database (synthesis netlist, placed, clock tree, routed, slew and
ECO databases), and its boundary database is byte for byte that of a
trial of the new boundary ECO on ``repair-2``'s ECO database at ten router
threads.

Release 2.1
~~~~~~~~~~~

Release 2.1 is the four-lane derivative's layout of run ``l4-repair-2``,
judged at commit c94d224: ``signoff run signoff/mie_l4.toml --release``
gave SIGNOFF PASS (30 checks passed, frozen, antenna, rebuilt and levels
not applicable). Two flow changes made it. The placement stage builds
``scan_en`` as a balanced tree of four levels (512, 64, 8 and 1 buffers)
instead of repair's chain of 26, and shift mode's setup at SS went from
-1,125 ps to +1,847 ps. The ECO stage's setup pass works to 12 ps instead
of 3 ps, so that the counter cache's read gate enable, whose routed result
the pass's estimate misses by about 11 ps, ends at +9.15 ps.

The figures are setup +9.15 ps at SS, hold +4.27 ps at FF and +4.92 ps at
SS, 61,713 cells (9,583.5 um2), 75.43 mW, IR drop 1.14%, clock slew
58.15 ps at most and a ``clk_core`` port-register skew of 37.5 ps at SS.
The views check passes with 1.02 ps at SS and 0.65 ps at FF.

The stages ran in the working checkout's build folder, not in a clean clone
from an empty folder, with every stage input equal in content to commit
6783a6f's files. In a clean clone of c94d224, ``make test`` built the
derivative's placed database byte for byte equal to the release's. Its
later stages were not rebuilt in a clean clone.

Open at releases 1.2 and 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The slew stage cannot split a net whose name holds brackets, and stops
  when it meets one. On a bad input (a 150 ps transition limit) it stopped
  on such a net before its own test of the drivers was reached.
- The block's clk_core port-register skew is 34.9 ps at SS against
  44.45 ps on release 1.2's database (38.7 ps on its ECO stage's).
- The boundary ECO's limit of eight loads rests on one run: moved cells
  with one to five loads stayed under 274 ps and those with 33 reached
  430 ps (``repair-2``). No moved port cell with six to eight loads has
  been routed.
- The derivative's clock slew reaches 58.15 ps against the 60 ps limit, and
  its hold at SS fell from +11.31 ps (``l4-repair-1``) to +4.92 ps. No
  stage keeps a margin on either.
- Hold at the ECO stage's 5 ps margin, the typical-only SRAM views (power
  and IR are estimates) and sign-off's own limits stay as at releases 1.1
  and 2.0.


Sign-off faults
---------------

The faults check (``signoff run signoff/mie.toml --only faults``) plants each
``[[fault]]`` of a configuration in a copy of the project and its build, and
needs the placed database, so ``make place`` must run first. The two faults of
the bench are in ``signoff/mie_shared.toml``, which every configuration
includes. The five of the project's own checks on ``build/mie/`` are in
``signoff/mie_block.toml``, which both of the block's configurations include,
and ``signoff/mie_boundary.toml`` adds an eighth, which needs the boundary
database too.

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - fault
     - planted by
     - caught by
   * - scan input of flop 600 of chain 3 cut
     - ``tests/faults/scan_chain_break.tcl``
     - ``make scan-shift``
   * - request register's valid flop without reset
     - ``tests/faults/request_valid_no_reset.patch``
     - ``make xcheck``
   * - first sliced register 3 um east of its site
     - ``tests/faults/slice_moved.tcl``
     - ``scripts/check_slices.tcl``
   * - first accumulator bank mirrored, pins east
     - ``tests/faults/accumulator_turned.tcl``
     - ``make check-floorplan-as-built``
   * - LVT cells swapped to SLVT up to 33%
     - ``tests/faults/slvt_share.tcl``
     - ``scripts/check_vt.tcl``
   * - accumulator without its slot bypass
     - ``tests/faults/accumulator_no_bypass.patch``
     - bench
   * - rekey mask bit of sector 0 never cleared
     - ``tests/faults/rekey_mask_stuck.patch``
     - bench
   * - the ECO stage's database in place of the boundary ECO's
     - ``cp`` of ``build/mie/eco/eco.odb``
     - ``make check-pins-as-built`` (34 pins beyond 20 um on the ECO
       stage's database of run ``repair-2``)

``signoff/mie_l4.toml`` plants its own seven in ``build/mie_l4/``:

- four of the five above, with ``FAULT_BUILD=build/mie_l4`` and the
  derivative's targets (``make l4-scan-shift``, ``make
  l4-check-floorplan-as-built``),
- a lane's key power flops moved out of its band
  (``tests/faults/l4_key_power_moved.tcl``, caught by
  ``scripts/check_lanes.tcl``),
- the four-lane branch's ``gear_busy`` left undriven
  (``tests/faults/four_lane_gear_busy_undriven.patch``), which only the
  four-state check at four lanes catches,
- the rekey register's mask and active flag without their cold reset
  (``tests/faults/rekey_state_no_reset.patch``, caught by ``make l4-xcheck``,
  which reads ``STATUS`` with ``rekey_open`` unknown).

It does not plant ``request_valid_no_reset``, because at four lanes that
patch leaves the design unchanged, which ``make reset-proof`` proves (run
``reset-proof-1``).


Pictures
--------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - picture
     - database
     - drawn by
   * - ``doc/images/mie_outline.svg``
     - final database of run ``boundary-3``, which ``release-2`` rebuilt byte
       for byte (the same picture was drawn from ``eco-4``): the six macros
       by instance, the northeast keep-out and the pins by interface and edge
     - ``scripts/outline_picture.py``
   * - ``doc/images/mie_routed.png``
     - routed layout of ``boundary-3``, signal wires on M2 red, M3 green and
       M4 blue
     - ``scripts/routed_picture.py``
   * - ``doc/images/mie_placed.png``
     - placed database of run ``eco-2``, with macros, flops, bit slices and
       clock gates
     - ``scripts/layout_picture.py``
   * - ``doc/images/mie_l4_placed.png``
     - placed database of run ``l4-route-2``, byte for byte that of
       ``release-4``
     -
   * - ``doc/images/mie_final.png``
     - boundary ECO's database of run ``repair-3`` (release 1.2)
     - ``scripts/layout_picture.py``
   * - ``doc/images/mie_l4_final.png``
     - final database of run ``l4-repair-2`` (the drc stage's), release 2.1
     - ``scripts/layout_picture.py``

Runs
====

Every run of the physical flow that decided something has a record of its own
in this folder, named after the run. Times are in ps, areas in um2. WNS and
TNS are setup at the slow corner (ss), and hold is the worst hold slack at the
fast corner (ff), both with ideal clocks until the clock tree exists. Overflow
and DRC count stay empty until a run reaches global and detailed routing. Area
is the design area after placement.

The runs up to ``place-2`` came before the counter cache RTL was written. Their
netlist had a placeholder for ``mie_ctr_cache`` with its real ports and its two
macros, so their paths in the counter cache are not the design's. From
``place-3`` on, the netlist is the whole RTL. All figures rest on the
typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 10 10 10 8 16

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - ``floorplan-1``
     - floorplan (failed)
     -
     -
     -
     -
     -
     - 11,705 (cells and macros)
   * - ``place-1``
     - place
     - -81.2
     - -10,266
     - -12.1
     -
     -
     - 13,083
   * - ``place-2``
     - place
     - 0 (worst +32.6)
     - 0
     - -8.7
     -
     -
     - 12,898
   * - ``place-2-untimed`` (in ``place-2``)
     - place
     - -26.0
     - -489
     - -9.6
     -
     -
     - 13,500
   * - ``place-2-slow-only`` (in ``place-2``)
     - place
     - 0 (worst +41.0)
     - 0
     -
     -
     -
     - 12,896
   * - ``lanes-trial``, three lanes
     - place
     - 0 (worst +73.0)
     - 0
     - -8.6
     -
     -
     -
   * - ``place-3``, also the lane trial's four lanes
     - place
     - 0 (worst +70.7)
     - 0
     - -8.3
     -
     -
     - 12,793
   * - ``place-4``
     - place (SLVT 40.4%)
     - 0 (worst +93.5)
     - 0
     - -10.1
     -
     -
     - 11,899
   * - ``place-5`` (in ``place-4``)
     - place
     - 0 (worst +69.5)
     - 0
     - -9.4
     -
     -
     - 11,925
   * - ``cts-1``
     - clock tree
     - -9.0
     - -20.1
     - +9.2
     -
     -
     - 13,102
   * - ``cts-2``
     - clock tree (failed, RSZ-0060)
     - +0.6
     -
     - -9.1
     -
     -
     -
   * - ``cts-3``
     - clock tree
     - 0 (worst +4.6)
     - 0
     - +1.2
     -
     -
     - 13,228
   * - ``route-1``
     - detailed route (stopped, first pass too slow)
     -
     -
     -
     - 0
     -
     -
   * - ``route-2``
     - detailed route (failed, DRT-0255)
     - -0.55
     - -0.57
     - +0.92
     - 0
     -
     -
   * - ``cts-4`` (in ``cts-2``)
     - clock tree
     - 0 (worst +3.9)
     - 0
     - +7.3
     -
     -
     - 13,171
   * - ``cts-5``
     - clock tree
     - 0 (worst +0.3)
     - 0
     - +8.9
     -
     -
     - 12,705
   * - ``cts-5``, new macro grid (in ``cts-5``)
     - clock tree
     - -1.8
     - -1.8
     - +9.4
     -
     -
     - 12,636
   * - ``route-3``
     - detailed route (stopped in the second pass)
     - +1.6
     - 0
     - -3.7
     - 0
     - 15,823 after the first pass
     -
   * - ``route-4``
     - detailed route (stopped in the second pass)
     - -0.53
     -
     - +9.74
     - 0
     - 13,890 after the first pass
     - 12,636 before routing
   * - ``place-6``, target density 0.50
     - detailed route, first pass (stopped)
     - +0.17
     - 0
     - +9.83
     - 0
     - 
     - 12,699 after the clock tree
   * - ``place-7``, padded cells (not adopted)
     - detailed route, first pass (stopped)
     - -5.66
     - -23.4
     - +6.59
     - 0
     -
     - 12,699 after the clock tree
   * - ``route-5``, fillers after routing
     - detailed route, first pass (stopped)
     - -0.53
     -
     - +9.74
     - 0
     -
     - 12,636 before routing
   * - ``route-6`` (on ``place-6``)
     - routed, extracted (``make final``)
     - +1.91
     - 0
     - -7.62
     - 0
     - 0 router violations
     - 12,712
   * - ``eco-1`` (ECO stage on ``route-6``)
     - routed, extracted in the stage
     - -155.94
     - -19,231.5
     - +7.05
     - 
     - 1,102 router violations
     - 12,729
   * - ``grid-1``, SRAM supply grid
     - global route (``make groute``)
     - -2.53
     - -5.77
     - +10.01
     - 0
     -
     - 
   * - ``route-7`` (flow of ``grid-1``, rebuilt)
     - routed, extracted (``make final``); full sign-off run
     - +7.99
     - 0
     - +4.06 (sign-off: -0.41)
     - 0
     - 0 router violations
     - 12,712
   * - ``eco-2`` (ECO stage on ``route-7``)
     - routed, extracted in the stage; full sign-off runs
     - +8.07
     - 0
     - +7.01 (sign-off: +2.11)
     - 
     - 0 router violations
     - 12,715
   * - ``correlation-1`` (timing sessions on ``eco-2``)
     - flow against sign-off timing
     - +8.07
     - 0
     - +2.11 (sign-off: +2.11)
     -
     -
     -
   * - ``clock-1`` (balanced gate subtrees)
     - global route (``make groute``)
     - +0.12
     - 0
     - +9.80
     - 0
     -
     -
   * - ``route-8`` (flow of ``clock-1``)
     - routed, extracted (``make final``)
     - -19.37
     - -75.06
     - -4.17
     - 0
     - 0 router violations
     - 12,753
   * - ``eco-3`` (ECO stage, hold only, on ``route-8``)
     - routed, extracted in the stage; report stage
     - -19.16
     - -73.84
     - +5.21
     -
     - 0 router violations
     -
   * - ``eco-4`` (two-pass ECO stage on ``route-8``)
     - routed, extracted in the stage; full sign-off run
     - +18.14
     - 0
     - +5.21 (sign-off: +5.21)
     -
     - 0 router violations
     - 8,706 (standard cells, sign-off)
   * - ``views-1`` (views of ``eco-2`` at a top)
     - hand-off views, boundary check (failed)
     -
     -
     -
     -
     -
     -
   * - ``views-2`` (views of ``eco-4`` at a top)
     - hand-off views, boundary check (failed at 5 ps; each difference traced)
     -
     -
     -
     -
     -
     -
   * - ``release-1`` (release 1.0, commit 698b1f3)
     - ``make signoff`` and ``signoff run --release`` in a clean clone
     - +18.14
     - 0
     - +5.21 (sign-off)
     -
     - 0 router violations
     - 8,706 (standard cells, sign-off)
   * - ``rebuild-1`` (every stage from a clean clone of 7fc4ded)
     - ``make eco report`` in an empty build folder; equal to ``eco-4``
     - +18.14
     - 0
     - +5.21 (report stage)
     - 0
     - 0 router violations
     -
   * - ``boundary-1`` (boundary ECO on ``eco-4``, trunk on M4 and M5)
     - boundary ECO, views check passed; trunk rerouted in 49 pieces
     - +2.83
     - 0
     - +5.09 (report stage)
     -
     - 0 router violations
     -
   * - ``rebuild-2`` (every stage, sources named relative to the root)
     - ``make eco report`` in an empty build folder; equal to ``eco-4``
     - +18.14
     - 0
     - +5.21 (report stage)
     -
     - 0 router violations
     -
   * - ``boundary-2`` (boundary ECO on ``rebuild-2``, trunk on M6 and M7)
     - boundary ECO, views check passed; one port path at +4.02
     - +4.02
     - 0
     - +5.64 (report stage)
     -
     - 0 router violations
     -
   * - ``boundary-3`` (boundary ECO, moved input buffers sized as the SDC's driver)
     - boundary ECO, views check passed, sign-off of its configuration
     - +14.11
     - 0
     - +5.64 (sign-off)
     -
     - 0 router violations
     - 8,706.5 (standard cells, sign-off)
   * - ``release-2`` (release 1.1, commit 8038686)
     - ``make signoff`` from an empty build folder and ``signoff run --release`` of the boundary configuration; equal to ``boundary-3``
     - +14.11
     - 0
     - +5.64 (sign-off)
     -
     - 0 router violations
     - 8,706.5 (standard cells, sign-off)
   * - ``l4-place-1`` (four-lane derivative)
     - synthesis to the clock tree, IR trial 1.50/1.51%
     - -0.45 (clock tree)
     -
     - +7.90 (clock tree)
     - 0
     -
     - 12,855 (design area, placement)
   * - ``l4-route-1`` (four-lane derivative, first try)
     - detailed routing stopped after pass 7 with 7 markers
     -
     -
     -
     - 0
     - 7
     -
   * - ``l4-route-1`` (four-lane derivative)
     - route, ECO, drc stage, views, checks and ``signoff run --record``: SIGNOFF OPEN (faults)
     - +7.86
     - 0
     - +5.13 (sign-off)
     - 0
     - 0 router violations
     - 9,546.1 (standard cells, sign-off)

   * - ``release-3`` (release 2.0, four-lane derivative, commit 845e0a2)
     - ``make l4-signoff`` from an empty build folder (SIGNOFF OPEN) and ``signoff run --release``: SIGNOFF FAIL, faults 8 of 9; equal to ``l4-route-1``
     - +7.86
     - 0
     - +5.13 (sign-off)
     - 0
     - 0 router violations
     - 9,546.1 (standard cells, sign-off)
   * - ``l4-route-2`` (four-lane derivative, new outline, block's strap positions)
     - to global route; IR trial 2.26/2.06%, over 2%; stopped in detailed routing
     - +0.30 (global route)
     -
     - +10.00 (global route)
     - 0
     -
     - 12,854 (design area, placement)
   * - ``l4-route-2`` (four-lane derivative, new outline)
     - to the final stage, IR trial 1.48/1.52%; ECO stage stopped on RSZ-0074; at cf786ef its setup pass went through (net7338 unwired), hold pass killed (out of memory); faults 9 of 9
     - -20.75 (final)
     -
     - -6.86 (final)
     - 0
     - 12 router violations
     - 12,855 (design area, placement)
   * - ``release-4`` (release 2.0, four-lane derivative, commit cf786ef)
     - ``make l4-signoff`` from an empty build folder (SIGNOFF PASS) and ``signoff run --release``: SIGNOFF PASS; route database equal to ``l4-route-2``'s
     - +12.75
     - 0
     - +0.35 (sign-off, SS)
     - 0
     - 0 router violations
     - 9,556.3 (standard cells, sign-off)
   * - ``repair-1`` (block, repaired drop counters, commit 96e35ad)
     - to the ECO stage, stopped: 627 router markers after its hold pass, response gate's registers on one clock buffer (188.7 ps clock slew at FF)
     - +11.65 (final)
     -
     - -33.17 (final)
     - 0
     - 627 router violations (ECO stage)
     - 11,958 (design area, placement)
   * - ``l4-repair-1`` (four-lane derivative, repaired drop counters, commit 770188d)
     - ``make l4-signoff`` from an empty build folder: every project check passes, sign-off fails slack (setup -7.88 ps in func, -1,125 ps in shift at SS)
     - -7.88 (sign-off)
     -
     - +5.10 (sign-off, FF)
     - 0
     - 0 router violations
     - 12,837 (design area, placement)
   * - ``l4-repair-2`` (release 2.1, four-lane derivative, scan_en tree and 12 ps ECO setup margin, stage inputs of commit 6783a6f)
     - ``make l4-signoff`` in the working build folder, ``signoff run --record`` and ``--release`` at c94d224: SIGNOFF PASS
     - +9.15 (sign-off)
     - 0
     - +4.27 (sign-off, FF)
     - 0
     - 0 router violations
     - 12,875 (design area, placement)
   * - ``repair-2`` (block, repaired RTL, scan_en tree, slew stage, commit ae70a0b)
     - ``make signoff`` in the working build folder; ``signoff run signoff/mie.toml --release``: SIGNOFF PASS on the ECO database; the boundary ECO's database fails electrical (137 pins at 430 ps on the l2_req_slot port buffers' nets)
     - +12.01 (sign-off)
     - 0
     - +5.08 (sign-off, FF)
     - 0
     - 0 router violations
     - 11,996 (design area, placement)
   * - ``repair-3`` (release 1.2, block, boundary ECO with a load limit, clean rebuild of 2c7ed0d)
     - ``make signoff`` from empty; ``signoff run signoff/mie_boundary.toml --release`` at 4807204: SIGNOFF PASS
     - +12.23 (sign-off)
     - 0
     - +5.30 (sign-off, FF)
     - 0
     - 0 router violations
     - 11,996 (design area, placement)

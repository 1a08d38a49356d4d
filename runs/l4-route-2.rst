l4-route-2: the four-lane derivative in the outline its rule gives
==================================================================

Every stage of the four-lane derivative (``mie_l4``) from synthesis to the
final database in the outline that the block's rule gives on the frozen
four-lane synthesis, 193.860 x 138.780 um (design review, finding D6), at
commit ee558c5, four threads a stage and 14 for routing, in the build folder
that held run ``release-3``. Then the views, the clock report, the project's
checks and ``signoff run signoff/mie_l4.toml --record`` (``make l4-signoff
SIGNOFF_FLAGS=--record``).

Outline and floorplan
---------------------

Synthesis gave the same netlist as ``release-3`` (sha256 71241280...), in
102 s. The floorplan stage placed the macros from the east edge with the
block's channel widths, and put each data word's pins in its lane's band::

    outline: die 0 0 193.860 138.780, core 0.540 0.540 193.320 138.240
    pins: l2_req_data word 0 on the west edge from y = 0.000 to 34.695 um
    pins: l2_req_data word 1 on the west edge from y = 34.695 to 69.390 um
    pins: l2_req_data word 2 on the west edge from y = 69.390 to 104.085 um
    pins: l2_req_data word 3 on the west edge from y = 104.085 to 138.780 um
    utilization: 45.88% of 26545.8 um2

Macro positions (lower left corner, um): accumulators at x = 107.082 (banks
0 and 1) and 125.442 (banks 2 and 3), y = 71.280 and 32.400; counter SRAMs
at x = 136.782 (mirrored) and 167.508, y = 28.080. The keep-out is (175.860,
120.780) to (193.860, 138.780).

The supply grid: a first pass with the block's grid unchanged gave, with the
IR trial on its placed database, 2.26% on VDD and 2.06% on VSS, over the 2%
limit (1.50% and 1.51% in ``l4-place-1``). The voltage map put the worst
nodes on the four accumulator SRAMs' supply pins, 0.684 V at bank 3 against
0.6895 V in the old outline. Counting the vias over each macro showed why:
the M4 supply bars of banks 2 and 3 had 44 vias to M5 of each net, banks 0
and 1 88, where every bank had 88 before. The macros are placed from the east
edge, so the wider outline moved them 0.756 um east of the core's origin,
and the M5 straps (a pair every 5.4 um, from the core's origin) then crossed
the eastern column's 8.264 um bars once instead of twice. The derivative's
own ``flow/l4/scripts/pdn.tcl`` builds the block's grid with the M5 straps
0.72 um (15 tracks) further east, which puts two straps of each net over
both columns' bars. The IR trial with that grid rebuilt on the same placed
database read 1.48% on VDD and 1.52% on VSS, and the run was started again
from the floorplan with it. The first pass had reached detailed routing; its
global route gave +0.30 ps at SS with no overflow.

Placement
---------

Placement took 940 s::

    boundary: 1066 port cells moved to their pins (663 resized), 16 buffers added, bound 0 um
    slices: 768 registers fixed in slots of 1.674 um, worst offset from the pin height 0.135 um
    worst slack max 71.06
    worst slack min -8.15
    Design area 12855 um^2 48% utilization.
    vt mix: LVT 59933, SLVT 0 (0.0%), RVT 0 of 59933 cells

Setup at SS is +71.06 ps with ideal clocks (+29.46 ps in ``l4-place-1``),
and the IR trial (``make l4-ir-trial``, each instance at four thirds of its
power in the block's sign-off, 98.9 mW in all)::

    ir-trial: VDD ir_trial: 77.35 mW listed, 21.58 mW spread over 55699 cells, drop 1.48%, limit 2.0%
    ir-trial: VSS ir_trial: 77.35 mW listed, 21.58 mW spread over 55699 cells, drop 1.52%, limit 2.0%

The project's checks on the placed database (``make l4-place-checks``) all
passed::

    PASS frozen         die 0.000 0.000 193.860 138.780, core 0.540 0.540 193.320 138.240, 45.88% at floorplan (frozen die 0 0 193.860 138.780, core 0.540 0.540 193.320 138.240, 45.88%)
    PASS keep-out       18 x 18 um, 0 rows, cells, pins or signal wires inside (0 signal nets routed)
    PASS counters       west MY pins east, east R0 pins west, channel 14.01 um
    check_floorplan: all passed
    check_lanes: PASS lane 0, band y 0.0 to 34.7 um, word 0 pins 4.9 to 34.7, 448 flops at median y 21.1, 64 key power flops at most 0.0 um outside
    check_lanes: PASS lane 1, band y 34.7 to 69.4 um, word 1 pins 37.7 to 69.3, 446 flops at median y 48.3, 64 key power flops at most 3.1 um outside
    check_lanes: PASS lane 2, band y 69.4 to 104.1 um, word 2 pins 70.0 to 104.1, 446 flops at median y 83.2, 64 key power flops at most 0.0 um outside
    check_lanes: PASS lane 3, band y 104.1 to 138.8 um, word 3 pins 104.2 to 138.0, 446 flops at median y 112.0, 64 key power flops at most 3.6 um outside
    check_slices: PASS
    check_vt: PASS, SLVT is 0.00% of cells, limit 32%
    SCAN PASS 8 chains, 2502 shift cycles
    check_pins: PASS, every switching port reaches its cells within 20 um

The placed layout is ``doc/images/mie_l4_placed.png``.

Clock tree and global route
---------------------------

The clock tree stage (37 s for the tree, 1,170 s for its repair) took the six
macro clock pins off the clock net, built the trees, hung each macro on a
clock buffer of its own, and only then put in the entry buffer (finding
D1)::

    cts: clock pins of 6 macros taken off the clock nets
    cts: the clock pins of all 6 macros are on clock buffers of their own
    boundary: clk_core entry buffer boundary_entry_clk_core8842 (BUFx12_ASAP7_75t_L) drives boundary_entry_clk_core8806, the pin net reached 127.5 um
    cts: 121 delay buffers ahead of clock gates, 86 gates moved up the tree
    cts: 4 balance buffers on clk_cfg, offset 8.9 ps
    cts: after, clk_core port registers at most 22.5 ps from the mean at ss (u_finalize.g_entry[28].evict_bit$_DFF_P_/CLK)

The ``clk_core`` port registers lie within 22.5 ps of their clock's mean at
this stage, against 28.5 ps at the same stage of the first pass. Global
routing (146 s) left no overflow on any layer, and its repair ended at
+0.40 ps setup at SS and +9.94 ps hold at FF::

    Total          3123405        801802           25.67%             0 /  0 /  0
    worst slack max 0.40
    worst slack min 9.94

Detailed routing and final stage
--------------------------------

Detailed routing stopped after pass 4, as the derivative's route stage does
(``flow/l4/routing.mk``), with 12 router violations for the ECO stage's
router calls, in 3,895 s (5,098 s in ``l4-route-1``), peak memory 27.0 GB::

    pass   violations
    0      12,635
    1      1,602
    2      936
    3      48
    4      12
    route: 12 router violations, 0 antenna nets
    route: 162056 instances

457,026 um of wire. The final stage (94 s) extracted the routed database::

    final: clk_core mean register arrival at ss 348.2 ps
    final: clk_cfg mean register arrival at ss 331.2 ps
    final: clk_core mean register arrival at ff 216.8 ps
    final: clk_cfg mean register arrival at ff 197.2 ps
    worst slack max -20.75
    worst slack min -6.86
    final: 61278 standard cells, 9548.4 um2, fill, decap and taps left out

Setup at SS is -20.75 ps on 17 endpoints, the worst at
``u_finalize.g_entry[22].stored_value[48]`` (-4.14 ps at the same point of
``l4-route-1``). The two clocks' mean register arrivals differ by 17.0 ps at
SS and 19.6 ps at FF, against 1.9 and 9.1 ps on release-3's final database;
the clock tree stage's balance step reads them before routing.

ECO stage: stopped
------------------

The ECO stage's setup pass (``flow/scripts/eco.tcl``, the block's) stopped
in its first repair step::

    eco: setup pass, worst slack -20.75 ps, margin 3 ps
    [INFO RSZ-0094] Found 17 endpoints with setup violations.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7366/Y' and net 'net7338' at grid (101175, 37905): found route to 1 pins, expected 34
    Error: eco.tcl, 118 RSZ-0074

``net7338`` is a ``BUFx6f`` from placement repair driving 34 inputs of
``OA211x2`` and ``NAND2x1`` cells at x = 100.5 to 104.6 um, y = 31.1 to
51.6 um, in the loop channel west of the western accumulator column. Its 115
global routing guides are the same in the global route, route and final
databases, and cover the driver's pin. A full ``global_route`` on a copy of
the final database wrote the same guides again. Two scratch sessions of the
ECO's setup pass on the final database, each with one change, stopped the
same way:

- the global route stage's layer adjustments (0.6, 0.45, 0.2, 0.15) set
  before ``global_route -start_incremental``;
- the net's guides destroyed before it, so that the incremental router
  routes the net afresh.

Two more scratch sessions narrowed it. From the route stage's database
(before the final stage) the pass stopped the same way. From the global
route stage's database, whose guides are the same but which has no detailed
wires, the repair went through: three cells swapped Vt and setup came to
+12.86 ps at SS (that session was stopped before its full detailed
routing). On the final database with only ``net7338``'s detailed wire
destroyed before ``global_route -start_incremental``, the repair went
through the same way (+12.86 ps, three Vt swaps)::

    test: wire of net7338 destroyed
    [INFO RSZ-0094] Found 17 endpoints with setup violations.
        final |       0 |       3 |        0 |      0 |     0 |    +0.0% |   12.864 | ...
    worst slack max 12.86

That last session was taken on as a trial: its router calls routed
``net7338`` again with the repaired nets and stood at 8 markers (two on
``net7338``) after three calls, when it was stopped at the end of the
session; its database is not used.

So the incremental global router fails to build a route tree from this
net's detailed wire (286 paths: 43 shapes on M2, 60 on M3, 16 on M4, 1 on
M5, 143 vias; the net carries none of the router's 12 markers), not from its
guides. Why that wire cannot be read back is not found. No ECO, drc, views
or sign-off stage ran on this run's database, so the derivative's final database in ``build/`` is still
release-3's, in the first outline.

ECO stage at commit cf786ef
---------------------------

The derivative's ECO stage now runs each pass of the block's script through
``flow/l4/scripts/eco_retry.sh``: when a pass stops on RSZ-0074, the net
that the message names loses its detailed wire in a copy of the pass's
source database (``eco_unwire.tcl``), and the pass runs again from that
copy with the source's parasitics. The block's rule and script are
unchanged. On this run's final database (``make l4-signoff``, session at
four threads, 14 for the router), from ``build/mie_l4/eco/setup.log``::

    eco: setup pass, worst slack -20.75 ps, margin 3 ps
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7366/Y' and net 'net7338' at grid (101175, 37905): found route to 1 pins, expected 34
    eco_retry: setup pass stopped on RSZ-0074 at net net7338; its wire is taken off in .../eco/setup_unwired_0.odb
    eco_unwire: wire of net7338 (35 pins) taken off
    eco: setup pass, worst slack -20.75 ps, margin 3 ps
        final |       0 |       3 |        0 |      0 |     0 |    +0.0% |   12.864 | ...
    worst slack max 12.86
    eco: 2 nets to route again
    eco: 3 nets of the new cells' neighbors to route again
    eco: the net of u_ctr_cache.compare_addr\[5\]$_DFF_P_/SE (net8700) loses its wires
    eco: 8 router violations left, the router runs again
    eco: 8 router violations left, the router runs again
    eco: 8 router violations
    eco setup: 2618.86 s

The 8 markers left are 5 shorts (two of them on ``net7338``, by
``bank_result[124]`` on M3 and ``_010135_`` on M4, in the loop channel at
x = 103.7 to 104.9 um) and the 3 end-of-line keep-outs on ``_015524_`` at
``u_finalize.g_entry[11].retry_bit`` that the route stage left; the
derivative's drc stage is there to clear such markers. The 12.86 ps is the
repair's own estimate: the session warned ``EST-0027 no estimated
parasitics`` once the net had no wire, so the rerouted net's delay is known
only from the next extraction.

The hold pass began from the setup pass's database (hold -6.85 ps at FF,
78 cells new or resized, 155 nets and 189 neighbour nets to route again)
and was killed by the kernel's out-of-memory killer in the first pass of
its router, at 24.3 GB, while a second detailed router (the route stage of
run ``release-4``, 25.6 GB) ran beside it. It was not run again in this
build: the machine holds one detailed router at a time, and run
``release-4`` builds the same stages from the same inputs.

Faults check with the new fault set
-----------------------------------

With ``rekey_state_no_reset`` planted in place of ``request_valid_no_reset``,
``signoff run signoff/mie_l4.toml --only faults -j 2`` on this run's placed
database (commit cf786ef) caught every fault::

    PASS  faults       9 of 9 items passed, 434 s
            note: the project is over 3 GB, so its copies lack 89 built files of over 1 MB; a fault's needs = [paths] adds some

Release 1.1 beside it
---------------------

In this tree, release 1.1's synthesis (``make synth`` into an empty folder)
gave a netlist equal byte for byte to release-2's::

    542640bb16855291aa9a8396823243aa8857b79a0d01c0f53e999338ed326adf  (this tree)
    542640bb16855291aa9a8396823243aa8857b79a0d01c0f53e999338ed326adf  (release-2)

and ``git diff --stat 8038686 HEAD`` over release 1.1's stage and
configuration inputs (``rtl design.json flow/config.mk flow/flow.mk
flow/route.mk flow/boundary.mk flow/scripts constraints sim
signoff/mie.toml signoff/mie_boundary.toml signoff/mie.limits.toml tb
tests/cases``) lists ``rtl/mie.v`` alone, the define's default. The shared
settings (``signoff/mie_block.toml``, ``signoff/mie_shared.toml``) are as in
``runs/l4-release-inputs.rst``.

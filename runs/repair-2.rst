Repaired RTL, block layout (repair-2)
=====================================

The block (level ``mie``, three lanes) was laid out again with the repaired
RTL and the flow changes of commits 7f538cd, 8224fb8 and 6783a6f: the
balanced ``scan_en`` tree at placement, the clock tree stage's bypass of a
late clock gate and its port-register step limited to nets of under 24
pins, and the 12 ps setup margin of the ECO stage. The stages ran in the
working checkout's build folder, not in a clean clone. Sign-off of the
first ECO database failed on two transitions, and the slew stage
(``flow/scripts/slew.tcl``, commit 9338d48) was added between the final and
ECO stages to repair them.

Stage times from each stage's ``time.txt``, at four threads and 14 for
detailed routing::

    place: 472.06 s
    cts tree: 33.96 s
    cts repair: 1717.96 s
    groute: 164.62 s
    route: 4442.18 s
    final: 148.11 s
    slew: 837.49 s
    eco setup: 756.05 s
    eco hold: 711.57 s
    boundary edit: 665.55 s
    boundary setup: 616.16 s
    boundary hold: 394.44 s


Placement and clock tree
------------------------

Placement built the ``scan_en`` tree as in ``l4-repair-2``: 202 buffers of
its repair taken off, 8,922 SE and test enable pins, and levels of 512, 64,
8 and 1 buffers. The clock tree stage added 19 delay buffers ahead of clock
gates and moved 216 gates up the tree, 105 of them behind a buffer of their
own, and put four balance buffers on ``clk_cfg`` (0.8 ps from the
``clk_core`` mean). Its port-register step found the clk_core port
registers within 35.8 ps of the mean at SS. The late one,
``u_reset.core_stage1``, hung on ``clknet_1_1_0_clk_core_regs``, a branch of
the register tree, and no register moved. The stage added 73 hold buffers
(2,991 in ``repair-1``) and global routing 69, with no overflow (setup
+0.17 ps, hold +10.03 ps).

The first detailed routing was killed by the out-of-memory killer while the
derivative's router ran beside it. Run alone, routing ended with no marker
and no antenna violation (peak 25.2 GB). The final stage read setup
+7.71 ps and hold +3.26 ps, and 10 pins over the 320 ps transition limit at
SS, on one net.


First ECO database and its sign-off
-----------------------------------

The ECO stage on the final database, then the boundary ECO and the views,
ran as in release 1.1::

    eco: setup pass, worst slack 7.71 ps, margin 12 ps
    eco: 54699 cells locked for legalization, 1 new or resized
    eco: hold pass, worst slack 3.27 ps, margin 5 ps
    eco: 54700 cells locked for legalization, 8 new or resized
    eco: 0 router violations
    report: ss setup 12.09 ps, hold 11.16 ps
    report: ff setup 182.40 ps, hold 5.07 ps

Every project check passed on both databases (floorplan, slices, Vt, scan
shift, pin nets with 19.8 um at most, views with 1.86 ps at SS and 1.14 ps
at FF, four-state check). ``signoff run signoff/mie.toml --record`` on the
ECO database failed two checks (excerpt)::

    FAIL  electrical   7 of 13 items passed, 270 s
        fail slew/func/SS: 10 pins over; worst _47958_/A2 0.3249 ns (at most 0.32), _47957_/B 0.3249 ns (at most 0.32)
        fail slew/func/FF: 41 pins over; worst _47958_/A2 0.3587 ns (at most 0.32), _47957_/B 0.3587 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed, 2125 s
        fail slew/func/TT: 106.48 ps (at most 60), u_reset.core_stage1$_DFF_P_/CLK; 1 of 8730 pins over

Its slack, gate simulation, DRC, LVS, equivalence, power, IR and mutants
checks passed. The run was stopped in its faults check, so faults and
record have no result, and the boundary database's sign-off did not run.


Causes
------

``net8594`` is driven by a BUFx24 of placement's repair (``place8622``,
behind an AND5x1) and has 89 loads in a box of 8 x 25 um. Its
driver's output transition is 28 ps at SS, but the routed net runs as a
chain through its loads (282 resistors, 8.8 kOhm in all), and the far loads
see 325 ps at SS and 359 ps at FF. A larger driver does not help, and the
ECO stage does not repair transitions.

The reset synchronizer's first flop sits at the east edge, at (184.4,
75.5) um. The tree builder clocked it from
``clknet_1_1_0_clk_core_regs``, whose driver is at (115.5, 53.9) um, so its
clock pin is at the end of at least 90 um of wire.


Slew stage
----------

The slew stage splits each net with loads over the transition limit into
groups of at most 24 loads at the median of the longer side of their box.
The driver keeps the group nearest to it, and each other group gets a
BUFx12 clone on the driver's input net. A register clock pin over 60 ps at
any of SS, TT and FF gets a BUFx4 of its own beside the register::

    slew: 10 pins over the limit at ss, tt, ff
    slew: 1 register clock pins over 60.0 ps
    slew: net8594 gets place8622_slew_0 for 22 of its 89 loads, near (92.782, 66.290)
    slew: net8594 gets place8622_slew_1 for 22 of its 89 loads, near (96.333, 66.221)
    slew: net8594 gets place8622_slew_2 for 22 of its 89 loads, near (93.757, 72.993)
    slew: u_reset.core_stage1$_DFF_P_/CLK (115.5 ps) gets u_reset.core_stage1$_DFF_P__clock on clknet_1_1_0_clk_core_regs
    slew: 4 clones, 7 nets to route
    slew: 0 router violations
    slew: 0 pins over the limit and 0 register clock pins over 60.0 ps after the repair

In the stage's first version the BUFx4's output was never connected, so
the flop's clock pin was undriven, had no transition, and passed the
stage's own check. The ECO stage ran on that database, and the sign-off
run started on it failed at once::

    FAIL  structure    6 of 7 items passed, 54 s
        fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": u_reset.core_stage1$_DFF_P_.CLK
    FAIL  crossings    2 of 4 items passed, 260 s
        fail clocked/func: 1 registers whose clock pin can switch and takes no clock of the SDC: u_reset.core_stage1
    FAIL  equiv        5 of 6 items passed, 301 s
        fail clocks: 1 of 8730 registers' clocks and edges differ from the synthesised netlist: u_reset.core_stage1

That run and the boundary ECO behind it were stopped. The stage now
connects the output, and it stops before writing a database when a
repaired clock pin is not driven by its buffer or a clone has an open pin.
Its second run (commit 9450d9c) made the same four cells.

The stage was run once on a bad input: the same database with a 150 ps
transition limit added to the SDC in a scratch folder. It stopped with an
error before changing the layout, but on the lookup of a net whose name
holds brackets (``u_ctr_cache.issue_addr[32]``), not on its own test of a
driver that is no buffer. The stage cannot split such a net, and it stops
when it meets one.

Second ECO database and sign-off
--------------------------------

From the slew stage's database, ``make signoff JOBS=8`` ran the ECO stage,
the boundary ECO, the views, the clock report and the project's checks::

    eco: setup pass, worst slack 3.79 ps, margin 12 ps
    eco: 54703 cells locked for legalization, 1 new or resized
    eco: hold pass, worst slack 3.27 ps, margin 5 ps
    eco: 54704 cells locked for legalization, 8 new or resized
    eco: 0 router violations
    report: ss setup 12.01 ps, hold 11.09 ps
    report: ff setup 179.86 ps, hold 5.08 ps
    report: final, clk_core port registers at most 38.7 ps from the mean at ss (u_reset.core_stage2$_DFF_P_/CLK)
    eco: boundary pass, worst slack 12.09 ps, margin 3 ps
    boundary: 33 port cells moved to their pins (10 resized), 0 buffers added, bound 20 um
    eco: hold pass, worst slack 4.34 ps, margin 5 ps
    eco: 0 router violations
    report: ss setup 12.22 ps, hold 19.66 ps
    report: ff setup 177.12 ps, hold 5.35 ps

The project's checks, from the make log::

    check_floorplan: all passed                    (on the ECO and the boundary database)
    check_slices: PASS
    check_vt: PASS, SLVT is 0.05% of cells, limit 32%
    SCAN PASS 8 chains, 2462 shift cycles          (on both databases)
    check_pins: PASS, every switching port reaches its cells within 20 um   (farthest 19.8 um)
    check_views: 1201 ports, 1081 compared, tolerance 5.0 ps, 0 failures   (largest 1.86 ps at SS, 1.14 ps at FF)
    XCHECK PASS 12 control outputs known in all 915 cycles after reset

The make ran with ``SIGNOFF=echo``, and the two sign-off runs were started
by hand so that they could run beside the boundary ECO. ``signoff run
signoff/mie.toml --record`` on the ECO database (excerpt)::

    PASS  electrical   13 of 13 items passed, 315 s
    PASS  slack        36 of 36 items passed, 316 s
    PASS  clocks       16 of 16 items passed, 1303 s
    PASS  faults       7 of 7 items passed, 509 s
    figures: ... cell_area_um2=8719.8 wire_length_um=4.1802e+05 power_mw=73.644 period_ns=0.889 setup_slack_ns=0.012012 hold_slack_ns=0.005076 timed_endpoints=46236 exceptions=1 ...
    SIGNOFF PASS mie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off, ECO database)
     - recorded in ``runs/signoff.csv`` before this run
     - ``repair-2``
   * - setup, func, SS
     - +18.14 ps
     - +12.01 ps
   * - setup, shift, SS
     - not timed for ``scan_en``
     - +1,861.3 ps
   * - hold, FF
     - +5.21 ps
     - +5.08 ps
   * - clock slew, at most (TT)
     - not read
     - 47.8 ps
   * - port-register skew of ``clk_core``, SS
     - not read
     - 38.7 ps
   * - power
     - 74.17 mW
     - 73.64 mW
   * - wire
     - 438,366 um
     - 418,020 um
   * - timed endpoints
     - 37,314
     - 46,236

At commit ae70a0b, which commits the recorded figures, ``signoff run
signoff/mie.toml --release`` on the same database gave::

    PASS  faults       7 of 7 items passed, 709 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mie: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff run signoff/mie_boundary.toml --record`` on the boundary ECO's
database failed (excerpt)::

    FAIL  electrical   7 of 13 items passed, 196 s
        fail slew/func/SS: 137 pins over; worst u_finalize.g_entry[30].slot[0]$_DFF_P_/D 0.4302 ns (at most 0.32), ...
        fail slew/func/FF: 124 pins over; worst u_finalize.g_entry[30].slot[0]$_DFF_P_/D 0.4351 ns (at most 0.32), ...
    FAIL  faults       7 of 8 items passed, 601 s
        fail pin_nets_of_release_1_0: the command exited with 2 and did not print 'check_pins: FAIL, 58 ports reach beyond 20 um'
    figures: ... cell_area_um2=8720.4 wire_length_um=4.1805e+05 power_mw=73.713 period_ns=0.889 setup_slack_ns=0.012217 hold_slack_ns=0.005349 timed_endpoints=46236 ...
    SIGNOFF FAIL mie_boundary (not signed off): 28 passed; failed: electrical, faults; not applicable: antenna, rebuilt, levels, record

It wrote the boundary figures into ``runs/signoff.csv``. The fault copies
the ECO stage's database over the boundary's and expects the pin net check
to fail on release 1.0's 58 pins. On this ECO database 34 pins reach beyond
20 um (``clk_core`` 132.8 um, ``cph_ctr_ready`` 91.2 um), so its expected
text was wrong, not the check. With the text changed, ``signoff run
signoff/mie_boundary.toml --only faults,electrical`` passed faults 8 of 8
and left electrical open under its row in ``signoff/pending``.

The transitions are on the nets of the ``l2_req_slot`` port buffers, which
the boundary ECO moves to their pins (``input397``, a BUFx4, 87.4 um) and
which then drive their 33 loads in ``u_finalize`` up to 95 um away. The
boundary ECO does not repair transitions, and the slew stage runs before
it. A repair in the boundary ECO was not made in this run, and release 1.2
is not signed off.


Not done
--------

The block's stages ran in the working build folder, not in a clean clone.
In a clean clone of c94d224 the placed block differed from this run's in one
flop's orientation (``u_finalize.g_entry[16].stored_value[54]``, FN against
N), so its placement does not repeat exactly. ``signoff run
signoff/mie_boundary.toml --release`` was not run.

The slew stage repeats the routing, filler, database and extraction steps
of the ECO and drc stage scripts, and the median split of the ``scan_en``
tree script. Moving them into shared procedures changes the inputs of
every stage that sources them, and is left for the next full rebuild.

l4-place-1: the four-lane derivative through the clock tree
===========================================================

The first pass of the four-lane derivative (``mie_l4``) from its synthesis to
the clock tree stage, at commit 4f9fc4f with the stage settings of
``flow/l4/``, four threads each stage. It decided the outline question, the
pin bands and the placement of the port cells, and it was taken on to routing
(``l4-route-1``).

Synthesis and outline
---------------------

Synthesis with ``-DMIE_LANES=4`` gives 56,766 cells, 8,122.9 um2 of standard
cells, in 120 s. The netlist has ``lanes[0..3]`` and no gearbox register. On
the fixed outline the floorplan counts 46.24% as sign-off counts it, with
4,190 taps (122.2 um2) and 3,932.5 um2 of macros over 26,338.0 um2 of core.

::

    outline: die 0 0 193.104 138.240, core 0.540 0.540 192.564 137.700
    utilization: 46.24% of 26338.0 um2

The block's rule applied to this synthesis asks for 12,177.6 / 0.46 =
26,473 um2 of core, 137.51 um high at aspect 1.4, which is 509.3 rows. The
nearest even count is 510 rows and 3,570 sites, a die of 193.860 x
138.780 um (26,903.89 um2). The fixed outline is 508 rows and 3,556 sites.
The flow keeps the fixed outline, and the die area goal stands open in
``signoff/pending`` with both derivations (specification, section Four-lane
derivative).

Placement
---------

Placement took 852 s. The port cells went to their pins after global
placement, ahead of repair::

    port cells: clock ports clk_core, clk_cfg left to the clock tree stage
    boundary: 1066 port cells moved to their pins (663 resized), 16 buffers added, bound 0 um
    slices: 768 registers fixed in slots of 1.674 um, worst offset from the pin height 0.135 um
    worst slack max 29.46
    worst slack min -8.55
    vt mix: LVT 59951, SLVT 0 (0.0%), RVT 0 of 59951 cells

The 16 added buffers are on the scan ports, which the scan stitch had joined
to flops. Setup at SS is +29.46 ps with ideal clocks, scan flops, clock gates,
OCV and uncertainty in. Hold stands at -8.55 ps before any hold repair.

The project's checks on the placed database (``make l4-place-checks``) all
pass:

::

    check_floorplan: all passed            (46.24% at floorplan, aspect 1.397, 8 chains complete)
    check_lanes: PASS lane 0, band y 0.0 to 34.6 um, word 0 pins 3.1 to 34.5, 448 flops at median y 21.3, 64 key power flops at most 0.3 um outside
    check_lanes: PASS lane 1, band y 34.6 to 69.1 um, word 1 pins 38.2 to 68.8, 446 flops at median y 46.7, 64 key power flops at most 0.0 um outside
    check_lanes: PASS lane 2, band y 69.1 to 103.7 um, word 2 pins 69.5 to 103.6, 446 flops at median y 81.8, 64 key power flops at most 0.0 um outside
    check_lanes: PASS lane 3, band y 103.7 to 138.2 um, word 3 pins 103.8 to 137.2, 446 flops at median y 112.3, 64 key power flops at most 3.5 um outside
    check_slices: 4 lane output groups on build/mie_l4/place/place.odb
    check_vt: PASS, SLVT is 0.00% of cells, limit 32%
    scan_shift: 8865 flops in 8 chains, 2502 shift cycles     (every chain correct)
    check_pins: 1082 switching ports, 2 supply pins and 119 tied or unread ports left out; farthest reach 2.3 um at mdc_wb_addr[12]

The early sign-off of the placed database (``make l4-early``) passed lock,
sdc, constrained, exceptions and the tap rule (SIGNOFF PARTIAL, 37,856 timed
endpoints). Its placed layout was ``doc/images/mie_l4_placed.png``, which
now shows ``l4-route-2``'s placement in the new outline; its final
database's picture, ``doc/images/mie_l4_final.png``, now shows
``release-4``'s final database.

IR trial
--------

``make l4-ir-trial`` runs ``scripts/ir_trial.tcl`` on the placed database,
one thread, with every instance at four thirds of its power in release 1.1's
sign-off run (``scripts/ir_watts.py`` on the ``ir/VDD.tcl`` of release-2's
``signoff/mie_boundary.toml`` run, given as ``IR_SOURCE``), 77.46 mW matched
by name and 21.47 mW spread over the standard cells by area, 98.93 mW in
all::

    ir-trial: VDD ir_trial: 77.46 mW listed, 21.47 mW spread over 55761 cells, drop 1.50%, limit 2.0%
    ir-trial: VSS ir_trial: 77.46 mW listed, 21.47 mW spread over 55761 cells, drop 1.51%, limit 2.0%

The target fails on a rail over its limit, as it did with ``IR_LIMIT=1.5``
(``ir-trial: FAIL, VSS drop 1.51% over 1.5%``).

Both rails are under the 2% limit, so routing went ahead on the block's grid.

Clock tree
----------

The tree stage (30 s) took the six macro clock pins off the port's net, hung
each macro on a clock buffer of its own, and only then put the entry buffer
in at the ``clk_core`` pin::

    cts: clock pins of 6 macros taken off the clock nets
    cts: u_acc_bank0.u_acc_ram.u_macro clocked from clknet_0_clk_core_regs, 77.3 um from its driver
    ...
    cts: u_ctr_cache.u_ctr_ram1.u_macro clocked from clknet_0_clk_core_regs, 86.2 um from its driver
    cts: the clock pins of all 6 macros are on clock buffers of their own
    boundary: clk_core entry buffer boundary_entry_clk_core8997 (BUFx12_ASAP7_75t_L) drives boundary_entry_clk_core8961, the pin net reached 123.7 um

The repair stage (936 s) balanced the gate subtrees in three rounds (75 delay
buffers, 64 gates moved up the tree) and delayed ``clk_cfg`` by three
buffers, with the entry buffer already in the ``clk_core`` tree::

    cts: clk_core arrives 90.9 ps after clk_cfg
    cts: 3 balance buffers on clk_cfg, offset 16.8 ps
    cts repaired: clk_core after clk_cfg at ss by -11.0 ps
    cts repaired: clk_core after clk_cfg at ff by -0.1 ps
    cts repaired: u_acc_bank0.u_acc_ram.u_macro/wclk at ss 37.6 ps from the mean
    cts repaired: u_ctr_cache.u_ctr_ram0.u_macro/clk at ss 30.9 ps from the mean
    worst slack max -0.45
    worst slack min 7.90

The macro clock pins come 20.5 to 37.8 ps after the ``clk_core`` mean at SS,
on the register tree as in the block. The stage ends with 65,446 instances.

============================ ============ ============
figure                       placement    clock tree
============================ ============ ============
setup at SS (ps)             +29.46       -0.45
hold at FF (ps)              -8.55        +7.90
cells (with taps)            59,951       65,446
============================ ============ ============

Global routing of this tree had no overflow (M2 55.1%, M3 48.6%, M4 36.2% of
the adjusted resources), and its repair left setup at -6.55 ps and hold at
+9.89 ps (149 s).

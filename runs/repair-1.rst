Repaired RTL, block layout (repair-1)
=====================================

The block (level ``mie``, three lanes) was laid out from an empty build folder
with the RTL in which the drop flags of COUNTER_6 and COUNTER_7 are cleared by
a cold reset alone, and with the flow's hold repairs freeing ``scan_en``
(commit 96e35ad for every stage input). ``make signoff JOBS=8`` ran in the
working checkout, at four threads a stage and 14 for detailed routing. It was
stopped in the report stage after the ECO stage, because the ECO stage's
database held 627 router markers and clock slews far over the limit. Neither
the boundary ECO nor sign-off ran.

Stage times from each stage's ``time.txt``::

    synth: 126.26 s
    floorplan: 57.61 s
    place: 405.03 s
    cts tree: 30.97 s
    cts repair: 893.15 s
    groute: 227.34 s
    route: 4638.67 s
    final: 88.21 s
    eco setup: 40.03 s

Detailed routing ended clean (``route: 0 router violations, 0 antenna
nets``, peak 24.8 GB). The final stage's timing, both corners loaded::

    u_ctr_cache.u_ctr_ram0.u_macro/wd_in[50] (fakeram_256x128) 1179.87 1168.22   11.65 (MET)
    min_delay/hold group clk_core
    u_finalize.response_tag[48]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  319.11  285.95  -33.17 (VIOLATED)
    u_finalize.response_tag[63]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  321.13  298.92  -22.21 (VIOLATED)

Global routing had estimated +9.31 ps of hold. The ECO stage kept the
routed database for setup (+11.65 ps at SS) and repaired hold at FF with
121 buffers to +5.11 ps. Its router then stopped improving::

    eco: 53983 cells locked for legalization, 140 new or resized
    eco: 280 nets to route again
    eco: 437 nets of the new cells' neighbors to route again
    eco: 627 router violations left, the router runs again
    eco: 627 router violations left, the router runs again
    eco: 627 router violations

The 627 markers (348 shorts, 208 end-of-line keep-outs, 29 spacings) lie
mostly between x = 80 and 140 um and y = 100 and 140 um. Passes 4 to 64 of
each of the three router calls left the count unchanged. On the ECO
database, 27 pins are also over the 320 ps slew limit at SS, all on
``net8594``, which a BUFx24 drives (331.6 ps at most).


Cause of the hold miss
----------------------

The path at FF, read from the ECO stage's setup database and extraction
(excerpt)::

    delaybuf_27_clk_core/Y (BUFx12_ASAP7_75t_L)        fanout 61, 165.01 fF, slew 96.07
    u_finalize.u_response_gate.u_icg/CLK                 slew 207.47, wire 65.57
    clkbuf_0_u_finalize.response_clk/Y (BUFx12_ASAP7_75t_L)  fanout 85, 64.30 fF
    u_finalize.response_tag[48]$_SDFF_PN0_/CLK            slew 188.72, wire 62.72
    -33.17   slack (VIOLATED)

The tree builder gave the response gate's 77 registers eight leaf buffers,
9 to 17 registers each, behind ``clkbuf_0_u_finalize.response_clk``. The
clock tree stage's port-register step (``balance_port_registers`` in
``flow/scripts/ports.tcl``) found them up to 52.3 ps late against the mean
at SS and moved each late register's clock pin up to the net ahead of its
leaf buffer, one register at a time. It moved 266 port registers in all, 77
of them onto ``clknet_0_u_finalize.response_clk``, which then had 86 pins on
one BUFx12. Estimated as M5 wire, as the stage estimates clock nets, that net
looked harmless. Routed, it is 43.3 um of M2, 56.1 um of M3 and 2.6 um of
M4, and its registers see 188.7 ps of slew at FF, against the clock slew
limit of 60 ps. The late capture clock is the hold miss. Release 1.1's
clock slew was 45.6 ps at most; how many registers its build moved was not
read. The four-lane
derivative's clock tree stage moved none (port registers within 18.3 ps of
the mean), so its run is not affected.

Whether the routing of the response gate's net also caused the congestion
behind the stuck markers, and the slew of ``net8594``, was not found.


What follows
------------

One change was tried on a copy of the tree stage's database, in a scratch
session of the clock tree stage: where the late registers of a leaf would
put more than 16 clock pins on the net ahead of it, the leaf buffer moved up
to the net ahead of the root buffer instead. Six of the response gate's
eight leaf buffers moved onto the clock gate's output, and the port
registers came out at most 61.7 ps from the mean at SS, worse than the 52.3
ps before the step, because the ``ICGx1`` then drives the leaf buffers. It
was not kept, and the session was stopped before its repair.

The gate step of the same stage ended with its worst gate 48.3 ps from the
mean and no move left to make (``cts: gate round 5, worst gate 48.3 ps from
the mean, 0 gates to change``). Which gate that is, and why it was not
moved, was not read. The next attempt belongs in the tree, ahead of the
response gate, whose driver ``delaybuf_27_clk_core`` carries 61 loads and
165 fF, so that the port-register step need not move registers at all. The
block is then laid out again from the clock tree stage.


Other figures of the run
------------------------

The clock tree stage's hold repair, with ``scan_en`` free, found 2,409
endpoints under its 10 ps margin and added 2,991 hold buffers; global
routing added 234 more. The same stage of the four-lane derivative's run
``l4-repair-1`` added 324; why the block needs nine times as many was not
found. A separate timing session on the tree stage's
database (placement parasitics, both corners) counted the endpoints under
10 ps with ``scan_en`` held at 0 and free: the only difference was 51 SE and
TE pins, the worst at -29.2 ps, which the earlier flow never repaired.

The first CI rehearsal of the repaired RTL failed in the floorplan checks of
both levels, whose frozen item compares the starting utilization with a
constant: 46.03% against 46.09% and 45.79% against 45.88%. The synthesis of
the repaired RTL moved the cell area by about 0.06% of the core, and the
constants follow it (commit 770188d). The rehearsal of that commit passed,
in 39 min 28 s under ``nice -n 19`` beside two layout runs.

Routing on the 0.50-density placement (route-6)
===============================================

``make route`` at 14 threads on the place-6 database (placement target
density 0.50, commit 761979c), clock tree and repair as in place-6, 58,451
instances. Global routing and its repair are place-6's (``route/grt.odb``):
no overflow, +0.17 ps of setup and +9.83 ps of hold on the global routes.

Detailed routing
----------------

Pin access took 3 min 56 s. The passes::

    pass              elapsed    CPU        violations after it
    first (0)         00:26:17   05:40:54   13,080
    1                 00:42:42   08:59:20    1,805
    2                 00:28:25   05:25:22    1,081
    3                 00:18:45   02:49:15       64
    4                 00:25:09   00:35:32        9
    5                 00:05:44   00:08:43        6
    6                 00:04:53   00:06:08        6
    7                 00:27:22   05:29:17        0
    whole router      02:59:23   29:14:37        0

The first pass left 6% fewer violations than route-4's (13,890) and took
5 h 41 min of CPU against 7 h 07 min. Its violations lay on M2 to M4 as
before::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    250      0    382      0
    EOL                  0    333      0     73      0    128      0     31
    Metal Spacing       40    253      0    832      0    526      0    382
    Recheck              5   2283      0   1387      0    492      0    140
    Short                0    648     31    287     25    359     27    288
    eolKeepOut           0   2409      0    366      0    709      0    147

Pass 1 brought them down to 1,805, where route-4's pass 1 had still had 7,369
open at 60% of its work. The 0.50 density is what changed between the two,
besides the thread count, which does not change the counts (the first pass's
counts at 30%, 60% and 80% equal place-6's at 8 threads).

Passes 4 to 6 worked on tiles around the last violations, and from pass 4
on, most of each pass's time went to one or two tiles at one thread. Pass 7
cleared the last six (spacing on M3 and M4). The stage took 10,994 s in all,
with 20.5 GB of memory at the end and 25.4 GB at its peak.

- Wire length 436,701 um: M2 78,347, M3 143,277, M4 106,397, M5 64,847, M6
  30,653, M7 13,177, none on M1, M8 or M9.
- 556,045 vias.
- Antennas: none found (the kit's technology LEF has no antenna rules).
- The router's report after the last pass is empty, and the stage reported
  ``route: 0 router violations, 0 antenna nets``, 145,446 instances with
  fill, decap and taps.

Final stage
-----------

``make final`` (177 s) wrote the database, DEF and GDS, then extracted the
layout (55,127 nets) and timed it at both corners on one set of parasitics:

- Setup at SS: +1.91 ps, at ``u_ctr_cache.u_ctr_ram1.u_macro/wd_in[19]``.
- Hold at FF: -7.62 ps at ``u_finalize.pad_pending`` D, the only endpoint
  below zero; the next is +2.31 ps.
- Mean register clock arrival: 325.5 ps (``clk_core``) and 329.1 ps
  (``clk_cfg``) at SS, 198.2 and 194.9 ps at FF.
- No slew, capacitance or fanout limit broken.
- 54,616 standard cells, 8,664.4 um2, without fill, decap and taps.

The hold miss goes to the ECO stage.

ECO stage
---------

``make eco`` on ``route/final.odb``. Hold repair on the route stage's
extraction added 26 delay cells and reached +10.02 ps at FF, with setup met;
legalization moved cells by 202 um in all (7.5 um at most), and 734 nets lost
their wires to be routed again.

The first attempt extracted the layout again in the same session before the
repair. Its detailed routing then counted 673,421 violations at 30% of the
first pass, against none at 10% and 20%, and was stopped. The stage now reads
``route/final.spef`` instead (commit bb8ca62). The second attempt reached 40%
of its first pass in 19 minutes with 898 violations open, sharing the machine
with the sign-off run, and had not ended when this record was written.

Sign-off
--------

``signoff run signoff/mie.toml -D layout=route/final -j 6`` on the route
stage's database and GDS, with the configuration of commit 3c1bd5c (below,
``full_route``).

Verdict FAIL: 24 checks passed, 5 failed (ir, slack, clocks, electrical,
record) and 5 had nothing to judge (frozen, antenna, rebuilt, levels,
faults). The pending list of the time did not name these failures; it does
now. Excerpt::

    PASS  lvs          7 of 7 items passed, 447 s
    PASS  equiv        6 of 6 items passed, 477 s
    FAIL  electrical   12 of 13 items passed, 499 s
            fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_out[2], scan_out[5], scan_out[6] and 1 more
    FAIL  slack        30 of 36 items passed, 504 s
            fail hold/func/SS: -0.008881 ns (at least 0), cph_pad_valid to u_finalize.pad_pending$_SDFF_PN0_/D; 1 of 18248 endpoints miss, by 0.008881 ns in all
            fail hold/func/TT: -0.012437 ns (at least 0), cph_pad_valid to u_finalize.pad_pending$_SDFF_PN0_/D; 1 of 18248 endpoints miss, by 0.01244 ns in all
            fail hold/func/FF: -0.01196 ns (at least 0), cph_pad_valid to u_finalize.pad_pending$_SDFF_PN0_/D; 1 of 18248 endpoints miss, by 0.01196 ns in all
            (the same three in mode shift)
    PASS  power        4 of 4 items passed, 971 s
    PASS  routing      6 of 6 items passed, 1504 s
    FAIL  ir           0 of 2 items passed, 1594 s
            fail drop/VDD: 3.6499 % (at most 2), 25.5 mV at u_acc_bank1.u_acc_ram.u_macro (103.702, 47.184)
            fail drop/VSS: 3.5789 % (at most 2), 25.1 mV at u_acc_bank1.u_acc_ram.u_macro (103.702, 46.8)
    PASS  gatesim      20 of 20 items passed, 2106 s
    PASS  drc          3 of 3 items passed, 2713 s
    PASS  mutants      2 of 2 items passed, 2766 s
    FAIL  clocks       15 of 16 items passed, 2996 s
            fail port_skew/func/SS/clk_core: 0.06067 ns (at most 0.04445), u_frontend.request_op[0]$_DFF_P_/CLK at 0.2648, mean 0.3255; 25 of 1274 port registers over
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mie: run once with --record, and commit it

Figures of the run: 54,616 placed cells, 8,664.4 um2 of cells, utilization
51.88%, wire length 436,700 um, 556,045 vias, no router violation, setup
+1.909 ps, hold -12.437 ps, power 73.76 mW (49.10 mW of it in the SRAM
views), clock skew 119.6 ps, clock slew 45.7 ps, port-register skew 60.7 ps.

The failures, each with its own row in the pending list:

- Hold: the one endpoint behind ``cph_pad_valid``, which the ECO stage repairs.
- Port buffers: the scan ports are stitched to the chains after the port
  buffers are placed, and six of them meet logic with no buffer between.
- Port skew: 25 of 1,274 port registers of ``clk_core`` lie more than
  44.5 ps from the mean arrival at SS; the worst is 60.7 ps early.
- IR drop: 3.65% on VDD and 3.58% on VSS against 2%, worst at the pins of
  ``u_acc_bank1``'s SRAM, whose M4 supply bars join the grid only through the
  core's M5 straps above them.
- Record: no run was recorded yet.

The project's own checks on ``route/final.odb``: slices 768 of 768 within
2 um, SLVT 0.11% of cells, the four-state reset run passes, and the scan shift
passes on all 8 chains (2,462 shift cycles).

Hand-off views
--------------

``make views`` builds from the ECO database, which did not exist yet, so
``flow/scripts/views.tcl`` was run by hand on the route stage's database: the
same script, with the Makefile's settings, ``MIE_BUILD`` pointing at a folder
whose ``eco/eco.odb`` is ``route/final.odb``. Each session ended with status 0:

- ``layout`` (about 2 minutes): ``mie.lef`` (186.3 x 133.38 um), ``mie.v``
  without physical cells, ``mie.spef`` (55,127 nets), and both mode SDCs.
- ``ss`` and ``ff`` (under 2 minutes each, one corner loaded in each):
  ``mie_ss.lib`` and ``mie_ff.lib``, cell ``mie`` with 1,205 pins, written
  from a copy of the SDC without ``set_driving_cell``. Their sessions report
  setup +1.81 ps and hold +0.42 ps (SS), and setup +195.1 ps and hold
  -30.36 ps (FF), with the ports undriven; sign-off's hold figure with the
  SDC's drivers is -12.4 ps.

Not checked: the views against a top-level use.

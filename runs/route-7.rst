Routing of the flow with the SRAM supply grid (route-7)
=======================================================

The whole flow from synthesis at commit 3798058 (flow, constraints and RTL
unchanged since), rebuilt on a new machine: ``make route ROUTE_THREADS=14``
ran synthesis, floorplan with the grid of ``grid-1`` (M7 straps over the
macros, M8 and M9 every 7.2 um), placement, the clock tree with its repair
(16 scan port buffers, 10 skew buffers before the early port registers) and
global routing, which gave the same figures as the grid-1 record: no
overflow, setup -2.53 ps (TNS -5.77 ps), hold +10.01 ps.

Detailed routing
----------------

Pin access took 1 min 35 s. The passes::

    pass              elapsed    CPU        violations after it
    first (0)         00:17:23   03:40:33   13,759
    1                 00:27:43   05:48:02    1,795
    2                 00:18:04   03:22:44    1,167
    3                 00:11:23   01:49:22       73
    4                 00:13:56   00:20:58       14
    5                 00:07:42   00:10:18       14
    6                 00:19:07   04:03:03        0
    whole router      01:55:24   19:15:06        0

The first pass's violations lay on M2 to M5 as in route-6::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    286      0    420      0     21      0     11      0
    EOL                  0    326      0     69      0    112      0     35      0      7      0      1
    Metal Spacing       35    279      0    748      0    591      0    379      0     32      0      6
    Recheck             11   2478      0   1558      0    554      0    160      0     37      0      5
    Short                0    668     23    258     17    405     39    317     11     74      7      3
    eolKeepOut           0   2463      0    318      0    752      0    207      0     33      0      3

Passes 4 and 5 left 14 (spacing on M2 to M5, two cut spacings on V4, one
short on M4), which pass 6 cleared. The stage took 7,102.5 s in all, with a
memory peak of 25.97 GB.

- Wire length 436,658 um: M2 78,587, M3 144,251, M4 107,129, M5 64,211, M6
  29,768, M7 12,709, none on M1, M8 or M9.
- 557,584 vias.
- Antennas: none found (the kit's technology LEF has no antenna rules).
- The stage reported ``route: 0 router violations, 0 antenna nets``,
  145,411 instances with fill, decap and taps.

Final stage
-----------

``make final`` (127.6 s) wrote the database, DEF and GDS, then extracted the
layout (55,127 nets) and timed it at both corners on one set of parasitics:

- Setup at SS: +7.99 ps, at ``u_finalize.g_entry[27].stored_value[54]`` D
  (the five endpoints that global routing had at -2.53 ps met after
  extraction); ``clk_cfg`` +24.32 ps.
- Hold at FF: +4.06 ps, at ``u_acc_bank1``'s SRAM ``waddr_in[6]``; the
  scan input ``u_finalize.g_entry[24].slot[0]`` SI at +4.58 ps.
- Mean register clock arrival: 324.8 ps (``clk_core``) and 328.6 ps
  (``clk_cfg``) at SS, 197.8 and 194.1 ps at FF.
- No slew, capacitance or fanout limit broken (slew slack 30.2 ps at least).
- 54,616 standard cells, 8,664.5 um2, without fill, decap and taps; 61 of
  them SLVT (0.11%).

``make eco`` then kept the database as it was (setup and hold slack both at
or above zero, the stage's rule of that commit) in 89 s.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` (commit 3798058 for the flow): the
ECO stage kept the database, ``make views`` built every view from it, the
floorplan, slice, Vt, four-state and scan-shift checks passed, and
``signoff run signoff/mie.toml -j 8 --record`` took 1,348 s on
``eco/eco`` (the route stage's database).

Verdict FAIL: 24 checks passed; ir, clocks and electrical failed only on
rows of the pending list that no longer had a failure under them (the IR
drop, port skew and port buffer rows of route-6, since removed); slack was
open on its pending row; frozen, antenna, rebuilt, levels, faults and record
had nothing to judge. Excerpt::

    PASS  lvs          7 of 7 items passed, 183 s
    FAIL  electrical   13 of 14 items passed, 209 s
            fail pending/port_buffers: nothing fails under the pending row mie:electrical:port_buffers: remove the row
    OPEN  slack        34 of 36 items passed, 211 s
            fail hold/func/FF: -0.000406 ns (at least 0), scan_in[2] to u_finalize.g_entry[24].slot[0]$_DFF_P_/SI; 1 of 18248 endpoints miss, by 0.000406 ns in all
            fail hold/shift/FF: -0.000406 ns (at least 0), scan_in[2] to u_finalize.g_entry[24].slot[0]$_DFF_P_/SI; 1 of 18248 endpoints miss, by 0.000406 ns in all
    PASS  routing      6 of 6 items passed, 592 s
    PASS  power        4 of 4 items passed, 815 s
    PASS  gatesim      20 of 20 items passed, 1009 s
    FAIL  ir           2 of 3 items passed, 1030 s
            fail pending/drop/*: nothing fails under the pending row mie:ir:drop/*: remove the row
    PASS  drc          3 of 3 items passed, 1030 s
    FAIL  clocks       16 of 17 items passed, 1347 s
            fail pending/port_skew/*: nothing fails under the pending row mie:clocks:port_skew/*: remove the row
    SIGNOFF FAIL mie (not signed off): 24 passed; failed: ir, clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run (its report):

- Setup +7.99 ps (SS); hold -0.41 ps at FF, one endpoint of 18,248 in each
  mode, at +0.23 ps at SS and +0.26 ps at TT.
- Static IR drop 1.38% on VDD (9.66 mV) and 1.49% on VSS (10.4 mV), worst
  at ``u_acc_bank1``'s SRAM, against 2% (route-6: 3.65% and 3.58%); the
  grid trial of ``grid-1`` had predicted 1.38% and 1.49%.
- Port-register skew of ``clk_core`` 35.2 ps at SS against 44.45 ps (route-6:
  60.7 ps), 23.8 ps at TT and 19.7 ps at FF; ``clk_cfg`` 12.4 ps against
  88.9 ps. Clock skew 109.0 ps, clock slew 52.3 ps at most (limit 60 ps).
- Every port meets a buffer (route-6: six scan ports did not).
- Power 73.77 mW at TT on the workload, 49.10 mW of it in the SRAM views.
- 54,616 placed cells, 8,664.5 um2, utilization 51.88%, 436,658 um of wire,
  557,584 vias, no router violation, open or short.
- DRC passes on the 54 windows the deck ran on (0 judged violations).

Hold in sign-off and in the flow
--------------------------------

The one miss starts at an input port, whose delay the SDC counts from the
clock arrival at a reference register
(``u_gf_array.lanes[0].u_mul.full_q[10]``, 182.9 ps at FF in sign-off's
path). Sign-off put the data at ``u_finalize.g_entry[24].slot[0]`` SI
5.0 ps earlier than the flow did (221.7 against 226.7 ps), with the same
required time (222.1 ps); which part of the launch side differs between the
two was not traced.
Other input paths sit 2 to 4 ps above zero at FF in sign-off
(``l2_req_op[0]`` to ``u_frontend.request_valid`` +2.08 ps,
``l2_req_data[35]`` +2.46 ps, ``cph_pad_data[5]`` +2.71 ps), while paths
between registers keep most of the flow's slack. The flow's worst hold,
+4.06 ps at ``u_acc_bank1``'s SRAM ``waddr_in[6]``, is not among sign-off's
misses.

The ECO stage now repairs hold to a 7 ps margin whenever the flow's hold is
under it: 30 endpoints were under 7 ps in the flow (149 under 10 ps). Its
run on this database is recorded in ``runs/eco-2.rst`` once it ends.

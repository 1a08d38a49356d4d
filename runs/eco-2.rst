ECO stage on the routed database of route-7 (eco-2)
===================================================

``make eco`` (commit 570ba5b) on ``route/final.odb`` of route-7, reading the
route stage's SPEF at SS and FF. The full sign-off run on route-7's database
failed one endpoint by 0.41 ps of hold at FF (``scan_in[2]`` to
``u_finalize.g_entry[24].slot[0]`` SI), where the flow had +4.58 ps; the
stage now repairs hold to a margin of 7 ps whenever the flow's hold slack is
under it.

Edits
-----

- Port buffers: none needed (every port met a buffer).
- Port registers: none moved; ``clk_core``'s worst was 35.2 ps from the mean
  at SS, inside the stage's bound of 35.6 ps.
- Hold repair with a 7 ps margin: 30 endpoints below it, 29 delay cells,
  worst hold from +4.06 ps to +7.07 ps, setup unchanged at +7.99 ps.
- Legalization with the 53,848 unchanged cells locked: 29 new cells, 33.6 um
  of displacement in all, 5.1 um at most.
- Routing taken up: 58 nets whose pins changed or moved and 74 nets of the
  new cells' neighbors; the clock trees' non-default rule taken off 404
  nets.

Routing
-------

One call of the router, with no DRT-1231 stop: pin access 1 min 49 s, then
270 violations after the first pass (5 min 50 s; shorts and spacing on M2
to M4), 16 after the second (5 min 36 s), none after the third (13 s); 11 min
40 s for the router in all, 25.2 GB of memory at its peak. No antenna
violation. The stage took 1,088 s.

Timing on the stage's own extraction (55,156 nets): setup +8.07 ps at SS
(``u_finalize.g_entry[27].stored_value[54]``), hold +7.01 ps at FF
(``l2_req_op[0]`` to ``u_frontend.request_valid``), design area 12,715 um2.

Hand-off views
--------------

``make views`` on ``eco/eco.odb``: ``mie.lef`` (186.3 x 133.38 um),
``mie.v``, ``mie.spef``, both mode SDCs, and ``mie_ss.lib`` and
``mie_ff.lib`` (cell ``mie``, 1,205 pins), each Liberty file written in a
session with one corner loaded, from a copy of the SDC without
``set_driving_cell``. Those sessions report setup +8.17 ps and hold
+15.52 ps (SS), and setup +201.52 ps and hold -19.32 ps (FF), with the ports
undriven; sign-off's figures, with the SDC's drivers, are below. Not
checked: the views against a top-level use.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` (commit abb53a9, whose pending list
still held the hold row of route-7): the floorplan, slice (768 of 768), Vt
(SLVT 0.11%), four-state and scan-shift checks passed, and ``signoff run
signoff/mie.toml -j 8 --record`` took 1,523 s on ``eco/eco``. Every check
passed but slack, which failed only on that row: nothing failed under it.
Excerpt::

    PASS  electrical   13 of 13 items passed, 209 s
    FAIL  slack        36 of 37 items passed, 213 s
            fail pending/hold/*: nothing fails under the pending row mie:slack:hold/*: remove the row
    PASS  lvs          7 of 7 items passed, 257 s
    PASS  routing      6 of 6 items passed, 808 s
    PASS  power        4 of 4 items passed, 970 s
    PASS  gatesim      20 of 20 items passed, 1092 s
    PASS  drc          3 of 3 items passed, 1135 s
    PASS  ir           2 of 2 items passed, 1168 s
    PASS  clocks       16 of 16 items passed, 1521 s
    SIGNOFF FAIL mie (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slacks of that run, in both modes alike for hold::

    mode   corner  setup       hold        hold endpoint (from)
    func   SS      +8.07 ps    +16.29 ps   u_finalize.g_entry[29].slot[6] SI
    func   TT      +146.48 ps  +9.28 ps    u_frontend.request_valid D (l2_req_op[0])
    func   FF      +194.36 ps  +2.11 ps    u_frontend.request_valid D (l2_req_op[0])
    shift  SS      +1,905 ps   +16.29 ps
    shift  TT      +2,061 ps   +9.28 ps
    shift  FF      +2,144 ps   +2.11 ps

The endpoint that missed on route-7 is no longer among the worst. The
closest hold paths are inputs from the L2 request port at FF: +2.11 ps at
``u_frontend.request_valid`` and +2.49 ps at ``request_data[35]``.

With the hold row removed from the pending list (commit c72ab00), ``make
signoff`` ran the own checks again (all passed) and ``signoff run
signoff/mie.toml -j 8`` in 1,847 s on the same database::

    PASS  lvs          7 of 7 items passed, 223 s
    PASS  electrical   13 of 13 items passed, 476 s
    PASS  slack        36 of 36 items passed, 478 s
    PASS  routing      6 of 6 items passed, 775 s
    PASS  gatesim      20 of 20 items passed, 813 s
    PASS  ir           2 of 2 items passed, 836 s
    PASS  drc          3 of 3 items passed, 991 s
    PASS  clocks       16 of 16 items passed, 1846 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of that run (its report): setup +8.07 ps, hold +2.11 ps; 54,645
placed cells, 8,667.5 um2, utilization 51.89%; 436,715 um of wire, 557,752
vias, no router violation, open or short; static IR drop 1.38% on VDD
(9.66 mV) and 1.49% on VSS (10.4 mV), at ``u_acc_bank1``'s SRAM; power
73.77 mW at TT on the workload, 49.10 mW of it in the SRAM views; clock skew
108.9 ps, clock slew 52.3 ps, port-register skew 35.3 ps at SS against
44.45 ps; DRC with no judged violation on the deck's 54 windows. The
recorded figures in ``runs/signoff.csv`` matched (record, 18 of 18).

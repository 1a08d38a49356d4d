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

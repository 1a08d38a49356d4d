ECO stage on the routed database of route-6 (eco-1)
===================================================

``make eco`` on ``route/final.odb`` of route-6, reading the route stage's
SPEF at SS and FF. The stage repairs what the full sign-off run on that
database failed, other than the supply drop: the hold miss at
``cph_pad_valid``, the six scan ports without a buffer and the port
registers' clock arrivals.

Edits (every try)
-----------------

- Port buffers: BUFx2 on every switching port whose net meets a cell other
  than a buffer or delay cell: ``scan_in[0]``, ``scan_in[1]``,
  ``scan_out[2]``, ``scan_out[5]``, ``scan_out[6]`` and ``scan_out[7]``.
- Port registers (1,428 found from the paths to and from the data ports):
  those more than 4% of the period (35.6 ps) early at SS move behind a BUFx4
  on their leaf net, and a late one moves to the net ahead of its leaf
  buffer. Ten buffers: eight on the leaves behind the response clock gate
  (77 registers), one for ``u_frontend.request_op[0]`` and one for
  ``u_gf_array.lanes[2].u_mul.slices_q[35]``; ``u_ctr_cache.u_lookup_queue
  .g_entry[18].entry_q[16]`` (52.6 ps late) moved up to its gate's root net.
  On the route stage's parasitics, with the new nets unextracted, the worst
  port register went from -60.7 ps to -34.5 ps from the mean at SS.
- Hold repair with a 10 ps margin: 146 endpoints below it, most of them scan
  inputs behind the delayed response registers; 149 delay cells, worst hold
  +10.02 ps, setup unchanged at +1.91 ps.
- Legalization with the 53,848 unchanged cells locked: 165 new cells moved,
  at most 8.0 um.

Tries
-----

1. (previous flow, unlocked legalization, 26 delay cells, 734 nets) stopped
   at 70% of the first pass with DRT-1231 on
   ``u_finalize.g_entry[1].stored_value[48]$_DFF_P_/SE``.
2. Stopped before routing: the router's arguments were not substituted.
3. Locked legalization, 328 nets rerouted. DRT-1231 on the same pin at 60%
   of the first pass; the net of that pin lost its wires and routing began
   again. First pass 3,109 violations (27 min 45 s at 14 threads), second
   2,401; 748 M1 and 1,214 M2 spacing violations stayed. Stopped.
4. One site of padding around each new cell, and the nets of the cells up
   to four sites beside a new cell in its row rerouted too (430 more nets).
   The same DRT-1231 and restart; first pass 5,453 violations, second
   3,170, with 730 M1 and 1,201 M2 spacing violations left. The router's
   report of the second pass put every one of these between a clock net
   (395 clock nets, with the tree's double-spacing rule) and a supply rail,
   at clock pins. Stopped.
5. The tree's non-default rule taken off the 404 nets that had it, for the
   ECO's routing only, at 12 threads.

   The first pass took 8 min 28 s (28 min before) and left 3,303
   violations, with 3 M1 and 63 M2 spacing violations. DRT-1231 stopped
   routing twice: on the same pin in the first pass, and on
   ``u_finalize.g_entry[16].rekey_bit$_DFF_P_/D`` in the third pass of the
   second start. The third start went 3,360, 1,186, 1,135 and 1,102, and
   then stayed at 1,102 through pass 64, each of the last passes taking
   seconds. The stage took 3,519 s in all and wrote ``eco/eco.odb`` and its
   GDS with those 1,102 router violations (``eco/drc.rpt``): 206 M2, 128 M3,
   138 M4 and 28 M5 shorts, 416 end-of-line keep-out and 64 spacing
   violations, spread over the die.

Timing of try 5 on its own extraction, at SS: setup -155.94 ps (TNS
-19,231.5 ps), hold +7.05 ps. The worst path runs from
``u_gf_array.key_words[4].word_q[6]``, the end of scan chain 7, through the
new buffer of ``scan_out[7]`` at the port (228 ps) back to a multiplier
slice: ``insert_buffer -net`` had put every load of the chain end's net
behind the port buffer, functional logic included. An output port's buffer
now drives the port alone (``-load_pins`` on the port); inputs keep
``-net``. The clock tree repair stage, which now buffers the scan ports
too, had the same fault.

Result
------

The ECO database is not fit for sign-off: 1,102 router violations and a
setup miss of 155.9 ps. No sign-off run was made on it. ``make views``
built every view from it (LEF, netlist, SPEF, both mode SDCs, the SS and FF
Liberty views, one corner a session); the SS session reports setup
-176.37 ps and hold +18.47 ps, the FF session setup +142.48 ps and hold
-19.55 ps with its ports undriven. Those views carry the ECO's faults and
are not for hand-off.

What is known for the next try:

- The tree's non-default rule has to be off for the ECO's routing, or the
  existing clock wires stop the router.
- DRT-1231 comes on pins the repair did not touch, and a restart with the
  named net unrouted gets past it; the stage now allows seven starts.
- The router stopped improving at 1,102 violations in the third pass of its
  third start.

A new router call
-----------------

In a scratch session, the database of try 5 (``eco/eco.odb``) was read
again, its fillers taken out, and ``detailed_route`` called once more at 12
threads (pin access anew, then passes up to 20). Its first pass ended with
no violation, 9 min 25 s in all, peak 21.8 GB. Its timing was not read,
since the database still had the port buffer fault. The stage now calls the
router again, at most twice, while violations remain.

Try 6, the stage as committed (port buffer fix, second router call), was run
by hand on ``route/final.odb`` of route-6 at 12 threads, beside other runs.
Its edits were those of try 5 (165 new cells, 758 nets rerouted, the rule
off 404 nets). Its first router call met DRT-1231 on the same two pins as
try 5, in the first and third passes, and reached 3,101 and then 1,089
violations before the second stop. It was stopped in the third start, for
want of time in the session, so the second router call and the timing of
the repaired layout were not seen.

grid-1: power grid trials for the SRAM supply
=============================================

Why
---

The full sign-off run on the route stage's database (``route-6``) measured
a static drop of 3.65% on VDD (25.5 mV) and 3.58% on VSS against the limit of
2%, worst at the pins of ``u_acc_bank1``'s SRAM. The four accumulator SRAMs
(fakeregfile_128x64) draw about 8.7 mW each on the workload (12.4 mA at 0.7 V) through their M4
supply bars; the rest of the core drops about 4 mV on average.

How
---

``scripts/ir_trial.tcl`` (OpenROAD's ``analyze_power_grid``), one thread,
on the placement database of ``place-6``:

- the grid is ripped up and built again from a trial ``pdn.tcl``;
- each instance gets its power from the full sign-off run of ``route-6``
  (``scripts/ir_watts.py`` reads them from that run's ``ir/VDD.tcl``); the
  5.0 mW of clock-tree and repair cells that the placed database lacks are
  spread over its standard cells by area, so the total stays 73.76 mW;
- the net is fed over all of its M9 straps, as sign-off feeds it, with the
  layer and cut resistances of the kit's extraction rules.

The trials up to ``M`` ran with an earlier copy of the same script in a
scratch folder (same resistances, sources and power spreading); the three
rows marked * ran with ``scripts/ir_trial.tcl`` as committed. With the grid
of ``route-6`` the trial gives 3.62% on VDD and 3.55% on VSS, against
sign-off's 3.65% and 3.58% on the routed layout.

Where the drop is
-----------------

On the routed database of ``route-6``, with one group of layers at a
resistance of 0.1 milliohm at a time, the worst VDD drop became:

==========================  ======
layers made ideal           drop
==========================  ======
none                        3.65%
M4 (the SRAMs' bars)        3.63%
V4                          3.16%
M5, V5                      1.95%
M6, V6, M7, V7              0.97%
M8, V8, M9                  3.20%
==========================  ======

So most of the drop lies between the M7 straps, one pair in 21.6 um, and the
M5 straps over the SRAMs: an accumulator SRAM (fakeregfile_128x64) is only
8.4 um wide and 33.6 um tall, and its 12.4 mA reach it over M6 from the
nearest M7 pair, which may lie up to 10.8 um to its side.

Trials (VDD unless named)
-------------------------

=====  ===================================================================  ======
name   grid (changes from route-6's)                                        drop
=====  ===================================================================  ======
base   none                                                                 3.62%
B      macro grid: M5 pair every 1.08 um                                    3.07%
A      macro grid: M5 every 1.08, M6 every 2.7, M7 every 5.4 um             2.68%
F      core M8 and M9 every 10.8 um                                         2.85%
G      B and F                                                              2.21%
J      macro grid: M6 every 2.7, M7 every 5.4; core M8, M9 every 10.8       1.01%
K      J and a macro M5 pair every 2.7 um                                   0.74%
C      A and F                                                              0.54%
E      C and core M7 every 10.8 um                                          0.54%
D      A and core M8, M9 (2.0 um wide) every 7.2 um                         0.41%
L      macro grid: M6 every 2.7, M7 every 10.8; core M8, M9 every 7.2       1.06%
N      macro grid: M6 every 2.7, M7 every 5.4; core M8, M9 every 7.2        0.79%
I      macro grid: M5 every 1.08, M6 every 2.7 and no M7                    grid cut off (PSM-0069)
M      macro grid: M7 pair every 5.4 um; core M8, M9 (1.6 um) every 7.2     1.38%
M *    the same, as committed in ``flow/scripts/pdn.tcl``                   1.38%
M *    VSS                                                                  1.49%
base * VSS                                                                  3.55%
=====  ===================================================================  ======

Choice
------

``M``: the macro grid gets M7 straps of its own (0.544 um, a VDD and VSS pair
every 5.4 um), joined to the core's M6 straps below (cut pitch 0.078 um) and
to M8 above, and the core's M8 and M9 straps (1.6 um) stand every 7.2 um
instead of every 21.6 um. M8 and M9 carry no signal, so the denser mesh there
costs no routing. Over the SRAMs, M5 and M6 stay as they were: M6 is the
only layer that crosses a macro from east to west, and denser M5 or M6
straps there (A, J, K, N) would take tracks that the router needs. The
trials with a macro M6 grid gave lower drop (0.79% for N), which remains an
option if sign-off on the routed layout reads more than 2%.

Not known yet: the drop that sign-off reads on a layout routed with this
grid, and how the M7 straps over the SRAMs change routing there.

The flow with this grid
-----------------------

``make groute`` with the grid, the scan port buffers and the port-register
delays in the clock tree repair stage (commit 3798058, 4 threads):

- clock tree repair: setup +1.54 ps, hold +9.24 ps on estimated parasitics;
  16 scan port buffers, 10 buffers for early port registers (the worst port
  register 30.2 ps from the mean at SS on the estimated tree, from 56.9 ps);
- global routing: no overflow (M2 55%, M7 4.7% of their resources), setup
  -2.53 ps at five endpoints in ``u_finalize`` (TNS -5.77 ps), hold
  +10.01 ps.

A first pass of the same flow, before output port buffers drove their port
alone, reached -0.76 ps at global routing after -2.36 ps at the tree. Detailed
routing of this flow has not been run.

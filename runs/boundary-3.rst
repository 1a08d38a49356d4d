Boundary ECO with the moved input buffers sized (boundary-3)
============================================================

``make boundary boundary-report check-pins views check-views`` on the ECO
stage's database of rebuild-2, which equals eco-4's
(``runs/rebuild-2.rst``), with the stages of commit 374100b: the boundary
pass of boundary-2 and one change, a moved input buffer smaller than the SDC's input driver
(``BUFx4_ASAP7_75t_L``) takes that size, since at the pin it drives the wire
that the top's driver drove before. Then, in the same build:

- ``signoff run signoff/mie_boundary.toml -j 8 --record``: SIGNOFF PASS, 29
  checks passed, 1,383 s;
- ``signoff run signoff/mie.toml -j 4 --record`` on the ECO stage's
  database of the same build: SIGNOFF PASS, 28 passed, 1,823 s, with every
  recorded figure equal to release 1.0's (``runs/signoff.csv`` unchanged
  in its ``mie`` rows);
- ``make signoff SIGNOFF="echo SKIPPED signoff"``, which ran the recipe's
  project checks and printed its two sign-off commands in place of running
  them: the floorplan, slice, Vt and scan-shift checks on both databases,
  the pin net check, the views check and the four-state check all passed
  (486 s, no stage rebuilt).

In both sign-off runs the lock had nothing to compare, since the clone had
no locked files beside it, and antenna, rebuilt and levels had nothing to
judge, as in release 1.0. Record had nothing to compare, as these runs
wrote it. The ECO stage's configuration also found frozen with nothing to
judge, as it has no ``[frozen]`` table.

From the tool's lines::

    boundary: clk_core entry buffer boundary_entry_clk_core12919 (BUFx12_ASAP7_75t_L) drives boundary_entry_clk_core12876, the pin net reached 123.4 um
    boundary: cph_ctr_ready input1, 91.2 um from its pin, moves to it, resized from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L
    boundary: l2_req_op[0] input395, 74.9 um from its pin, moves to it, resized from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L
    boundary: l2_req_valid input470, 76.0 um from its pin, moves to it, resized from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L
    boundary: s_axi_araddr[9] input613, 38.7 um from its pin, moves to it, resized from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L
    boundary: 57 port cells moved to their pins (4 resized), 0 buffers added, bound 20 um
    boundary: after legalization the farthest reach is 19.8 um, at cph_ctr_block[51]
    eco: 116 nets to route again
    eco: 72 nets of the new cells' neighbors to route again
    boundary: 18 clock nets to route again: clknet_leaf_23_u_frontend.request_clk, ...
    eco: 0 router violations
    eco: setup pass, worst slack 14.11 ps, margin 3 ps
    eco: the routed database is kept as it is
    eco: hold pass, worst slack 4.83 ps, margin 5 ps
    worst slack min 5.64
    eco: 0 router violations
    report: ss setup 14.11 ps, hold 19.44 ps
    report: ff setup 184.59 ps, hold 5.64 ps
    check_pins: PASS, every switching port reaches its cells within 20 um
    check_views: clk_core term 0.05 ps: the top reaches the block's pin at 2.19 ps and the model's reference register 368.50 ps after it, the flat block at 370.64 ps (late)
    check_views: 1201 ports, 1081 compared, tolerance 5.0 ps, 0 failures
    check_views: clk_core term 0.31 ps: the top reaches the block's pin at 1.13 ps and the model's reference register 200.31 ps after it, the flat block at 201.13 ps (early)
    check_views: 1201 ports, 1081 compared, tolerance 5.0 ps, 0 failures
    PASS  frozen       5 of 5 items passed, 180 s
    SIGNOFF PASS mie_boundary: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The stage's three sessions took 694, 33 and 717 s, and the chain with the
report, the views and the views check 1,738 s. The 18 clock nets that the
boundary pass routed again are the trunk and the leaf and delay nets of
cells beside the moved ones; with the clock layers at M6 and M7 the trunk
has 24 wire pieces and 29 vias (boundary-2). Every moved port cell lies
within 5.6 um of its pin (``l2_req_op[0]``), and the entry buffer 1.5 um
from the ``clk_core`` pin.

Before and after
----------------

Release 1.0's figures are those of eco-4 and views-2. All are sign-off's
unless a check is named.

=========================================== ================================ ================================
figure                                      release 1.0                      boundary-3
=========================================== ================================ ================================
views check at SS (``make check-views``)    9.83 ps largest, 977 of 1,081    2.14 ps largest
                                            ports over 5 ps                  (``mdc_rd_addr[27]``), none over
views check at FF                           6.94 ps largest, 229 over        1.13 ps largest, none over
``clk_core`` pin term, SS and FF            8.77 and 5.12 ps                 0.05 and 0.31 ps
``clk_cfg`` pin term, SS and FF             0.09 and 0.20 ps                 0.09 and 0.20 ps
farthest pin reach (``make check-pins``)    123.4 um (``clk_core``), 58      19.8 um, none over 20 um
                                            pins over 20 um
setup at SS, TT, FF (func)                  +18.14, +132.82, +184.93 ps      +14.11, +129.94, +184.59 ps
hold at FF, TT, SS                          +5.21, +11.02, +19.49 ps         +5.64, +10.99, +19.44 ps
``clk_core`` mean arrival at SS and FF      341.6 and 207.8 ps               349.2 and 215.5 ps
``clk_cfg`` mean arrival at SS and FF       353.3 and 208.6 ps               353.2 and 208.6 ps
clock skew at SS, clock slew                89.7 ps, 45.6 ps                 89.6 ps, 45.6 ps
port register skew of ``clk_core`` at SS    29.6 ps                          29.6 ps
cells, cell area, utilization               55,023, 8,706.0 um2, 52.05%      55,025, 8,706.5 um2, 52.05%
wire, vias                                  438,366 um, 560,318              438,399 um, 561,026
power at TT, of it clock trees              74.17 mW, 5.10 mW                74.20 mW, 5.11 mW
static IR drop, VDD and VSS                 1.38%, 1.49%                     1.38%, 1.49%
frozen check against release 1.0            (none)                           2 cells added, 0 removed,
                                                                             4 resized, 57 moved, 168 nets
                                                                             routed again
=========================================== ================================ ================================

The worst setup path at SS is still the ``cph_ctr_ready`` input to the
enable of the counter block buffer's clock gate, now at +14.11 ps (its
``BUFx4`` at the pin drives 91 um); the next is at +20.58 ps, as on eco-4.
The entry buffer moved every ``clk_core`` sink by 7.6 to 7.7 ps, so the two
clocks' means differ by 4.0 ps at SS and 6.9 ps at FF, against 11.7 and
0.8 ps before; the clock tree stage balances them to within half of its
step, one ``BUFx4`` of about 23 ps at SS, and ``clk_cfg`` gained no balance
buffer. The one
hold buffer came from the hold pass (4.83 ps before it).

Release bars on this database
-----------------------------

``signoff run signoff/mie_boundary.toml --release -j 6`` in a clone of
commit d35983e beside the project's locked files, with ``build/`` linked to
this build folder, so that the lock was compared (1,545 s)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 177 s
    PASS  faults       8 of 8 items passed, 338 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mie_boundary: 31 passed; not applicable: antenna, rebuilt, levels

Its ``report.json`` gives ``release: true``. This is not release 1.1: that
needs ``make signoff`` and this run in a clean clone of one commit with an
empty build folder, which has not been made.

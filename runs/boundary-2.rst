Boundary ECO with the trunk on M6 and M7 (boundary-2)
=====================================================

``make boundary boundary-report check-pins views check-views`` on the ECO
stage's database of rebuild-2, which equals eco-4's (``runs/rebuild-2.rst``),
at commit 219c213: the boundary pass of boundary-1 with the clock nets that
it routes again on M6 and M7. Its database was not kept: it decided the
size of the moved input cells of boundary-3.

From the tool's lines::

    boundary: 57 port cells moved to their pins, 0 buffers added, bound 20 um
    boundary: after legalization the farthest reach is 19.8 um, at cph_ctr_block[51]
    eco: 116 nets to route again
    eco: 66 nets of the new cells' neighbors to route again
    boundary: 17 clock nets to route again: clknet_leaf_23_u_frontend.request_clk, ...
    eco: 0 router violations
    eco: setup pass, worst slack 4.02 ps, margin 3 ps
    eco: the routed database is kept as it is
    eco: hold pass, worst slack 4.83 ps, margin 5 ps
    worst slack min 5.64
    report: ss setup 4.02 ps, hold 19.44 ps
    report: ff setup 184.59 ps, hold 5.64 ps
    check_pins: PASS, every switching port reaches its cells within 20 um
    check_views: 1201 ports, 1081 compared, tolerance 5.0 ps, 0 failures

The sessions took 613, 30 and 524 s. The trunk from the entry buffer now
has 24 wire pieces (3 on M3, 4 on M4, 8 on M5, 7 on M6, 2 on M7) and 29
vias, against 49 and 53 in boundary-1. At SS the root buffer's input comes
at 51.64 ps with a 66.49 ps transition (eco-4: 39.17 and 89.20 ps), and
the main tree's root output and the register tree's first buffer both
moved by about 9 ps (84.21 to 92.68 ps, 62.41 to 71.69 ps), so the two
trees of ``clk_core`` keep their offset. The mean register arrival of
``clk_core`` rose by 7.6 ps at SS (341.6 to 349.2 ps) and 7.7 ps at FF
(207.8 to 215.5 ps); ``clk_cfg`` kept 353.2 and 208.6 ps. The two clocks'
means now differ by 4.0 ps at SS and 6.9 ps at FF, against 11.7 and 0.8 ps
before, within half of the clock tree stage's balance step of one
``BUFx4`` (about 23 ps at SS), so ``clk_cfg`` gained no balance buffer.

The views check passed at both corners with the same figures as
boundary-1: 2.14 ps largest at SS and 1.13 ps at FF, with ``clk_core``
terms of 0.05 and 0.31 ps.

One path was left under 20 ps of setup, at +4.02 ps: ``cph_ctr_ready`` to
the enable of the counter block buffer's clock gate. Its port buffer, a
``BUFx2`` now at the pin, drives the 91 um that the top's driver drove
before, which the SDC models as a ``BUFx4``. The setup pass's margin is
3 ps, so it left the path. What changed for boundary-3: a moved input
buffer smaller than the SDC's driver takes its size (four ports:
``cph_ctr_ready``, ``l2_req_op[0]``, ``l2_req_valid``,
``s_axi_araddr[9]``).

Hand-off views of eco-4 at a top-level use (views-2)
====================================================

``make views`` and ``make check-views`` at commit dd7d57d, on the ECO
database of run eco-4 (``build/mie/eco/eco.odb``) and its SPEF. The views
took 4 minutes: the layout session 44 s, then for each corner a session that
measures the input transitions and one that writes the model. Every figure
below is from this run; the check ran in func mode, setup at SS and hold at
FF.

Changes since views-1
---------------------

``views-1`` found the models 15 to 40 ps optimistic on input setup and up
to 85 ps on output hold. Reading OpenSTA's ``write_timing_model`` gave both
causes. It sets the SDC's timing derates aside while it writes, so every
check and clock-to-output arc came out without the 5% on-chip-variation
derate of the SDC: the l2_req_slot[3] setup arc of views-1 equals the
un-derated data, clock and setup time of that path to 0.01 ps. And it
writes one clock-to-output table per arc, from the latest paths, which a
hold check at the top reads as well. The flow now writes the models so
(``flow/scripts/views.tcl`` and ``view_derates.tcl``):

- from a copy of the mode SDC without port drivers (which the tool would
  count into every arc), budgets and loads (which it sets aside anyway),
  with the clocks propagated;
- at the transition that the SDC's driver gives each input, clocks
  included, measured in a first session with the drivers (``clk_core``
  65.0 ps rising at SS, 30.4 ps at FF; ``clk_cfg`` 12.9 and 6.9 ps);
- with each check arc moved by what the derates add to it, found as the fall
  in each input's slack from zero input delays when the derates are set, and
  each clock-to-output table by the step in its output's arrival. The SS
  model's outputs take the latest derated arrival (a setup view), the FF
  model's the earliest (a hold view).

The moves, from the sessions' own lines:

====== ================= ================= ====================
model  setup arcs (1344) hold arcs (1344)  clock-to-output (818)
====== ================= ================= ====================
SS     +16.29 to +40.52  +19.49 to +29.83  +20.02 to +31.18
FF     +9.72 to +23.86   +11.57 to +16.67  -98.25 to -19.72
====== ================= ================= ====================

A model arc without a move stops the view: the first version, whose input
delays had no clock, left every input untimed and stopped on
``cph_ctr_ready``. The abstract's obstructions now stop short of the
northeast keep-out below M8 (``write_abstract_lef -bloat_occupied_layers``
had covered it on M1 to M7 and the Vt layers); the check failed on the
uncut abstract (``the abstract obstructs the keep-out on LVTN``) and passes
on the new one.

Boundary slack
--------------

The top and its constraints are those of views-1: a generated ``mie_top``
that puts every signal pin of the abstract on a top port, the mode SDC with
its budgets counted from a virtual clock whose latency is the flat session's
reference register arrival, and propagated clocks. The top's derates are
lifted from the model cell, since its arcs hold them. Worst slack of each
port group in ps, and the largest difference of one port (views minus
flat)::

    check_views: setup at SS, build/mie/views/mie_ss.lib against the flat build/mie/eco/eco.odb
    group   dir    timed  untimed       flat      views difference  largest at
    l2      input    404        0      62.49      71.05       8.67  l2_req_tag[44]
    l2      output    79        0     235.31     229.31      -9.26  l2_rsp_valid
    cph     input     66       64      33.47      36.45       8.67  cph_pad_data[45]
    cph     output    81       48     190.11     182.99      -8.03  cph_ctr_block[25]
    mdc     input    131        0      33.33      41.95       9.83  mdc_rd_ready
    mdc     output   203        0     111.50     102.60      -9.01  mdc_wb_valid
    s_axi   input     61        4     287.49     287.74      -1.46  s_axi_araddr[9]
    s_axi   output    38        3     688.46     689.03       1.97  s_axi_rdata[15]
    resets  input      2        0     172.34     182.17       9.83  rst_core_n
    scan    input      8        1     135.81     144.49       8.69  scan_in[4]
    scan    output     8        0     124.15     116.04      -8.14  scan_out[6]
    check_views: 979 ports differ by more than 2 ps, 25 once their clock's term is taken off (largest -5.79 ps, cph_ctr_ready)
    check_views: 1201 ports, 1081 compared, tolerance 5.0 ps, 977 failures

    check_views: hold at FF, build/mie/views/mie_ff.lib against the flat build/mie/eco/eco.odb
    group   dir    timed  untimed       flat      views difference  largest at
    l2      input    404        0       6.40       2.21      -5.05  l2_req_op[1]
    l2      output    79        0      58.64      63.86       6.79  l2_rsp_valid
    cph     input     66       64       6.43       1.44      -6.80  cph_pad_valid
    cph     output    81       48      32.02      36.64       5.23  cph_ctr_block[26]
    mdc     input    131        0      11.26       6.28      -6.94  mdc_wb_ready
    mdc     output   203        0      33.20      38.39       6.56  mdc_wb_valid
    s_axi   input     61        4      11.18      11.25       0.99  s_axi_araddr[9]
    s_axi   output    38        3      35.82      36.08      -0.65  s_axi_rdata[15]
    resets  input      2        0      44.02      37.22      -6.80  rst_core_n
    scan    input      8        1      20.98      15.99      -5.12  scan_in[1]
    scan    output     8        0      89.62      94.87       5.25  scan_out[6]
    check_views: 979 ports differ by more than 2 ps, 0 once their clock's term is taken off (largest 1.91 ps, l2_req_slot[1])
    check_views: 1201 ports, 1081 compared, tolerance 5.0 ps, 229 failures

At its 5 ps tolerance the check fails at both corners: 977 of 1,081 ports
at SS and 229 at FF. The largest difference is 9.83 ps, against 85.30 ps in
views-1.

Differences over 2 ps
---------------------

**The clock pin's term.** The top computes the port driver's delay into
the block's clock pin as a lumped capacitance and then adds the model's
arcs, which start at the pin with the driver's transition; the flat block
computes the driver into the resistive net. The check measures the term of
each clock: the top's arrival at the block's pin, plus the reference
register's clock arrival in a session set up as the model's, less the flat
arrival there::

    check_views: clk_core term 8.77 ps: the top reaches the block's pin at 26.54 ps and the model's reference register 348.41 ps after it, the flat block at 366.18 ps (late)
    check_views: clk_cfg term 0.09 ps: the top reaches the block's pin at 2.23 ps and the model's reference register 372.14 ps after it, the flat block at 374.29 ps (late)
    check_views: clk_core term 5.12 ps: the top reaches the block's pin at 11.65 ps and the model's reference register 186.94 ps after it, the flat block at 193.47 ps (early)
    check_views: clk_cfg term 0.20 ps: the top reaches the block's pin at 1.03 ps and the model's reference register 196.04 ps after it, the flat block at 196.88 ps (early)

The ``clk_core`` pin, at (186.26, 9.90) um on the east edge, drives a net
of 17.09 fF to two loads: the register tree's first buffer
``delaybuf_40_clk_core`` 18.7 um away and the root buffer
``clkbuf_0_clk_core`` 123.3 um away. The flat block reaches the root
buffer's input 39.17 ps after the edge at SS, the driver included; from the
pin with the driver's transition alone, as the model sees it, the wire takes
17.25 ps. The ``clk_cfg`` pin drives
1.15 fF, a buffer 5.9 um away. Through the views, the block's ``clk_core``
registers therefore sit 8.77 ps later at SS and 5.12 ps later at FF than in
the flat block: inputs gain that much setup slack at SS and lose that much
hold slack at FF, and outputs the reverse. With each port's term taken off,
every port at FF is within 1.91 ps of the flat block.

**Long pin nets at SS.** The 25 ports that still differ by more than 2 ps
at SS are the ports with the longest nets between the pin and their first or
last cell, where the top again sees a lumped capacitance: ``cph_ctr_ready``
(-5.79 ps, 14.26 fF, its input buffer 91.4 um from the pin), ``l2_req_op[0]``
(-5.61 ps, 12.20 fF, 75.0 um), then six ``l2_req_slot`` bits and
``l2_req_valid`` (-2.03 to -2.46 ps, 4.6 to 11.4 fF), all pessimistic, and 16
outputs (``mdc_wb_data``, ``mdc_rd_addr[27]``, ``cph_ctr_block[50]``,
``s_axi_rdata[15]``, ``l2_req_ready``: +2.02 to +2.78 ps, 2.6 to 11.0 fF),
optimistic. The median pin capacitance is 1.19 fF for inputs and 0.42 fF
for outputs, and no input within 2 ps has more than 6.24 fF.

Not explained further: the residuals under 2 ps. Not checked: shift mode
(the models are of the func mode, with ``scan_en`` at 0), setup at FF and
hold at SS (the FF model's outputs give the earliest arrivals and the SS
model's the latest, so neither serves the other check), the TT corner, the
netlist and SPEF at a top, the abstract's pin geometry beyond the keep-out,
and a top with a clock tree of its own.

Slicing report
--------------

``build/mie/views/mie_slices.rpt``, from the layout session on the eco-4
database: one line for each of the 768 scripted registers with its group,
bit, instance, master, site, final location and distance in um. The first
bit of each group and the summary line::

    # group bit instance master site_x site_y x y distance (um)
    bank0_bypass_value_q 0 u_acc_bank0.bypass_value_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 95.688 69.120 95.688 69.120 0.000
    bank0_operand_q 0 u_acc_bank0.operand_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 95.688 78.570 95.688 78.570 0.000
    bank1_bypass_value_q 0 u_acc_bank1.bypass_value_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 95.688 30.240 95.688 30.240 0.000
    bank1_operand_q 0 u_acc_bank1.operand_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 95.688 39.690 95.688 39.690 0.000
    bank2_bypass_value_q 0 u_acc_bank2.bypass_value_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 114.048 69.120 114.048 69.120 0.000
    bank2_operand_q 0 u_acc_bank2.operand_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 114.048 78.570 114.048 78.570 0.000
    bank3_bypass_value_q 0 u_acc_bank3.bypass_value_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 114.048 30.240 114.048 30.240 0.000
    bank3_operand_q 0 u_acc_bank3.operand_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 114.048 39.690 114.048 39.690 0.000
    lane0_product_q 0 u_gf_array.lanes\[0\].u_mul.product_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 90.288 59.130 90.288 59.130 0.000
    lane1_product_q 0 u_gf_array.lanes\[1\].u_mul.product_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 86.940 59.130 86.940 59.130 0.000
    lane2_product_q 0 u_gf_array.lanes\[2\].u_mul.product_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 83.592 59.130 83.592 59.130 0.000
    lane_carry_q 0 u_gf_array.three_lanes.carry_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L 80.244 59.130 80.244 59.130 0.000
    total 768 registers in 12 groups, 0 missing, largest distance 0.000 um (-)

Each of the 12 groups holds 64 registers, and the worst distance of every
group is 0.000 um: the placement script fixes the scripted registers on
their sites, and no later stage moved one.

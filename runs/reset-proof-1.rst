reset-proof-1: the fault request_valid_no_reset, proven equivalent at four lanes
=================================================================================

``make reset-proof`` (``formal/formal.mk``, ``formal/reset_equiv.sh``), run
outside CI at commit ee558c5 (the RTL is release 1.1's but for the lane
count define's default), Yosys 0.69, one
thread for each lane count, both side by side. It settles finding D7 of the
design review.

What it proves
--------------

The fault ``tests/faults/request_valid_no_reset.patch`` takes the cold reset
off the request register's valid flop in ``mie_req_frontend``. The script
reads the clean RTL and a patched copy, both with ``MIE_LANES`` set, with the
simulation models of the two SRAMs and ``formal/icg_edge.v`` for the clock
gate cell, flattens both and maps their memories to flops. ``equiv_make``
pairs every register, memory bit, gated clock and port of the two by name;
``equiv_simple`` and ``equiv_induct`` prove the pairs, and
``equiv_status -assert`` fails on any pair left unproven.

A pass means that every register's next state, every gated clock and every
output are the same function of the paired state and the inputs in the two
designs. From any common start state, known or not, the two designs are then
equal at every output on every clock edge, with or without a reset, and so in
particular once the core reset has been held for the specification's minimum
of 16 cycles. The start state is common to both: the key powers, the
accumulators and the register file keep their state through a warm reset, so
two copies started in different states differ at the ports whether patched
or not.

The reason at four lanes: the flop's next state is
``accepted | (request_valid & ~request_take)``, and ``request_take`` is tied
to 1, which leaves ``accepted``. A cold reset (``cold_rst_n`` low) needs
``core_rst_n`` low, which closes ``l2_req_ready`` and so holds ``accepted``
at 0. With or without its reset, the flop takes ``accepted``.

Result
------

::

    reset_equiv: 4 lanes, clean RTL against tests/faults/request_valid_no_reset.patch, log in build/reset_proof/lanes4/equiv.log
    EQUIV PASS 4 lanes: all 127828 paired signals proven equal (2621 s)
    reset_equiv: 3 lanes, clean RTL against tests/faults/request_valid_no_reset.patch, log in build/reset_proof/lanes3/equiv.log
    EQUIV FAIL 3 lanes: 3 of 127857 paired signals unproven (2784 s, yosys exit 1)
      Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$939651: \request_valid_gold \request_valid_gate
      Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$938041: \u_frontend.request_valid_gold \u_frontend.request_valid_gate
      Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$929656: \u_gf_array.request_valid_gold \u_gf_array.request_valid_gate
    RESET PROOF PASS: equal at four lanes, request_valid unproven at three

At four lanes all 127,828 pairs were proven by ``equiv_simple`` (2,573 s of
the 2,615 s), and ``equiv_status -assert`` printed
``Equivalence successfully proven!``. At three lanes ``equiv_simple`` failed
on ``request_valid``, ``equiv_induct`` tried four time steps (the last with
76.9 million clauses) and proved nothing more, and ``equiv_status -assert``
stopped with ``Found 3 unproven $equiv cells``. The three pairs are one net
seen from the top and from the two units it joins. The three-lane run is the
failing case that the proof must show: the same flow on the same patch, where
the fault changes the flop's next state.

Limits of the proof
-------------------

- Yosys's equivalence flow has no latch model, so the clock gate cell is
  modelled as ``GCLK = CLK & (ENA | SE)``, which gives the same gated clock
  edges as the cell's latch. Both designs use the same model, and its
  enable is itself a proven pair.
- The flow reads a flop as taking its D input each step and does not
  compare which clock a flop takes. The patch changes no clock, gate or
  enable, and every gated clock is a proven pair.
- What the three-lane failure shows is a difference in the flop's next state
  from a common state: during a cold reset with the gearbox at count 3 the
  clean flop goes to 0 and the patched one holds 1. It is not by itself an
  output that differs after a full reset. By reasoning on two values, the
  gearbox count is reset on the first edge of a cold reset, after which
  ``request_take`` equals ``request_valid`` and the patched flop clears on the
  second edge. The four-state check catches the fault at three lanes because
  ``request_valid & ~(request_valid & ...)`` stays unknown when the flop
  starts unknown. The block's fault is therefore a defect of the four-state
  kind (a control flop whose value is unknown after reset in simulation),
  not shown here to be a two-valued defect at three lanes. This is listed as
  a weakness in the README.

Consequence
-----------

The derivative's configuration (``signoff/mie_l4.toml``) no longer plants
``request_valid_no_reset``; a comment beside its faults says why, and the
block's configurations keep it. In its place it plants
``rekey_state_no_reset`` (``tests/faults/rekey_state_no_reset.patch``): the
rekey register's mask and active flag without their cold reset, so a mask
from before the reset outlives it. On a patched copy, before it was put in
the configuration::

    xcheck: design_l4.json, 4 lanes
    XCHECK FAIL STATUS read as 0000000000000000000000000000x001
    XCHECK FAIL 1 failures in 915 cycles after reset

Bit 3 of ``STATUS`` is ``rekey_open``. A first candidate, the counter path's
outstanding-read flag without its reset, was tried the same way and was not
caught (``XCHECK PASS``): its unknown value reaches only an ``if`` condition,
which the simulator reads as false.

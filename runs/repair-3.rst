Boundary ECO with a load limit, clean rebuild of the block (repair-3)
=====================================================================

Release 1.2 is the boundary ECO's database of this run. Commit 2c7ed0d
gives the boundary ECO a limit of eight loads for a port cell that it
moves to its pin: a port cell with more stays among its loads, and the pin
gets a ``BUFx4`` of its own. In run ``repair-2`` the ``l2_req_slot`` input
buffers, each with 33 loads spread over 94 um, were moved 87 um to their
pins, and 137 pins reached 430 ps of transition at SS against 320 ps.


Trial on repair-2's ECO database
--------------------------------

The three sessions of the boundary ECO ran first in a scratch folder on
the ECO stage's database of the working build (repair-2's), at ten router
threads. The edit session logged::

    boundary: l2_req_slot[0], 87.4 um to its farthest cell, gets boundary_port_l2_req_slot_0_13214 at its pin, input397 stays with its 33 loads
    ... (the same for l2_req_slot[1], [2], [4], [6], [7] and [8])
    boundary: l2_req_slot[3] hold13013, 44.4 um from its pin, moves to it
    boundary: 26 port cells moved to their pins (3 resized), 7 buffers added, bound 20 um
    boundary: after legalization the farthest reach is 19.8 um, at mdc_wb_data[37]

On its database, OpenSTA with the SDC and the routed extraction read the
largest transition as 289.99 ps at SS and 288.33 ps at FF (``_77119_/B``,
not on a boundary net), setup +12.23 ps at SS and hold +5.30 ps at FF. The
new pin buffers drive their old input buffers at 63 to 109 ps.


Clean rebuild
-------------

In a clean clone of 2c7ed0d beside the locked files, with ``build/``
linked to an empty folder and an empty HOME, ``make signoff`` took
14,219 s and built every stage from empty. Stage times from each stage's
``time.txt``, at four threads and 14 for detailed routing::

    synth: 147.28 s
    floorplan: 77.85 s
    place: 538.43 s
    cts tree: 44.64 s
    cts repair: 1798.84 s
    groute: 166.02 s
    route: 3715.88 s
    final: 99.29 s
    slew: 641.76 s
    eco setup: 793.99 s
    eco hold: 812.95 s
    boundary edit: 706.33 s
    boundary setup: 610.57 s
    boundary hold: 438.79 s

Its synthesis netlist and its placed, clock tree, routed, slew and ECO
databases are byte for byte those of ``repair-2`` (sha256 of ``eco.odb``
``cd7decf8679a...``), and its boundary database is byte for byte the
trial's (``3afe20e6a7cd...``), although the trial routed at ten threads.
The slew stage made the same four cells as in ``repair-2``. The logs::

    eco: boundary pass, worst slack 12.01 ps, margin 3 ps
    boundary: 26 port cells moved to their pins (3 resized), 7 buffers added, bound 20 um
    eco: 0 router violations
    eco: setup pass, worst slack 11.96 ps, margin 12 ps
    eco: 0 router violations
    eco: hold pass, worst slack 4.40 ps, margin 5 ps
    eco: 0 router violations
    report: ss setup 12.23 ps, hold 19.55 ps
    report: ff setup 177.12 ps, hold 5.30 ps
    report: final, clk_core port registers at most 34.9 ps from the mean at ss (u_reset.core_stage2$_DFF_P_/CLK)

The project's checks, from the make log::

    check_floorplan: all passed                    (placed, ECO and boundary databases)
    check_slices: PASS                             (768 registers, ECO and boundary databases)
    check_vt: PASS, SLVT is 0.05% of cells, limit 32%   (55,480 cells on the ECO database, 55,489 on the boundary database)
    SCAN PASS 8 chains, 2462 shift cycles          (on both databases)
    check_pins: PASS, every switching port reaches its cells within 20 um   (farthest 19.8 um, mdc_wb_data[37])
    check_views: setup at SS: 1081 ports compared, tolerance 5.0 ps, 0 failures (largest 1.86 ps, cph_ctr_block[41])
    check_views: hold at FF: 1081 ports compared, tolerance 5.0 ps, 0 failures (largest 1.14 ps, l2_req_tag[44])
    XCHECK PASS 12 control outputs known in all 915 cycles after reset

The two sign-off runs of the make::

    figures: ... cell_area_um2=8719.8 wire_length_um=4.1802e+05 power_mw=73.644 period_ns=0.889 setup_slack_ns=0.012012 hold_slack_ns=0.005076 timed_endpoints=46236 ...
    SIGNOFF PASS mie: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    figures: ... cell_area_um2=8720.9 wire_length_um=4.1806e+05 power_mw=73.681 period_ns=0.889 setup_slack_ns=0.012227 hold_slack_ns=0.005299 timed_endpoints=46236 ...
        fail pending/*: nothing fails under the pending row mie_boundary:electrical:*: remove the row
    SIGNOFF FAIL mie_boundary (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, levels

The boundary run's electrical check failed only on the pending row of
repair-2's transition miss, which no longer fails. Its faults check passed
8 of 8 and its record check 18 of 18 against the figures recorded from
repair-2. The row was removed at commit 4807204, which changes no stage
input.


Release run
-----------

In the same clone, pulled to commit 4807204 (the pending list emptied, no
stage input changed), ``signoff run signoff/mie_boundary.toml -j 12
--release`` took 19 min 15 s (excerpt)::

    PASS  electrical   13 of 13 items passed, 116 s
        slew/func/SS: 0 pins over; worst _77119_/B 0.29 ns (at most 0.32)
        slew/func/FF: 0 pins over; worst _77119_/B 0.2883 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 129 s
        setup/func/SS: 0.012227 ns, u_ctr_cache.u_lookup_queue.issue_pointer[2]$_SDFF_PN0_/QN to u_ctr_cache.u_ctr_ram1.u_macro/ce_in
        hold/func/FF: 0.005299 ns, u_gf_array.lanes[2].u_mul.slices_q[234]$_DFF_P_/QN to u_gf_array.lanes[2].u_mul.full_q[108]$_DFF_P_/D
        setup/shift/SS: 1.8613 ns, s_axi_araddr[7] to u_regfile.read_data[31]$_SDFF_PN0_/D
    PASS  clocks       16 of 16 items passed, 832 s
        port_skew/func/SS/clk_core: 0.03494 ns (at most 0.04445), u_reset.core_stage2$_DFF_P_/CLK
        slew/func/TT: 47.769 ps (at most 60)
    PASS  ir           2 of 2 items passed, 516 s
        drop/VDD: 1.3793 % (at most 2); drop/VSS: 1.4873 % (at most 2)
    PASS  frozen       5 of 5 items passed, 191 s
        cells_added=9 cells_resized=4 cells_moved=27 nets_rerouted=124
    PASS  gatesim      20 of 20 items passed, 412 s
    PASS  faults       8 of 8 items passed, 317 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... placed_cells=55489 cell_area_um2=8720.91 utilisation_pct=52.11 wire_length_um=418059 vias=549723 power_mw=73.68 ...
    SIGNOFF PASS mie_boundary: 31 passed; not applicable: antenna, rebuilt, levels

The record check compared the run with the figures recorded from
``repair-2``'s boundary database, which lie within its 2%. A run with
``--record`` then wrote this database's figures into ``runs/signoff.csv``
(commit 2296393). At that commit ``signoff run signoff/mie_boundary.toml
-j 10 --release`` in the same clone gave SIGNOFF PASS again, 31 passed,
faults 8 of 8 and record 18 of 18, in 26 min 49 s.


Not done
--------

The slew stage still cannot split a net whose name holds brackets. The
slew stage repeats steps of the ECO and drc stage scripts, as listed in
``repair-2``. ``signoff run signoff/mie.toml --release`` was not run again at
this commit; the ECO database is byte for byte the one that passed it at
ae70a0b.

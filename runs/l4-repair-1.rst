Repaired RTL, four-lane layout (l4-repair-1)
============================================

The four-lane derivative (level ``mie_l4``) was laid out with the RTL in
which the drop flags of COUNTER_6 and COUNTER_7 are cleared by a cold reset
alone, in a clean clone of commit 770188d beside the locked files, with
``build/`` linked to an empty folder under ``/var/cache``. ``make
l4-signoff JOBS=8`` built every stage, the views, the clock report and the
project's checks, and ran ``signoff run signoff/mie_l4.toml``. Every
project check passed. Sign-off failed on three items of its slack check and
on its comparison with the recorded figures, so release 2.1 is not signed
off and ``--release`` was not run.

Stage times from each stage's ``time.txt``, at four threads and 14 for
detailed routing::

    synth: 102.03 s
    floorplan: 52.40 s
    place: 921.66 s
    cts tree: 42.90 s
    cts repair: 1425.40 s
    groute: 172.75 s
    route: 3901.97 s
    final: 83.94 s
    eco setup: 2776.54 s
    eco hold: 829.30 s
    drc: 35.23 s

The clock tree stage moved no port register (all within 18.3 ps of the
mean at SS) and added 324 hold buffers, global routing 44. Detailed routing
stopped after its fourth pass with 7 markers (peak 27.8 GB). The ECO stage::

    eco: setup pass, worst slack -19.03 ps, margin 3 ps
        final |  0 |  2 | ... |    4.596 | ... | u_ctr_cache.u_read_gate.u_icg/ENA
    eco: the net of u_ctr_cache.u_lookup_queue.g_entry\[28\].entry_q\[6\]$_DFF_P_/D (lookup_addr\[6\]) loses its wires
    eco: 15 router violations
    eco: hold pass, worst slack -9.21 ps, margin 5 ps
    [INFO RSZ-0032] Inserted 33 hold buffers.
    eco: 0 router violations

The drc stage found no marker and no slew over the limit and kept the ECO
stage's database. The report stage on it::

    report: ss setup -7.88 ps, hold 11.31 ps
    report: ff setup 173.93 ps, hold 5.10 ps

The project's checks on the final database, from the make log::

    check_floorplan: all passed                        (45.79% at floorplan, frozen 45.79%)
    check_lanes: PASS, 4 lanes in their bands (key power tolerance 5 um)
    check_slices: PASS                                 (768 registers, limit 2.0 um, 0 failures)
    check_vt: PASS, SLVT is 0.04% of cells, limit 32%  (61,272 cells)
    SCAN PASS 8 chains, 2502 shift cycles
    check_pins: PASS, every switching port reaches its cells within 20 um  (farthest 7.0 um)
    check_views: 1201 ports, 1081 compared, tolerance 5.0 ps, 0 failures   (largest 1.06 ps at SS, 0.67 ps at FF)
    XCHECK PASS 12 control outputs known in all 915 cycles after reset

Sign-off (excerpt)::

    FAIL  slack        33 of 36 items passed, 187 s
        fail setup/func/SS: -0.007881 ns (at least 0), u_ctr_cache.u_lookup_queue.issue_pointer[2]$_SDFF_PN0_/QN to u_ctr_cache.u_read_gate.u_icg/ENA; 1 of 18519 endpoints miss, by 0.007881 ns in all
        fail setup/shift/SS: -1.1253 ns (at least 0), scan_en to u_gf_array.lanes[0].u_mul.slices_q[212]$_DFF_P_/SE; 2538 of 27577 endpoints miss, by 908.3 ns in all
        fail setup/shift/TT: -0.19542 ns (at least 0), scan_en to u_gf_array.lanes[0].u_mul.slices_q[212]$_DFF_P_/SE; 139 of 27577 endpoints miss, by 16.1 ns in all
    PASS  gatesim      20 of 20 items passed, 936 s
    PASS  faults       9 of 9 items passed, 391 s
    FAIL  record       14 of 17 items passed, 0 s
        fail exceptions: 1, recorded as 2 (within 0.02)
        fail setup_slack_ns: -1.1253, recorded as 0.012753 (within 0.0178)
        fail timed_endpoints: 46914, recorded as 37856 (within 757)
    figures: ... cell_area_um2=9536.9 wire_length_um=4.5801e+05 power_mw=75.313 period_ns=0.889 setup_slack_ns=-1.1253 hold_slack_ns=0.005098 ...
    SIGNOFF FAIL mie_l4 (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels

The run's other figures: hold +11.31 ps at SS and +5.10 ps at FF in both
modes, setup +117.42 ps at TT and +173.93 ps at FF in func, clock slew
50.96 ps, IR drop 1.14%, 61,272 placed cells. The recorded figures in
``runs/signoff.csv`` are release 2.0's. Shift mode now times ``scan_en``, so
it has 9,058 more timed endpoints and one exception fewer (its case
analysis), and those rows are to be written again with release 2.1's run.

Gate-level simulation of the routed netlist passes every run of the
testbench, ``reset_core`` among them, so the repair holds on the layout.


Setup at SS in func mode
------------------------

The ECO stage's setup pass took the clock gate enable of the counter
cache's read path from -19.03 ps to +4.60 ps with two Vt swaps, on global
route estimates for the nets it touched. Its router then took the wires off
``lookup_addr[6]`` (DRT-1231) and routed it again, and the path ended at
-7.88 ps. The path runs from a lookup queue pointer whose clock arrives at
390.6 ps to the read gate, whose clock arrives at 250.3 ps, through 14
cells.

A second setup pass on the final database, in a scratch folder, swapped one
pin (+4.85 ps estimated) and routed two nets with no marker, and the report
stage then read -6.11 ps at SS. On this path the estimate misses the routed
result by about 11 ps, so a setup pass at the ECO stage's 3 ps margin does
not close it. The next attempt is a larger setup margin on the ECO stage's
setup pass for this level, or a repair of the path before routing.


Setup in shift mode
-------------------

With ``scan_en`` free in shift mode, its changes are timed at the tester
clock with 2.5 ns of input delay. Its net is buffered as a chain: after
two hold cells and the port cell, 25 buffers in series (mostly BUFx5, 26 to
60 loads each) reach the last SE pins 3.45 ns after the pin at SS (sign-off's timing report for the
shift mode at SS, path to ``u_gf_array.key_words[6].word_q[24]``). The flow
never timed this tree for setup (the placement stage sets a false path on
it at the functional clock), and its global routing and clock tree stages
buffer it for slew and fanout alone. A tree for ``scan_en`` whose insertion
delay fits the shift mode's budget is the fix. Hold in shift mode passes.


With the rows of ``signoff/pending`` for these misses, ``signoff run
signoff/mie_l4.toml --only slack,record`` on the same build reads OPEN on
both checks.


Not done
--------

The second setup pass is not in the flow, and neither fix above was run
through the flow. ``signoff run --release`` was not run, since the
sign-off run failed. The figures of the targets table for release 2.1
rest on this run; the release is open.

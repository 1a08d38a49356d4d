Repaired RTL, four-lane layout (l4-repair-2)
============================================

The four-lane derivative (level ``mie_l4``) was laid out again with the
repaired RTL and two flow changes that answer run ``l4-repair-1``: the
placement stage builds a balanced buffer tree for ``scan_en``
(``flow/scripts/scan_enable_tree.tcl``), and the ECO stage's setup pass
works to a 12 ps margin instead of 3 ps. ``make l4-signoff JOBS=8`` ran in
the working checkout's build folder, which held ``l4-repair-1``'s stages.
Every stage ran again there, from synthesis to the drc stage. It was not a
clean clone and not an empty folder. Every
stage's input hash equals that of commit 6783a6f's files (recomputed from
the make recipes after the run). The same build was then judged by
``signoff run signoff/mie_l4.toml --record`` at 6783a6f and by ``--release``
at c94d224, which adds the recorded figures and drops the pending rows.

Stage times from each stage's ``time.txt``, at four threads and 14 for
detailed routing::

    synth: 109.00 s
    floorplan: 59.62 s
    place: 892.01 s
    cts tree: 38.71 s
    cts repair: 1483.68 s
    groute: 160.07 s
    route: 4394.92 s
    final: 75.59 s
    eco setup: 2166.53 s
    eco hold: 859.99 s
    drc: 44.67 s


Tree for scan_en
----------------

The placement stage removes the 205 buffers that its own repair had put
behind the ``scan_en`` port buffer, splits the 9,058 SE and test enable pins
at the median of x or y into groups of at most 24, and builds four levels
upward::

    scan_enable_tree: 205 buffers of placement's repair taken off
    scan_enable_tree: 9058 SE pins on net665
    scan_enable_tree: level 0, 512 BUFx4_ASAP7_75t_L, 17 to 18 loads each
    scan_enable_tree: level 1, 64 BUFx4_ASAP7_75t_L, 8 to 8 loads each
    scan_enable_tree: level 2, 8 BUFx8_ASAP7_75t_L, 8 to 8 loads each
    scan_enable_tree: level 3, 1 BUFx12_ASAP7_75t_L, 8 to 8 loads each

The buffers are made through the database, because ``insert_buffer``
estimated the whole net again at each call and had not finished the first
level after six minutes. In the first attempt each buffer's output net
took the buffer's own name, and the scan shift check's Verilog compile then
failed on names declared twice. The nets are now named ``<buffer>_net``.


Clock tree and ECO stages
-------------------------

The clock tree stage added 163 delay buffers ahead of clock gates and moved
79 gates up the tree, 9 of them behind a buffer of their own. The port
registers stayed within 20.7 ps of the mean at SS, so none moved, and the
stage added 379 hold buffers, global routing 58. Global routing had no
overflow (setup +1.22 ps, hold +2.65 ps). Detailed routing ended with 11
markers (peak 27.9 GB), and the final stage read -5.37 ps of setup on the
counter cache's read gate enable and -10.74 ps of hold at FF. The ECO
stage::

    eco: setup pass, worst slack -5.37 ps, margin 12 ps
    eco: 60941 cells locked for legalization, 4 new or resized
    eco: 1 router violations
    eco: hold pass, worst slack -10.77 ps, margin 5 ps
    eco: 60945 cells locked for legalization, 24 new or resized
    eco: 0 router violations
    drc: 0 router markers in /work/main/build/mie_l4/eco/eco_drc.rpt
    drc: slew round 0, 0 pins over the limit at SS
    drc: the ECO stage's database is kept as it is
    report: ss setup 9.15 ps, hold 4.92 ps
    report: ff setup 169.55 ps, hold 4.27 ps


Checks and sign-off
-------------------

The project's checks on the drc stage's database, from the make log::

    check_floorplan: all passed                        (45.79% at floorplan, frozen 45.79%)
    check_lanes: PASS, 4 lanes in their bands (key power tolerance 5 um)
    check_slices: PASS                                 (768 registers, limit 2.0 um, 0 failures)
    check_vt: PASS, SLVT is 0.04% of cells, limit 32%  (61,737 cells)
    SCAN PASS 8 chains, 2502 shift cycles
    check_pins: PASS, every switching port reaches its cells within 20 um  (farthest 7.2 um)
    check_views: 1201 ports, 1081 compared, tolerance 5.0 ps, 0 failures   (largest 1.02 ps at SS, 0.65 ps at FF)
    XCHECK PASS 12 control outputs known in all 915 cycles after reset

The sign-off run of ``make l4-signoff`` failed only on its record check,
whose two slack rows in ``signoff/pending`` had nothing left under them.
With those rows removed, ``--record`` gave (excerpt)::

    PASS  slack        36 of 36 items passed, 924 s
    PASS  gatesim      20 of 20 items passed, 3093 s
    PASS  faults       9 of 9 items passed, 705 s
    FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row mie_l4:record: remove the row
    figures: ... cell_area_um2=9583.5 wire_length_um=4.648e+05 power_mw=75.428 period_ns=0.889 setup_slack_ns=0.00915 hold_slack_ns=0.004269 timed_endpoints=46914 exceptions=1 excepted_endpoints=0

and wrote the figures into ``runs/signoff.csv``. At c94d224, which
commits them and leaves ``signoff/pending`` with no row for the derivative,
``signoff run signoff/mie_l4.toml --release`` on the same build gave::

    PASS  faults       9 of 9 items passed, 957 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mie_l4: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off)
     - ``l4-repair-1``
     - ``l4-repair-2``
   * - setup, func, SS
     - -7.88 ps
     - +9.15 ps
   * - setup, shift, SS
     - -1,125.3 ps
     - +1,846.7 ps
   * - hold, FF
     - +5.10 ps
     - +4.27 ps
   * - hold, SS
     - +11.31 ps
     - +4.92 ps
   * - clock slew, at most
     - 50.96 ps
     - 58.15 ps
   * - port-register skew of ``clk_core``, SS
     - not read
     - 37.5 ps
   * - power
     - 75.31 mW
     - 75.43 mW
   * - standard cell area
     - 9,536.9 um2
     - 9,583.5 um2

The clock slew of 58.15 ps is under the 60 ps limit by less than 2 ps, and
the hold at SS fell to +4.92 ps. Neither has a margin that a change of the
flow would be sure to keep.

In a clean clone of c94d224 with an empty HOME, ``.ci/run`` passed in
2,209 s while the block's stages and this run's sign-off ran beside it, and
its placed database of the derivative is byte for byte this run's. Stages
after placement were not rebuilt in a clean clone.

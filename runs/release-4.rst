Release 2.0 (release-4)
=======================

Release 2.0 is the four-lane derivative, level ``mie_l4``, at commit
cf786ef, in the outline of the specification's rule, 193.860 x 138.780 um.
In a clean clone of that commit, beside the locked files, with ``build/``
linked to an empty folder under ``/var/cache`` and an empty HOME (``env -i``
with PATH, FLOW_HOME and PYTHON_EXE alone), ``make l4-signoff`` ran and then
``signoff run signoff/mie_l4.toml -j 8 --release``, with an empty
``signoff/pending``.

Both steps passed: ``make l4-signoff`` ended with SIGNOFF PASS, and the
release run with ``release: true``, no check left out and SIGNOFF PASS.
Release 2.0 is signed off at commit cf786ef.

Step 1: ``make l4-signoff``
---------------------------

It took 13,539 s (225 min 39 s) and built every stage of the derivative
from empty, then the views, the clock report, the project's checks and the
sign-off run. The stages' own times, from the ``time.txt`` of each stage,
at four threads and 14 for detailed routing::

    synth: 131.32 s
    floorplan: 71.94 s
    place: 1020.19 s
    cts tree: 40.37 s
    cts repair: 1397.04 s
    groute: 166.02 s
    route: 4122.31 s
    final: 90.51 s
    eco setup: 1965.91 s
    eco hold: 2366.58 s
    drc: 602.22 s

The route stage ran beside the hold pass of another build's ECO stage for
its first 28 minutes (that pass was killed by the out-of-memory killer, see
``runs/l4-route-2.rst``); its result does not depend on the load, since the
thread count is fixed.

ECO stage, from ``build/mie_l4/eco/setup.log`` and ``eco.log``::

    eco: setup pass, worst slack -20.75 ps, margin 3 ps
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7366/Y' and net 'net7338' at grid (101175, 37905): found route to 1 pins, expected 34
    eco_retry: setup pass stopped on RSZ-0074 at net net7338; its wire is taken off in .../eco/setup_unwired_0.odb
    eco_unwire: wire of net7338 (35 pins) taken off
    eco: setup pass, worst slack -20.75 ps, margin 3 ps
    eco: 60507 cells locked for legalization, 3 new or resized
    eco: 8 router violations
    eco: hold pass, worst slack -6.85 ps, margin 5 ps
        final |       0 |       0 |            0 |    +0.1% |   5.002 |   0.000 | u_ctr_cache.old_minors[58]$_SDFF_PN0_/D
    eco: 60510 cells locked for legalization, 78 new or resized
    eco: 155 nets to route again
    eco: 189 nets of the new cells' neighbors to route again
    eco: 38 router violations left, the router runs again
    eco: 38 router violations left, the router runs again
    eco: 38 router violations

The report stage on the ECO database (one corner a session)::

    report: ss setup 12.70 ps, hold -0.16 ps
    report: ff setup 195.84 ps, hold 3.50 ps
    report: final, clk_core port registers at most 35.9 ps from the mean at ss (u_finalize.g_entry[10].slot[4]$_DFF_P_/CLK)
    report: final, clk_core port registers at most 21.7 ps from the mean at ff (u_finalize.g_entry[12].slot[1]$_DFF_P_/CLK)

The flow's report reads hold at SS at -0.16 ps (``scan_in[2]`` to a slice
register's scan input); sign-off, which reads the SDC after the parasitics
with one corner loaded, judged hold at every corner at or above 0 on the
drc stage's database (below). The drc stage cleared the 38 markers::

    drc: 33 cells moved, 122 nets to route again
    drc: 0 router violations

The project's checks on the final database, ``build/mie_l4/drc/drc.odb``,
as the step printed them::

    check_floorplan: all passed
    check_lanes: PASS, 4 lanes in their bands (key power tolerance 5 um)
    check_slices: 768 registers checked against .../place/slices.rpt, limit 2.0 um, 0 failures
    check_vt: PASS, SLVT is 0.03% of cells, limit 32%
    SCAN PASS 8 chains, 2502 shift cycles
    check_pins: 1084 switching ports, 2 supply pins and 119 tied or unread ports left out; farthest reach 7.3 um at l2_req_data[204]
    check_pins: PASS, every switching port reaches its cells within 20 um
    check_views: 0 ports differ by more than 2 ps, 0 once their clock's term is taken off (largest 1.06 ps, l2_rsp_tag[4])
    check_views: 1201 ports, 1081 compared, tolerance 5.0 ps, 0 failures     (setup at SS)
    check_views: 0 ports differ by more than 2 ps, 0 once their clock's term is taken off (largest 0.66 ps, l2_req_addr[13])
    check_views: 1201 ports, 1081 compared, tolerance 5.0 ps, 0 failures     (hold at FF)
    XCHECK PASS 12 control outputs known in all 915 cycles after reset

and the sign-off run at its end::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       9 of 9 items passed, 280 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_sectors_per_kcycle=1000 bench_lanes=4 bench_cycles=6447 synth_cells=56760 die_area_um2=26904 core_area_um2=26546 cell_area_um2=9556.3 wire_length_um=4.5583e+05 power_mw=75.279 period_ns=0.889 setup_slack_ns=0.012753 hold_slack_ns=0.000
    SIGNOFF PASS mie_l4: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its ``record`` check compared the figures with the derivative's rows of
``runs/signoff.csv`` at this commit, written by run ``l4-route-1`` in the
first outline, within 2%.

Step 2: ``signoff run signoff/mie_l4.toml -j 8 --release``
----------------------------------------------------------

It took 1,074 s. The report (``build/signoff/mie_l4/report.json``) gives
``verdict: PASS``, ``release: true`` and no check left out (``not_run``
empty)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 55 s
    PASS  crossings    2 of 2 items passed, 59 s
    PASS  bench        14 of 14 items passed, 107 s
    PASS  parasitics   3 of 3 items passed, 119 s
    PASS  electrical   13 of 13 items passed, 120 s
    PASS  slack        36 of 36 items passed, 121 s
    PASS  corners      11 of 11 items passed, 121 s
    PASS  lvs          7 of 7 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 319 s
    PASS  routing      6 of 6 items passed, 376 s
    PASS  macros       11 of 11 items passed, 377 s
    PASS  power        4 of 4 items passed, 482 s
    PASS  rtl          7 of 7 items passed, 528 s
    PASS  ir           2 of 2 items passed, 575 s
    PASS  gatesim      20 of 20 items passed, 591 s
    PASS  drc          3 of 3 items passed, 643 s
    PASS  mutants      2 of 2 items passed, 646 s
    PASS  exceptions   3 of 3 items passed, 767 s
    PASS  constrained  19 of 19 items passed, 767 s
    PASS  clocks       16 of 16 items passed, 767 s
    PASS  sdc          21 of 21 items passed, 770 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       9 of 9 items passed, 300 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mie_l4: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Items of the report, as written there::

    slack hold/func/SS      0.000354 ns (at least 0), scan_in[2] to u_gf_array.lanes[0].u_mul.slices_q[270]$_DFF_P_/SI
    slack setup/func/SS     0.012753 ns (at least 0), u_ctr_cache.u_lookup_queue.issue_pointer[1]$_SDFF_PN0_/QN to u_ctr_cache.u_read_gate.u_icg/ENA
    slack hold/func/FF      0.00296 ns (at least 0), u_ctr_cache.fill_entry[109]$_DFF_P_/QN to u_ctr_cache.u_ctr_ram1.u_macro/wd_in[109]
    clocks slew/func/TT     45.699 ps (at most 60), u_regfile.key_write_flags[6]$_SDFF_PN0_/CLK; 0 of 8865 pins over
    clocks port_skew/func/SS/clk_core  0.035788 ns (at most 0.04445), u_finalize.g_entry[10].slot[4]$_DFF_P_/CLK at 0.3837, mean 0.3479; 0 of 1276 port registers over
    clocks port_skew/func/FF/clk_core  0.021712 ns (at most 0.04445), u_finalize.g_entry[12].slot[1]$_DFF_P_/CLK at 0.2382, mean 0.2165; 0 of 1276 port registers over
    power total             75.28 mW on the run test=workload, mode func, corner TT
    ir drop/VDD             1.1884 % (at most 2), 8.32 mV at clkbuf_2_1_0_clk_core_regs (117.99, 63.99)
    ir drop/VSS             1.143 % (at most 2), 8 mV at u_acc_bank1.u_acc_ram.u_macro (111.262, 48.96)
    goals die_area_um2      26904 (at least 26903), 26904 (at most 26905)
    goals die_width_um      193.86 (at least 193.86, at most 193.86)
    goals die_height_um     138.78 (at least 138.78, at most 138.78)
    routing opens           0 of 61784 signal nets open
    drc deck                ran 258 rules (56 of the die's 280 windows; 30858 markers in 15 rules that stock blocks break too, not judged)

The notes that the run printed, each a limit of what it judged: the
equivalence and RTL checks compared with ``scan_en`` = 0 and without the
scan outputs, and 103 of 27,978 compare points rest on 20,000 random
cycles; the DRC deck ran on 56 of 280 windows; the SRAM views are typical
only, so the paths through them, the power and the IR drop are estimates;
the activity comes from a run without cell delays, so glitch power is left
out; one set of RC rules serves the slow and the fast corner.

Against release-3, the clock slew at TT is 45.7 ps (57.7 ps there) and the
``clk_core`` port registers lie within 35.8 ps of their mean at SS (42.5 ps
there), both further from their limits of 60 ps and 44.45 ps. Hold at SS is
the thinnest margin of the run, 0.35 ps, on a scan input into a slice
register: the ECO stage repairs hold at FF only, to 5 ps, and nothing in the
flow holds a margin at SS. The two clocks' mean arrivals differ by 16.6 ps
at SS and 19.2 ps at FF (``clk_core`` the later), where release-3 had 1.9
and 9.1 ps; the top balances each tree to its own mean, against which the
port budgets count, so this moves the block's clock pins' insertion delays
in the integration notes, not its sign-off. Its cause in the tree is not
found.

Release 1.1 in the same clone
-----------------------------

In the same clone, after the two steps, ``make synth`` (85 s) built release
1.1's synthesis into ``build/mie/``. Its netlist is byte for byte
release-2's::

    542640bb16855291aa9a8396823243aa8857b79a0d01c0f53e999338ed326adf  build/mie/synth/mie.v  (this clone)
    542640bb16855291aa9a8396823243aa8857b79a0d01c0f53e999338ed326adf  (release-2)

The diff against 8038686 over every input of release 1.1's stages and
configurations shows the define's default alone::

    $ git diff --stat 8038686 HEAD -- rtl design.json flow/config.mk flow/flow.mk flow/route.mk \
        flow/boundary.mk flow/scripts constraints sim signoff/mie.toml signoff/mie_boundary.toml \
        signoff/mie.limits.toml tb tests/cases
     rtl/mie.v | 8 +++++++-
     1 file changed, 7 insertions(+), 1 deletion(-)

Release 1.1's later stages and its sign-off were not run again in this
clone.

Beside the build of run ``l4-route-2``
--------------------------------------

That build, made at commit ee558c5 from the same stage inputs up to the
final stage, has a route stage database byte for byte equal to this run's
(``cmp`` of the two ``route/route.odb``), and its synthesis netlist is equal
too. Its ECO setup pass through ``eco_retry.sh`` gave the same log lines as
this run's; its hold pass was killed (``runs/l4-route-2.rst``).

Pictures
--------

``doc/images/mie_l4_final.png`` is this run's final database
(``build/mie_l4/drc/drc.odb``, drawn by ``scripts/layout_picture.py``):
macros, flops, bit slices and clock gates. The placed database's picture,
``doc/images/mie_l4_placed.png``, is run ``l4-route-2``'s, whose placed
database is byte for byte this run's (``cmp``).

Recorded figures
----------------

After the release run, ``signoff run signoff/mie_l4.toml -j 8 --record``
on the same build (same clone, its own output folder) gave::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mie_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its rows of ``runs/signoff.csv`` for the derivative, which replace run
``l4-route-1``'s, are committed with this record: die area 26,903.9 um2,
core 26,545.8 um2, cells 9,556.32 um2, setup 0.012753 ns, hold 0.000354 ns,
power 75.2795 mW and wire 455,829 um; the other eight rows kept their
values.

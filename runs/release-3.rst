Release 2.0 (release-3)
=======================

Release 2.0 is the four-lane derivative, level ``mie_l4``, at commit
845e0a2. In a clean clone of that commit, beside the locked files, with
``build/`` linked to an empty folder under ``/var/cache`` and an empty HOME,
``make l4-signoff`` ran and then ``signoff run signoff/mie_l4.toml -j 8
--release``. The first step passed; the second gave SIGNOFF FAIL on one
fault of the project's checks, the one that ``signoff/pending`` listed at
that commit. The release is therefore not signed off. Each miss is below
with its figure and cause.

Step 1: ``make l4-signoff``
---------------------------

It took 13,464 s (224 min 24 s) and built every stage of the derivative
from empty, then the views, the clock report, the project's checks and the
sign-off run. The stages' own times, from the ``time.txt`` of each stage,
at four threads and 14 for detailed routing::

    synth: 134.40 s
    floorplan: 65.32 s
    place: 899.07 s
    cts tree: 42.34 s
    cts repair: 1199.84 s
    groute: 200.53 s
    route: 6036.75 s
    final: 103.74 s
    eco setup: 2098.08 s
    eco hold: 433.30 s
    drc: 669.17 s

The project's checks on the final database, ``build/mie_l4/drc/drc.odb``,
as the step printed them::

    check_floorplan: all passed
    check_lanes: PASS, 4 lanes in their bands (key power tolerance 5 um)
    check_slices: 768 registers checked against .../place/slices.rpt, limit 2.0 um, 0 failures
    check_vt: PASS, SLVT is 0.07% of cells, limit 32%
    SCAN PASS 8 chains, 2502 shift cycles
    check_pins: 1084 switching ports, 2 supply pins and 119 tied or unread ports left out; farthest reach 6.3 um at l2_req_addr[3]
    check_pins: PASS, every switching port reaches its cells within 20 um
    check_views: 0 ports differ by more than 2 ps, 0 once their clock's term is taken off (largest 1.11 ps, mdc_wb_data[114])
    check_views: 1201 ports, 1081 compared, tolerance 5.0 ps, 0 failures     (setup at SS)
    check_views: 0 ports differ by more than 2 ps, 0 once their clock's term is taken off (largest 0.66 ps, l2_req_addr[10])
    check_views: 1201 ports, 1081 compared, tolerance 5.0 ps, 0 failures     (hold at FF)
    XCHECK PASS 12 control outputs known in all 915 cycles after reset
    SIGNOFF OPEN mie_l4 (not signed off): 29 passed; open: faults; not applicable: frozen, antenna, rebuilt, levels

The sign-off run's ``record`` check compared its figures with the
derivative's rows of ``runs/signoff.csv``, written by run ``l4-route-1``,
and passed 17 of 17. The netlist, the abstract and both Liberty models of
the views and the ECO stage's database are byte for byte those of the
build of ``l4-route-1``; the drc stage's SPEF differs only in its date
line, and its GDS records are equal apart from the BGNLIB and BGNSTR
dates (compared record by record with a short script that was not
committed).

Step 2: ``signoff run signoff/mie_l4.toml -j 8 --release``
----------------------------------------------------------

It took 1,152 s. The report gives ``release: true``, no check left out,
and the verdict FAIL::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  crossings    2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        14 of 14 items passed
    PASS  routing      6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  power        4 of 4 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed
    FAIL  faults       8 of 9 items passed
            fail request_valid_no_reset: the command exited with 0 and did not print 'XCHECK FAIL l2_req_ready unknown'
    PASS  record       17 of 17 items passed
    figures: bench_sectors_per_kcycle=1000 bench_lanes=4 bench_cycles=6447 synth_cells=56760 die_area_um2=26695
             core_area_um2=26338 cell_area_um2=9546.1 wire_length_um=4.5735e+05 power_mw=75.038 period_ns=0.889
             setup_slack_ns=0.007861 hold_slack_ns=0.005127 timed_endpoints=37856 exceptions=2 excepted_endpoints=0
    SIGNOFF FAIL mie_l4 (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

Misses at release
-----------------

- **faults: request_valid_no_reset** (8 of 9 faults caught). The fault,
  taken over from the block's list, removes the reset of the request
  register's valid flop. At three lanes the four-state check catches it
  (``l2_req_ready`` unknown from cycle 606). At four lanes ``make
  l4-xcheck`` passes on the patched copy. The cause, read from the RTL: the
  four-lane branch of ``mie_gf_array`` ties ``request_take`` to 1, so the
  flop's next state, ``accepted | (request_valid & ~request_take)``,
  reduces to ``accepted`` and its old value never reaches the design. A
  probe of the four-state bench that printed the flop and ``request_take``
  at every reset cycle, run on the patched copy, showed the flop 0 and
  ``request_take`` 1 from the first clock edge of the reset at four lanes,
  and both unknown through the reset at three lanes. The fault is therefore
  equivalent at four lanes, and no test at the ports can catch it there.
  It stays in the fault list, listed in ``signoff/pending``, and a pending
  row does not excuse an item at a release.
- **die area goal (listed, not judged as failing).** The goal as locked
  passes (26,695 um2). ``signoff/pending`` lists that the block's rule
  applied to the frozen four-lane synthesis gives 510 rows of 3,570 sites
  (193.860 x 138.780 um) where the locked goal keeps 508 rows of 3,556
  sites (193.104 x 138.240 um); the derivation is in the MADELEINE-MIE
  Specification, section Four-lane derivative.

Release 1.1 in the same clone
-----------------------------

In the same clone, ``make synth`` (85.7 s) built release 1.1's synthesis
into ``build/mie/``. Its netlist is byte for byte release-2's::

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
clone; ``runs/l4-release-inputs.rst`` records that its configurations judge
the same items after the shared settings moved.

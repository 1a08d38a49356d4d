Release 1.1 (release-2)
=======================

Release 1.1 is commit 8038686: the boundary ECO's database, signed off by
``signoff/mie_boundary.toml``. In a clean clone of that commit, beside the
locked files, with ``build/`` linked to an empty folder and an empty HOME,
``make signoff`` ran and then ``signoff run signoff/mie_boundary.toml -j 8
--release``. Both passed, with ``signoff/pending`` empty.

``make signoff`` took 12,455 s (207 min 35 s) and built every stage from
empty. The stages' own times, from the ``time.txt`` of each stage::

    synth: 95.55 s
    floorplan: 56.59 s
    place: 375.07 s
    cts tree: 26.55 s
    cts repair: 961.47 s
    groute: 120.76 s
    route: 4360.62 s
    final: 104.93 s
    eco setup: 721.96 s
    eco hold: 698.84 s
    boundary edit: 735.43 s
    boundary setup: 42.38 s
    boundary hold: 702.64 s

The rest of the step is the report stages, the views, the clock report and
the project's checks, then the two sign-off runs. The project's checks on
release 1.0's database (``build/mie/eco/eco.odb``) and on the boundary
database (``build/mie/boundary/boundary.odb``)::

    check_floorplan: all passed                      (placed, eco, boundary)
    check_slices: 768 registers checked against build/mie/place/slices.rpt, limit 2.0 um, 0 failures
    check_vt: PASS, SLVT is 0.09% of cells, limit 32%     (55,023 cells on eco, 55,025 on boundary)
    SCAN PASS 8 chains, 2462 shift cycles                 (on eco and on boundary)
    check_pins: PASS, every switching port reaches its cells within 20 um
                (1084 switching ports; farthest reach 19.8 um at cph_ctr_block[51])
    check_views: setup at SS: 1081 ports compared, tolerance 5.0 ps, 0 failures (largest 2.14 ps, mdc_rd_addr[27])
    check_views: hold at FF: 1081 ports compared, tolerance 5.0 ps, 0 failures (largest 1.13 ps, l2_req_data[47])
    XCHECK PASS 12 control outputs known in all 915 cycles after reset
    SIGNOFF PASS mie: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS mie_boundary: 31 passed; not applicable: antenna, rebuilt, levels

The release run took 1,378 s. Its report gives ``release: true`` and the
verdict PASS, and it left out no check::

    PASS  lock         1 of 1 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  crossings    2 of 2 items passed
    PASS  bench        14 of 14 items passed
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  frozen       5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       18 of 18 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    figures: bench_sectors_per_kcycle=750 bench_lanes=3 bench_cycles=6443 synth_cells=49686
             die_area_um2=24849 core_area_um2=24505 cell_area_um2=8706.5 wire_length_um=4.384e+05
             power_mw=74.197 period_ns=0.889 setup_slack_ns=0.014105 hold_slack_ns=0.005641
             timed_endpoints=37314 exceptions=2 excepted_endpoints=0 sectors_per_kcycle_at_4_lanes=1000
    SIGNOFF PASS mie_boundary: 31 passed; not applicable: antenna, rebuilt, levels

The ``mie_boundary`` run inside ``make signoff`` printed the same figures.
Release 1.0's configuration on release 1.0's database gave release 1.0's
figures again: setup +18.14 ps at SS, hold +5.21 ps at FF, 8,706 um2 of
standard cells and 74.169 mW.

Equal to boundary-3
-------------------

The release build and the build of runs rebuild-2 and boundary-3 come from
stages of the same content, in different folders. Their files were
compared with ``cmp``: the synthesis netlist, the routed DEF
(``route/final.def``), the ECO stage's DEF, the boundary ECO's setup and
final DEFs, and the views' netlist, LEF and Liberty files at SS and FF are
byte for byte equal. The SPEF files differ only in their ``*DATE`` line.
KLayout's ``strmxor -n=2 -p=50`` on the two boundary GDS files printed
``No differences found`` (299 s). The figures of the targets table
therefore hold for release 1.1 as they were read on boundary-3.

Not done in this run: the ``--release`` run of release 1.0's
configuration, which release 1.0 made (``runs/release-1.rst``); here that
configuration ran inside ``make signoff`` without the release bars.

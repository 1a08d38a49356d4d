Release 1.0 (release-1)
=======================

Release 1.0 is commit 698b1f3. In a clean clone of that commit, with
``build/`` linked to the build folder and an empty HOME, ``make signoff``
ran and then ``signoff run signoff/mie.toml -j 8 --release``. Both passed,
with ``signoff/pending`` empty.

``make signoff`` took 2,611 s. Every stage's inputs had the content of the
runs already built (eco-4 and its views of run views-2), so the stages from
synthesis to the views were up to date and were not run again; the step ran
the clock report, the floorplan check on the placed and on the final
database, the slice, Vt, four-state and scan-shift checks on the final
database, and the sign-off run. Their results::

    check_floorplan: all passed
    check_slices: 768 registers checked against build/mie/place/slices.rpt, limit 2.0 um, 0 failures
    check_vt: PASS, SLVT is 0.09% of cells, limit 32%
    XCHECK PASS 12 control outputs known in all 915 cycles after reset
    SCAN PASS 8 chains, 2462 shift cycles
    SIGNOFF PASS mie: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run took 1,872 s. Its report marks the run as a release run,
and it left out no check::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  crossings    2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       7 of 7 items passed
    PASS  record       18 of 18 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS mie: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures equal those of run eco-4 and lie within the record check's 2%
of ``runs/signoff.csv``: setup +18.14 ps at SS, hold +5.21 ps at FF, 49,686
cells from synthesis, 8,706 um2 of standard cells, 438,370 um of wire and
74.17 mW.

Sign-off's notes on the run are those of eco-4, among them: the DRC deck
ran on 54 of the die's 266 windows; the SRAMs are black boxes taken as their
LEF pins in DRC and LVS, and typical-only in timing and power, so their
paths, the power and the IR drop are estimates; the kit has no LVS deck, so
the GDS's metal and vias were traced to the cells' pins and no device was
extracted; equivalence was compared with ``scan_en`` at 0, without the scan
outputs, and 93 of 27,558 compare points of the RTL comparison rest on
20,000 random cycles; one set of RC rules serves both corners; activity for
power comes from a run without cell delays.

Open at release, each stated in the README: the views check's miss at its
5 ps tolerance (run views-2), hold at FF at the ECO stage's 5 ps margin, and
the estimates that rest on the SRAMs' typical-only views.

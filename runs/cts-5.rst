Clock tree with the scan chains restitched by leaf (cts-5)
===========================================================

``make cts`` on the placed database of commit e4163c5, the same one that
cts-3 used. Two changes in the stage: the scan chains are restitched after the
tree is built, so that neighbouring flops share a leaf clock buffer, and hold
repair may use the kit's ``HB1xp67`` to ``HB4xp67`` delay cells (LVT only).
The hold margin stays at 10 ps and the hold uncertainty at 8 ps.

Cause
-----

The tree was rebuilt up to hold repair in a separate session, and the hold
paths at FF were read before repair. Of the 5,786 endpoints under the 10 ps
margin, 4,200 were scan inputs. All but 7 of these links, which start at a
port or a buffer, joined two flops on different leaves of the tree, and 4,149
of them flops below different clock gates. Not one link between two flops on
the same leaf was under the margin. A typical path::

    Startpoint: u_finalize.g_entry[21].rekey_bit$_DFF_P_
    Endpoint: u_finalize.g_entry[11].slot[5]$_DFF_P_
                     197.95  197.95   clock network delay (propagated)
     1.77   16.79   29.42  227.37 v u_finalize.g_entry[21].rekey_bit$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
            16.79    0.09  227.46 v u_finalize.g_entry[11].slot[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                     241.62  241.62   clock network delay (propagated)
                       8.00  249.62   clock uncertainty
                      -7.10  242.51   clock reconvergence pessimism
                       4.59  247.10   library hold time
                             -19.64   slack (VIOLATED)

.. list-table:: Scan input hold at FF before repair, placement order (ps)
   :header-rows: 1

   * - endpoint
     - launch clock
     - capture clock
     - reconvergence
     - clock to QN
     - hold time
     - slack
   * - ``u_events.g_counter[7].count[29]``
     - 166.2
     - 258.0
     - -7.1
     - 35.1
     - 5.0
     - -62.4
   * - ``u_ctr_cache.u_lookup_queue.g_entry[20].entry_q[12]``
     - 174.1
     - 260.2
     - -9.9
     - 32.1
     - 7.0
     - -58.9
   * - ``u_ctr_cache.wb_data[118]``
     - 177.4
     - 223.1
     - -9.9
     - 37.6
     - 5.1
     - -11.1
   * - ``u_finalize.g_entry[3].stored_value[3]``
     - 187.7
     - 218.3
     - -13.2
     - 28.4
     - 5.4
     - -2.4

Over the 4,149 failing links between clock gates, the clock to QN at FF was
28 to 57 ps (mean 31.3), the SI hold time at most 11.8 ps (mean 5.7) and the
wire about 0.2 ps. With the 8 ps uncertainty the slack at zero skew would have
been at least +10.3 ps, so the links fail on skew alone. The net skew after
reconvergence was 0 to 85 ps, 2,431 of the links between 10 and 20 ps. The
remaining 1,586 endpoints are functional: 656 flop inputs fed from ports with
a zero minimum input delay, 353 flop inputs fed from flops and 577 SRAM
inputs.

Fix
---

``flow/scripts/scan_restitch.tcl`` runs in ``cts.tcl`` once the trees are
balanced and before any repair. It walks each chain from its ``scan_in`` port,
keeps the chain's flops and ports, and orders the flops by the leaf net that
clocks them. The leaves follow a serpentine through bands across the chain's
short side, as in placement, and the flops of a leaf are taken nearest first.
The chain list is written to ``build/mie/cts/scan_chains.txt``, which ``make
signoff`` now gives the scan shift of the final netlist. Each chain is
checked to be clocked from a single port. Two buffers that placement had put
on the old link to ``u_regfile.key_write_flags[1]`` drove nothing afterwards
and were removed.

7,024 of the 8,722 links now stay on one leaf, against 1,717 before. Counted
in the separate session before repair, the endpoints under the margin fell
from 5,786 to 2,598 and the scan inputs among them from 4,200 to 1,009. The
Manhattan length of the scan links grew from 27.5 mm to 36.3 mm.

Two other orders were tried in the same session. Weighing each link from an
early leaf to a later one by its skew at FF left 931 to 1,012 scan inputs
under the margin, against 1,032 without the weight, for up to 4 mm more wire.
The mean arrival of a leaf does not show the derates, which time such a link
5% early at the launch and 5% late at the capture on the clock path below the
common net. Grouping the leaves by the net above them left 413 for 43.6 mm of
wire. Neither was kept.

Results
-------

The stage ran in 559 s on four threads.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-3 (3c4a8f0)
     - cts-5
   * - hold endpoints under the margin before repair
     - 5,772
     - 2,583
   * - cells added by hold repair
     - 11,451 BUFx2
     - 3,017 HB4xp67 and 5 BUFx2
   * - instances
     - 67,069
     - 58,649
   * - design area (um2)
     - 13,228
     - 12,705
   * - setup WNS at SS (ps)
     - 0 (worst +4.6)
     - 0 (worst +0.3)
   * - worst hold at FF (ps)
     - +1.2
     - +8.9
   * - stage time (s)
     - 1,179
     - 559

Note that RSZ-0032 reports 516 hold buffers for this run, while the database
holds 3,022 new ``hold*`` instances. The figure above is the count in the
database. Of those cells, 1,016 drive a scan input directly.

Setup repair stopped at +0.3 ps before hold repair, and the worst setup path
at the end of the stage is the counter SRAM's ``wd_in[14]`` at +0.29 ps, so
little setup slack is left for routing. In cts-3 setup repair had also
stopped just above zero (+0.6 ps).

Checks
------

``check_slices.tcl`` and ``check_vt.tcl`` pass on the clock-tree database
(0 of 768 registers off their sites, SLVT 0.07%). ``make test-place-checks``
and ``make test-scan`` pass on the placed database, which is unchanged.

The scan shift was run on the clock-tree netlist with the new chain list::

    make scan-shift SCAN_ODB=build/mie/cts/cts.odb SCAN_CHAINS=build/mie/cts/scan_chains.txt

It passed on all eight chains (2,462 shift cycles, 287 s of simulation). A
first run of the stage had failed it on seven chains, because the net that had
carried ``scan_out`` still bore the port's name after the port moved to the
new last flop. ``write_verilog`` then merged that net with the port, so the
port had two drivers. The script now renames the old net. With one scan
input disconnected in the database before the tree, the script stops while it
walks the chains (``scan_restitch: 0 scan inputs behind net _08541_``).

Not run: routing, extraction and sign-off timing on this database. Hold was
repaired and reported with the functional SDC only. The shift mode has the same
clock tree, but its timing was not run. The hold margin of 10 ps was left as it is, because the pessimism that it covers,
between this estimate and the block timed flat at the top, is unchanged.

Crash on the current placement
------------------------------

On the placement built from the inputs of commit 7dfa031, with the SRAMs on
the 2.16 um grid, the stage stopped with signal 11 in ``repair_design`` right
after the restitch::

    scan_restitch: 7035 of 8722 links within one leaf of the clock tree
    Signal 11 received
     2# odb::dbITerm::getInst() const
     3# sta::Network::isTopLevelPort(sta::Pin const*) const
     4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
     5# rsz::RepairDesign::repairDriver(...)

The restitch had removed two buffers left driving nothing on the old links of
chain 6 (``wire9026`` and ``wire9027``), through ``odb::dbInst_destroy`` and
``odb::dbNet_destroy``. The timing graph follows such edits through the
database callbacks, but the resizer keeps the list of drivers that it sorted by
level in an earlier command, and a database edit does not mark that list stale.
``repair_design`` walked the old list and read the freed output pins of the two
buffers. Whether that crashes depends on what the freed memory holds, which is
why the earlier runs of cts-5, which removed two buffers as well, got through.

A small session on the placed database shows the same behaviour. After one
``repair_design``, two buffers were bypassed and destroyed through odb, and the
second ``repair_design`` still counted 50,529 drivers and stopped with signal
11 in ``repairDriver``. With the same two buffers taken out by
``remove_buffers`` with their names, which marks the list stale, it counted
50,527 and finished.

The stage now runs in two OpenROAD sessions. ``cts.tcl`` builds and balances
the trees, restitches the chains and writes ``build/mie/cts/tree.odb``.
``cts_repair.tcl`` reads that database in a new session, reads the SDC twice as
before for the port budgets, and repairs. No state of the resizer outlives the
restitch, whatever the restitch removes. ``flow/route.mk`` has a rule for each
session, and ``make cts`` runs both. The repair session finds the macro clock
pins again from their own clock buffers and stops if a macro has none. That
check failed on the first attempt, because ``insert_buffer`` appends a number
to the net name that it looked for, and it fails on the tree database with the
clock pin of ``u_ctr_cache.u_ctr_ram1`` disconnected.

Before repair the figures are the same as in the crashed run (worst setup
-47.82 ps, worst hold -81.95 ps, clk_core 7.3 ps ahead of clk_cfg at SS).

.. list-table:: Stage results (ps, s)
   :header-rows: 1

   * - figure
     - cts-5 (e4163c5)
     - one session (7dfa031)
     - two sessions (7dfa031)
   * - links within one leaf
     - 7,024 of 8,722
     - 7,035 of 8,722
     - 7,035 of 8,722
   * - hold endpoints found by repair
     - 2,583
     - crashed before hold repair
     - 2,309
   * - cells added by hold repair
     - 3,017 HB4xp67 and 5 BUFx2
     -
     - 2,619 HB4xp67 and 5 BUFx2
   * - instances
     - 58,649
     -
     - 58,090
   * - setup WNS at SS
     - 0 (worst +0.3)
     -
     - -1.79
   * - worst hold at FF
     - +8.9
     -
     - +9.4
   * - stage time
     - 559
     - 314 to the crash
     - 754 (229 and 525)

The cell counts are ``hold*`` instances in the database, while RSZ-0032 reports
667. The stage was run twice, the first time with scripts that differed from
the committed ones in comments only, and both runs gave the same log and chain
list. The table shows the second run. The first took 214 s and 405 s. Both
shared the machine with a routing job and with the small sessions above or a
scan shift simulation, so the stage time is only a rough figure.

Setup is not met at the end of the stage. Setup repair reached +4.7 ps, then
hold repair put ``hold9965`` (HB4xp67, 163 ps at SS) on ``wd_in[1]`` of
``u_ctr_cache.u_ctr_ram0``, and the path from ``u_ctr_cache.sweep_state[6]``
ends at -1.79 ps::

    u_ctr_cache.u_ctr_ram0.u_macro/wd_in[1] (fakeram_256x128) 1195.72 1197.51   -1.79 (VIOLATED)
    u_ctr_cache.u_ctr_ram1.u_macro/wd_in[4] (fakeram_256x128) 1195.31 1192.76    2.55 (MET)

It is the only failing endpoint (TNS -1.79 ps). Nothing was changed for it.

``check_slices.tcl`` and ``check_vt.tcl`` pass on the new clock-tree database
(0 of 768 registers off their sites, SLVT 0.04%).

The scan shift passes on the new clock-tree netlist with its chain list, on
all eight chains (2,462 shift cycles, 229 s of simulation)::

    make scan-shift SCAN_ODB=build/mie/cts/cts.odb SCAN_CHAINS=build/mie/cts/scan_chains.txt

Not run: routing and later stages on this database, and timing in shift mode.
The stale driver list is inferred from the stack traces, the driver counts of
the small session and the resizer's source, and was not followed in a
debugger.

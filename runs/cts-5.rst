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

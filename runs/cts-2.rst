Clock tree after the lookup change (cts-2, failed)
==================================================

``make cts`` on commit 096df19, whose front end pushes the counter lookup from
the request register. Placement before it: 49,438 cells, setup slack +51.2 ps
at SS and hold -9.0 ps at FF with ideal clocks.

The tree left setup at -139.8 ps before repair (cts-1: -32.4 ps), which
setup repair cleared to +0.6 ps with 48 resized cells. The setup path that
cts-1 missed on, from the L2 ports to the lookup queue's clock-gate enables,
no longer appears. Hold repair then found 5,772 endpoints and stopped::

    [INFO RSZ-0046] Found 5772 endpoints with hold violations.
        final |       0 |   11126 |            0 |    +6.5% |  -9.141 | -183.357 | u_ctr_cache.u_lookup_queue.g_entry[17].entry_q[12]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 11126 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The endpoints are mostly scan inputs (SI), whose QN to SI links have no logic
and see the skew between neighbouring flops on different clock-gate branches.
cts-1 needed 10,702 buffers and stayed under the default cap of 20% of the
instances; this run did not. The cap was raised to 30% in ``cts.tcl`` and the
stage run again. The better cure, ordering the chains by clock-gate group so
that neighbours share a branch, was not tried.

Second attempt (cts-3)
----------------------

With the cap at 30% the stage finished in 1,179 s: 11,451 hold buffers, setup
met at SS (worst +4.6 ps, TNS 0) and hold met at FF (worst +1.2 ps), all with
estimated wires and the SRAMs' typical views. The design has 67,069 instances
and 13,228 um2 of cells and macros, 54% of the core. Routing has not run on it.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-1 (037ffa0)
     - cts-3 (3c4a8f0)
   * - setup WNS at SS (ps)
     - -8.97
     - 0 (worst +4.6)
   * - worst hold at FF (ps)
     - +9.2
     - +1.2
   * - hold buffers
     - 10,702
     - 11,451
   * - instances
     - 65,814
     - 67,069

After the macro grid change (cts-4)
-----------------------------------

The floorplan of route-2's fix moved every macro onto the 2.16 um grid, and
placement and the clock tree were run again (commit 304a8f5). Placement gave
+74.7 ps of setup at SS with ideal clocks. The tree left -47.3 ps of setup and
-76.5 ps of hold before repair. Setup repair resized 12 cells, and hold repair
found 5,385 endpoints and added 11,033 buffers::

    cts repaired: clk_core at ss, 8393 registers, arrival mean 339.2 min 299.9 max 400.3 ps
    cts repaired: clk_cfg at ss, 337 registers, arrival mean 346.5 min 336.3 max 358.4 ps
    worst slack max 3.92
    worst slack min 7.25
    cts: 66487 instances

The stage took 1,671 s. The hold buffers are still 17% of the instances.

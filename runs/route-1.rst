Routing on the first clock-tree database (route-1, not finished)
================================================================

``make route`` on the clock-tree database of run cts-3 (67,069 instances, of
which 11,451 are hold buffers), with the kit's uniform global-routing
adjustment of 0.25 and a separate ``pin_access`` ahead of global routing.
Neither attempt reached the end of detailed routing.

The first attempt, at 8 threads, spent over 25 minutes in the separate pin
access and was stopped there. A second attempt ran at 4 threads on a variant
database, placed from the same netlist with the SRAM rows rounded to a
different grid. Pin access took 14 minutes before global routing and
14 minutes again inside detailed routing, because the fillers that go in
between change every row. Global routing was clean::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              514629        199869           38.84%             0 /  0 /  0
    M3              708370        274568           38.76%             0 /  0 /  0
    M4              544931        120950           22.20%             0 /  0 /  0
    M5              565150         84933           15.03%             0 /  0 /  0
    M6              396127         61895           15.63%             0 /  0 /  0
    M7              426681         26820            6.29%             0 /  0 /  0

Detailed routing then needed 1 h 46 min and 21 GB to reach 90% of its first
pass, with 13,617 violations open, and the attempt was stopped there::

    Completing 80% with 13617 violations.
    elapsed time = 01:14:01, memory = 21368.66 (MB).
    Completing 90% with 13617 violations.
    elapsed time = 01:45:43, memory = 21338.25 (MB).

Fix. The separate pin access was dropped, since detailed routing computes its
own after the fillers go in. The global routes were moved off M2 and M3, which
held the most demand while M4 to M7 stayed under a quarter full, with
adjustments of 0.6 on M2, 0.45 on M3, 0.2 on M4 and 0.15 above, in line with
the closing notes of the sign-off tool for two other kits. The debug maze log
of detailed routing was dropped as well. The run that followed is route-2.

Not measured: routed timing, DRC and the cause of the slow first pass. The
hold buffers (17% of the instances) add to the router's pins, which is why
the scan chains' hold repair is being reworked.

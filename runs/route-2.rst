Routing stopped on the counter SRAM's pins (route-2)
====================================================

``make route`` at 8 threads on the clock-tree database of run cts-3, with the
global routes moved off M2 and M3 (route-1). Global routing was clean and used
the upper layers as intended::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              253426        118291           46.68%             0 /  0 /  0
    M3              483506        214551           44.37%             0 /  0 /  0
    M4              550272        181859           33.05%             0 /  0 /  0
    M5              636377        125259           19.68%             0 /  0 /  0
    M6              451788         74640           16.52%             0 /  0 /  0
    M7              489621         29211            5.97%             0 /  0 /  0
    Total          2864990        743811           25.96%             0 /  0 /  0

Repair on the global routes started from -21.8 ps of setup and -32.3 ps of
hold, resized 22 cells, added 1,322 hold buffers and ended at -0.55 ps of
setup (TNS -0.57 ps) and +0.92 ps of hold. Pin access took 8 min 21 s and the
first pass of detailed routing reached 10% in under 2 minutes, against
3 min 39 s at 4 threads in route-1. Between 10% and 20% it stopped::

    Failed to find a path between pin u_ctr_cache.u_ctr_ram0.u_macro/rd_out[4] and source aps:
    ( 615 536 3 ) (Idx) / ( 147630 25788 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net u_ctr_cache.ram0_read_data\[4\] in worker
        of routeBox ( 143640 23940 ) ( 147630 27930 ).

Every failing pin belonged to ``u_ctr_ram0``, whose pins face east at
x = 145.9 um. The SRAMs' pins are 24 nm squares on M4, each centred 12 nm
above a multiple of the M4 pitch (48 nm) from the macro's origin, and the M4
tracks lie 12 nm above multiples of the pitch from the die's origin. The
floorplan put the counter SRAMs at y = 24.570 um, a multiple of the row height
(270 nm) but 42 nm off a multiple of the M4 pitch, so no pin was centred on a
track.

Fix. The floorplan now places every macro on multiples of both the row height
and the M4 pitch, 2.16 um. A variant placed that way had earlier run past 90%
of the first pass without this error (route-1). Floorplan, placement and the
clock tree were run again from that change.

Not measured here: routed timing, DRC, and whether ``u_ctr_ram1`` and the
accumulators, also off the M4 pitch, would have failed as well.

Routing on the new macro grid (route-3, stopped)
================================================

``make route`` at 8 threads on the clock-tree database of run cts-4 (66,487
instances, 11,033 of them hold buffers), with the SRAMs on the 2.16 um grid.
Global routing had no overflow::

    M2              253459        121886           48.09%             0 /  0 /  0
    M3              483030        219850           45.51%             0 /  0 /  0
    M4              550215        181300           32.95%             0 /  0 /  0
    M5              636228        137381           21.59%             0 /  0 /  0
    Total          2864341        773981           27.02%             0 /  0 /  0

Repair on the global routes started from -43.2 ps of setup and -38.8 ps of
hold. It ended at +1.6 ps of setup, and hold repair stopped at -3.7 ps on one
scan input (``u_gf_array.three_lanes.carry_q[62]``) with RSZ-0064 after 29
buffers. Pin access took 7 min 9 s. The SRAM pins that stopped route-2 were
routed this time. The first pass of detailed routing took 56 minutes and left
15,823 violations, most of them on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       49    254      0   1000      0    690      0    513
    Recheck              5   2444      0   1769      0    696      0    190
    Short                0    652     17    306     20    480     51    418
    eolKeepOut           0   2232      0    398      0   1220      0    327
    [INFO DRT-0267] cpu time = 07:11:42, elapsed time = 00:56:28, memory = 21475.50 (MB), peak = 23061.13 (MB)

The second pass reached half the die in 42 minutes with 11,752 violations
open. At that rate the route would not have ended before the next pass of the
clock tree was ready, so it was stopped, and routing restarted on the cts-5
database, whose hold repair adds about 2,600 delay cells in place of 11,000
buffers (route-4).

Not measured: routed timing, DRC after the last pass, and whether the
violations would have converged.

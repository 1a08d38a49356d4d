Routing on the restitched clock-tree database (route-4, stopped)
================================================================

``make route`` at 8 threads on the cts-5 database of commit 7627748 (58,090
instances, about 2,600 of them hold delay cells), with hold repair in the
route stage allowed to use the kit's delay cells as well. Global routing had
no overflow::

    M2              253464        119680           47.22%             0 /  0 /  0
    M3              483030        218954           45.33%             0 /  0 /  0
    M4              550215        178173           32.38%             0 /  0 /  0
    M5              636228        129827           20.41%             0 /  0 /  0
    Total          2864346        753015           26.29%             0 /  0 /  0

Repair on the global routes started from -68.5 ps of setup, at the lookup
queue's issue clock-gate enable, and -19.0 ps of hold. Setup repair resized 23
cells and reached +0.008 ps. Hold repair added 300 cells on 316 endpoints,
and the stage reported -0.53 ps of setup and +9.74 ps of hold at the end.
Pin access took 5 min 19 s (7 min 9 s in route-3).

The first pass of detailed routing took as long as in route-3 and left 12%
fewer violations::

    [INFO DRT-0199]   Number of violations = 13890.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       50    239      0    903      0    625      0    422
    Recheck              6   2408      0   1633      0    692      0    176
    Short                0    648     22    238     25    390     52    340
    eolKeepOut           0   2055      0    360      0    790      0    213
    [INFO DRT-0267] cpu time = 07:06:53, elapsed time = 00:56:07, memory = 21560.80 (MB), peak = 23236.74 (MB)

.. list-table::
   :header-rows: 1

   * - figure
     - route-3 (cts-4)
     - route-4 (cts-5)
   * - instances before routing
     - 66,487
     - 58,090
   * - setup after repair on global routes (ps)
     - +1.6
     - -0.53
   * - hold after repair on global routes (ps)
     - -3.7
     - +9.74
   * - pin access (min)
     - 7.2
     - 5.3
   * - first pass of detailed routing (min)
     - 56.5
     - 56.1
   * - violations after the first pass
     - 15,823
     - 13,890

The 8,400 fewer cells did not shorten the first pass, so the hold buffers were
not what made it slow. Its time went mostly into the stretches from 60% to 70%
and from 80% to 100% of the pass (about 11 and 20 minutes), and the violations
lie on M2 to M4, most of them end-of-line keep-outs, shorts and spacing between
wires that the pass left to be checked again. The cause has not been traced to
a region. Placement packs the cells to a target density of 0.62 in rows that
are 42% full, which leaves dense islands beside empty area (see the layout
picture), and a lower target density is the next thing to judge, by the
violation count of the first pass.

A CI rehearsal with 8 jobs shared the machine from 10% to 60% of the first
pass, so its time there may be a little long.

The second pass reached half of its work in 44 minutes with 10,225 violations
open (route-3: 11,752 at the same point after 42 minutes), and the run was
stopped there, since it could not have ended in the time left::

    Completing 50% with 10225 violations.
    elapsed time = 00:44:21, memory = 24154.84 (MB).

A placement and clock-tree rerun that checked a change of the scan scripts
also shared the machine during this pass. Not measured: routed timing, DRC after the last pass, antennas, GDS,
and everything in sign-off that needs a routed database.

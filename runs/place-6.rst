Lower placement density, and cell padding (place-6, place-7)
============================================================

Two placements of the frozen netlist, each taken through the clock tree, the
global-route stage and the start of detailed routing at 8 threads, to judge
them against route-4 and route-5 by the router's first pass. Both started from
the floorplan of commit 8f4e87a.

place-6: target density 0.50
----------------------------

``PLACE_DENSITY_MARGIN`` 0.08 in place of 0.20, so that the placer's target
density is 0.50 over rows that the cells fill to 42%, in place of 0.62.

- Placement: setup +63.4 ps with ideal clocks (+74.7 at 0.62), hold -7.9 ps,
  in 798 s. Slices, Vt share and the floorplan check pass on it.
- Clock tree (cts tree 248 s, repair 366 s): 58,451 instances, setup +1.73 ps,
  hold +9.37 ps, design area 12,699 um2 (cts-5: -1.79 ps, +9.36 ps, 12,636).
- Global routing: no overflow. M2 55.2%, M3 50.0%, M4 34.1%, M5 19.2%, M6
  12.1%, M7 4.7% of the adjusted resources (route-4: 47.2, 45.3, 32.4, 20.4,
  16.2, 6.8). Repair on the global routes started from -26.0 ps of setup and
  ended at +0.17 ps of setup and +9.83 ps of hold.

place-7: one site of padding on each side of every cell
-------------------------------------------------------

A trial on a branch of its own: every cell padded by one site (54 nm) on each
side in global placement and in every legalization, with the target density
taken over the padded area (0.57, which is 0.49 for the bare cells). It was
not adopted, and the padding is not in the repository.

- Placement: setup +39.8 ps, hold -8.6 ps.
- Clock tree: 58,502 instances, setup -1.69 ps, hold +9.89 ps.
- Global routing: no overflow, M2 57.3%, M3 53.4%, M4 36.9%. Repair ended at
  -5.66 ps of setup (TNS -23.4 ps) and +6.59 ps of hold.

First pass of detailed routing
------------------------------

::

    progress   route-5 (0.62)        place-6 (0.50)        place-7 (padded)
    pin access 00:05:53              00:03:56              00:00:13
    10%        00:01:47              00:01:21              00:01:19
    20%        00:04:08              00:03:17              00:03:10
    30%        00:05:56  3243        00:04:34  2891        00:04:22  3189
    40%        00:11:03              00:08:25
    50%        00:15:22              00:10:14
    60%        00:18:43  5326        00:12:39  5224
    80%                              00:22:52  7489

The place-7 run shared the machine with place-6 from place-6's 60% on, and
both were stopped after these points to free the memory (34 GB in use). The
padding cut pin access to seconds, because cells that no longer abut share
their access patterns, but the first pass kept place-6's pace with 10% more
violations at the first count, and setup after repair was 5.8 ps worse. The
lower density took the first half of the pass from 15 to 10 minutes with 11%
fewer violations at the first count and better setup, so it was adopted
(commit 761979c, whose message calls this run place-5), and routing restarted on it at 14 threads (route-6).

Not measured: either trial's first pass to its end, and a density below 0.50.

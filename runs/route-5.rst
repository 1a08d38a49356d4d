Fillers after detailed routing (route-5, stopped)
=================================================

``make route`` at 8 threads on the cts-5 database (58,090 instances), with the
route stage split in two (``groute.tcl`` writes ``route/grt.odb``, and
``route.tcl`` routes from it) and the fillers and decaps placed after detailed
routing instead of before. The global-route stage gave the same figures as in
route-4, to the last digit: no overflow, -0.53 ps of setup and +9.74 ps of hold
after repair, in 376 s.

The question was whether the fillers, placed ahead of the router in route-3 and
route-4, made its first pass slow. They did not. Pin access took 5 min 53 s
(5 min 19 s in route-4), and the first pass kept route-4's pace::

    pass progress    route-4 elapsed   route-5 elapsed   route-5 violations
    10%              00:01:39          00:01:47          0
    20%              00:04:09          00:04:08          0
    30%              00:06:03          00:05:56          3243
    40%              00:12:03          00:11:03          3243
    50%              00:16:39          00:15:22          3243
    60%              00:20:49          00:18:43          5326
    70%              00:32:17          00:28:49          5326

Memory at 30% was 15.0 GB against 17.2 GB with the fillers in. The run was
stopped at 70% of the first pass, to give the machine to the lower-density
placement of place-6. The fillers stay after detailed routing, as in the stock
flow.

Not measured: anything after the first pass.

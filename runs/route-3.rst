route-3: routing of the closing build
=====================================

The ``make route`` and ``make final`` part of the closing ``make signoff``
(signoff-3), on 4_cts of cts-3: global routing with repair, then detailed
routing on 12 threads.

Global routing (``5_grt``, 2,930 s, slowed by ECO trials beside it)
--------------------------------------------------------------------

No overflow on any layer (M2 20.3%, M3 25.1%, M4 8.1%, M5 6.9%, M6 7.1%,
M7 1.0% of their resources), 782,152 um of global routes over 91,509
nets::

    Slack at global route
      slow setup WNS    -69.2 ps  TNS   -12535.5 ps  hold WNS     17.5 ps
      fast setup WNS    117.6 ps  TNS        0.0 ps  hold WNS      0.0 ps
    Slack after repair at global route
      slow setup WNS    -62.1 ps  TNS    -1987.4 ps  hold WNS     17.5 ps
      fast setup WNS    184.8 ps  TNS        0.0 ps  hold WNS      8.0 ps
    [INFO RSZ-0038] Inserted 67 buffers in 67 nets.
    Slack after buffering long nets
      slow setup WNS    -70.4 ps  TNS    -4869.0 ps  hold WNS     17.5 ps
      fast setup WNS    184.8 ps  TNS        0.0 ps  hold WNS      5.4 ps

Buffering the nets over 120 um cost 8.3 ps of setup here (12.5 ps in
route-2). The step stays: it serves the ECO round, whose repair cannot
rebuffer a net on the routed database.

Detailed routing (``5_route``, 3,123 s on 12 threads)
-----------------------------------------------------

Pin access, then seven router iterations; 613,094 um of wire::

    Routing DRC markers after detailed routing: 0
    Antenna violations: 0 nets

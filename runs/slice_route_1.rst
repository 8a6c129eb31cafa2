Slice route 1
=============

Level ``transit_slice``, RTL of commit 1d49263, flow of commit 05d6f71 before ``SLEW_MARGIN``
was added, 8 threads. From the placed database: clock tree 2 minutes 8 seconds, global route
3 minutes 16 seconds, detailed route 46 minutes 28 seconds, fill and GDS 1 minute 54 seconds.
It showed that the slice routes clean and how far its timing, slew and drop are from sign-off.

Clock tree
----------

The first tree hung the macros' clock pins on level-2 tree nets. The two clock pins of a macro
sit at its far top, about 35 um from the flops, and came out 40 ps late, so hold repair took
3,766 buffers (``u_bucket.u_macro/wclk`` hold -44.1 ps). The macros now leave the tree before
CTS and join the register tree after it through a BUFx8 tap beside a branch buffer and a
BUFx16f at their pins. Clock wires are estimated on M5. The mean register clock arrival is
296 ps at SS, 210 ps at TT and 162 ps at FF, with 35 ps of skew and port registers 14.9 ps from
the mean.

Sign-off of timing and layout
-----------------------------

``signoff run signoff/transit_slice.toml --only timing,layout``: placement, macros, grid,
routing, power, corners, parasitics, sdc, constrained and exceptions pass, with 0 router
violations. DRC and LVS pass in a separate run (36 of 112 windows, as the kit's rule for large
dies gives). Four checks fail::

    slack fail       setup/func/SS | -0.000786 ns (at least 0), req_data[34] to
                     u_request.request_data[34]$_DFF_P_/D; 2 of 8267 endpoints miss
    clocks fail      slew/func/TT | 60.967 ps (at most 60), u_queue.g_slot[28].key[14]$_DFF_P_/CLK;
                     4 of 3809 pins over
    electrical fail  slew/func/SS | 26 pins over; worst place4034/A 0.3341 ns (at most 0.32)
    ir fail          drop/VDD | 1.0994 % (at most 1), 7.7 mV at clkbuf_macro_u_spill1_u_macro
                     drop/VSS | 1.2024 % (at most 1), 8.42 mV at clkbuf_macro_u_spill1_u_macro

The request inputs count from the mean clock arrival with a minimum delay of 0, so each carries
about six hold buffers sized at the fast corner, which cost about 200 ps at the slow one. The
slew misses are on the ``scan_en`` tree (a BUFx10 with 78 loads) and on the flops behind one
queue slot's clock gate. The drop peaks at the macro clock buffer beside ``u_spill1`` at the
top of the grid, where the macros draw 52.6 of the slice's 60 mW.

========================== ============= ================
Figure                     Placement 1   Route 1
========================== ============= ================
WNS at SS                  +75.5 ps      -0.79 ps
TNS at SS                  0             -0.89 ps
hold at FF                 -1.5 ps       +4.9 ps
placed cells               22,873        25,326
utilization                53.4%         58.3%
wire length                              180,639 um
power (workload)                         60.0 mW
IR drop VDD / VSS                        1.10% / 1.20%
========================== ============= ================

.. image:: images/slice_route_1.png

The next run adds denser straps where the macros draw, smaller clusters behind the clock gates,
a buffered ``scan_en`` tree and an ECO stage for the last setup miss. Not run on this database:
the function, logic and gate-level checks.

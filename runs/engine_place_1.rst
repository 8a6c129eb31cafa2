Top placement 1
===============

Level ``transit_engine``, RTL of commit 2fcd7d2, flow of commit c37e3d8, slice views written
from the slice's clock-tree database, 4 threads. Synthesis, floorplan and placement took
8 minutes 30 seconds, the flow's placement repair 1 minute 56 seconds. It showed that the top's
own logic is about twice its estimate and that the 24 um strip cannot route it.

Floorplan
---------

The die is 591.84 x 195.48 um (3.03:1), derived from the slice outline of 135.97 x 75.87 um,
with channels of 11.99 um between columns and 11.88 um between rows and a 24.03 um strip. The
register file was placed in the centre group beside version control, the shadow and the
counters, because its bucket-write and counter-read paths missed by 1 ns from the west end.

Result
------

::

    Placement report: 37110 cells, 5266 um2, 4832 scan flops, 26.7% SLVT
    worst slack max -284.4            (before repair)
    Startpoint: u_version_control/version[0]$_SDFFE_PP0P_
    Endpoint: u_bucket_shadow/g_row[28].stored_stamp[5]$_DFF_P_

After the flow's repair the worst setup is -93.8 ps (TNS -0.97 ns), on the APB crossing bound
from ``held_wdata`` to ``access_data`` (1,051 ps against 1,000 ps), and -3.1 ps in the ``clk``
group. The path from V through the stamp adder into the 1,536 data pins of the shadow was
removed in the RTL after this run (commit 04d4b06). Hold at FF is met after 1,323 buffers on
the ``pclk`` scan links, which carry the clock's 300 ps hold uncertainty.

A global-route trial overflows heavily in the strip (147,907, mostly M2 to M4) with the first
revision's pins, because 37,000 cells and about 1,300 pins share a 24 um strip that was sized
for 17,000 cells. The revision 2 trial (results at the east end in the order 6 7 4 5 2 3 0 1)
adds about 6%, so its path figures rest on routing detours and do not yet test DR-9 or DR-10.

========================= ============ =============
Figure                    Plan         Run
========================= ============ =============
own synthesized cells     17,000       34,404
own placed cells                       37,233
band utilization          56%          55.1%
SLVT share                at most 35%  26.6%
WNS at SS after repair    -50 ps       -93.8 ps
========================= ============ =============

.. image:: images/engine_place_1.png

Not run: clock tree, routing, and the revision 2 trial on a routable placement.

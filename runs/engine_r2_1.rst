Top revision 2, run 1
=====================

Level ``transit_engine``, revision 2, ``make engine-eco-r2 ENGINE_VARIANT=pins_eco ECO_THREADS=3``
with the ECO scripts of commit 9ed4a70, on the routed top of top route 4 after top swap ECO 1
(variant ``pins_eco``) and the slice views of slice revision 2. Three threads only, beside the
detailed routing of top route 5.

Edit session
------------

From ``7_eco_r2.log`` (about 10 minutes, 421 s of it in the incremental global route)::

    Top r2 ECO: 264 result pins from x = 527.504 to 590.604 um, pipelines 0 1 2 3 4 5 6 7 west to east
    Top r2 ECO: worst result port setup -190.4 ps, hold 223.5 ps
    Top r2 ECO: worst result port setup -35.2 ps, hold 184.2 ps
    Top r2 ECO: 868 cells added, 16 resized, 358 moved, 0 removed, 1242 of 36717 top cells (3.38%),
      1690 nets routed again

The change stays within the 12% that the top may change. The result ports still miss by 35.2 ps
on the ECO's own estimate, because the result registers' frozen clock arrives about 120 ps after
the reference, and the worst setup of the whole top in ``func_r2`` reads -86.2 ps there.

Route session
-------------

The earlier top ECO had stopped its detailed route on two SE pins of frozen scan flops
(DRT-1231). The stop comes from the frozen wiring, not from the ECO: an incremental route of the
unchanged database stops on the same pins, whose scan-enable wires were split exactly on an edge
of the router's workers beside the pin's V1 shape. The route session now opens such wires first
(7 nets here) and routes in a session of its own, since a stopped router leaves the block without
the wires of every net. The first pass stayed incremental, with 1,698 nets open:

========== ===========
Iteration  Violations
========== ===========
0          20,787
1          5,615
2          4,540
3          1,889
5          1,120
9          541
12         374
13         243
15         239
========== ===========

The route was stopped at its 16th iteration, when the working session ended, with about 240
violations left and falling slowly, so this run wrote no database, GDS or sign-off. The
resistance-aware global routes of the changed nets crowd M4 and M6, where most of the first
pass's shorts were. Still open: the route to zero violations, the result ports' setup, the
frozen-table and change checks on a written database, and the revision's sign-off.

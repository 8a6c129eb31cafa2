Top revision 2, run 4
=====================

Level ``transit_engine``, revision 2, ``make engine-eco-r2 ENGINE_VARIANT=base_eco_drc_eco`` at
commit bbab4db (12 threads), on the release database of the first revision of the present RTL
(top route 11's ``base_eco_drc_eco``) and the slice views of slice route 5's revision 2 ECO,
beside the first revision's sign-off, own checks and hand-off views.

Edit session
------------

From ``7_eco_r2.log`` (8 minutes)::

    Top r2 ECO: the 8 slices take the revision 2 abstract from views_r2/transit_slice.lef
    Top r2 ECO: 264 result pins from x = 527.504 to 590.604 um, pipelines 0 1 2 3 4 5 6 7 west to east
    Top r2 ECO: 258 repeaters of the result nets spread along their new routes
    Top r2 ECO: worst result port setup -190.5 ps, hold 176.6 ps
    Top r2 ECO: worst result port setup -31.5 ps, hold 172.8 ps
    Top r2 ECO: global route 332 s, wires of 0 of 1555 changed nets left to destroy
    Top r2 ECO: 1555 changed nets estimated from their global routes, 12 of them detours
    Top r2 ECO: detour net1402, 295.3 um of route for 105.0 um between its pins
    Top r2 ECO: 574 cells added, 63 resized, 592 moved, 0 removed, 1229 of 36777 top cells (3.34%), 1555 nets routed again
    Top r2 ECO: worst result port setup -31.4 ps, hold 173.1 ps

The incremental global route has no overflow and sends 12 of the 1,555 changed nets round (top
revision 2 run 3 on top reroute 3: 178 of 1,472), but the repair at its 40 ps margin leaves the
result ports at -31.5 ps on placement parasitics and -31.4 ps on the changed nets' global routes
(run 3: +15.1 ps). The worst result path runs from ``u_result_registers`` through three repeater
stages of about 100 um each to ``res7_data[29]`` (arrival 1,115.2 ps).

Route session
-------------

Attempt 1 (``7_eco_r2_route_1.log``) opened two frozen scan-enable wires split on a worker edge
and routed 1,557 nets; 78 minutes in, in its first pass, it stopped on a pin without an access
point (DRT-1231 at ``u_bucket_shadow/g_row[69].stored_stamp[3]``'s D pin, a frozen net). Attempt
2 (``7_eco_r2_route_2.log``) opened that pin's net (``net1512``) as well and routed 1,558 nets.
The router's count after the first pass and each iteration::

    10640 2203 1734 807 515 366 330 286 236 229 178 110 98 90 81 42 21 21 11 11 11

The detailed route took 15,092 s (4 h 12 min; the first pass about 1 h 20 min and iteration 1
about 1 h 15 min, each over every worker of the die, the later iterations 3 to 25 minutes), and
11 markers are left after the 20th iteration (``base_eco_drc_eco_r2/6_1_fill_drc.rpt``), none on
the ECO's result nets: 6 in the bucket shadow (M3 spacing of ``_2707_`` and ``net4119`` to the
supplies, the M4 spacing of ``g_row[218].row_clock`` to VSS, an M4 short between ``_2014_`` and
``_2402_`` and an M2 short between ``_2212_`` and ``_2368_``), the same places as the first
revision's markers, and 5 in the version counters (M3 spacing of three nets to a supply, an M3
short between ``_10026_`` and ``_10040_`` at (388.33, 33.07) um and a V4 cut spacing), near the
first revision's two there.

Final report and GDS
--------------------

The stage's final report ran (6 minutes), and its GDS merge then stopped: KLayout's DEF reader
reads every LEF beside the DEF, and the ECO had left its copy of the revision 2 slice abstract
(``transit_slice_r2.lef``, read under a library of its own for the slices' ``swapMaster``) in the
results folder, so the merge met a second ``transit_slice`` macro ("Duplicate MACRO name"). The
ECO script now writes that copy into a folder of its own (``r2_abstract/``); the copy of this run
was moved there by hand and the flow's ``do-gds`` step run again on the same database, which is
what the corrected script gives.

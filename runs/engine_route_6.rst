Top route 6
===========

Level ``transit_engine``, on a new machine with an empty build folder. The slice was rebuilt by
the first steps of ``make signoff`` at commit 9916e3f (``slice-finish``, ``slice-eco`` and
``slice-views`` of variant ``release``), and the top by ``make engine-finish`` (12 threads) with
the grid of commit 9916e3f through global routing and the grid clean-up of commit 3910e1f before
detailed routing (see below). Everything else of the flow is that of top route 5.

Slice, both revisions
---------------------

The rebuilt slice ``release_eco`` gives the same figures as slice route 4 (``runs/signoff.csv``
unchanged by ``--record``), and its whole ``signoff run`` ends in SIGNOFF PASS (28 passed).
The slice's revision 2 ECO (``make slice-eco-r2``) rebuilt on it also ends in SIGNOFF PASS
(29 passed), and ``make handoff-transit_slice_r1`` and ``make handoff-transit_slice_r2`` wrote
both revisions' hand-off views.

Cause of the V8.AUX.1 markers
-----------------------------

Top route 5 had 51 V8.AUX.1 markers (V8 not inside M8 and M9) at x = 290.27 um. The floorplan's
grid shows the cause. The M9 straps are 0.46 um wide on a 1.08 um pitch (VSS from x = 0.37 um,
VDD from 1.45 um), and the core grid's M8 straps end 0.04 um beyond the slice grid's halo, so
0.54 um from a slice edge with the halo of 0.5 um. East of ``u_slice2`` and ``u_slice3``
(x = 289.71 um) that end, at 290.25 um, fell 0.02 um inside the VSS strap from 289.81 to
290.27 um, and pdngen put a via in that sliver whose 0.040 um cuts are wider than its own metal.

The first build of this route (commit 9916e3f) took the halo to 0.2 um, from a wrong reading of
the M9 positions. A probe of its floorplan that looks for V8 cuts outside the M8 and M9 straps
then found 284 cuts at x = 5.769 um, west of ``u_slice0`` and ``u_slice1``: the M8 end at
5.809 um fell 0.039 um inside the VDD strap from 5.770 um, and the vias there
(``via8_9_38_460_4_1``) have 0.038 um of M9 over 0.040 um cuts. With the eight slice edges at
their different phases to the 1.08 um M9 pitch, no halo keeps every M8 end out of such a
sliver.

Fix: ``flow/engine/grid_via_cleanup.tcl`` runs before detailed routing (``PRE_DETAIL_ROUTE_TCL``)
and removes every grid via with a cut outside its own metal. Here it removed 71 of 168,611 grid
vias, all at x = 5.769 um; the straps there overlap without a via and each keeps its other
crossings. The detailed route was started again from the global route of the first build, which
the clean-up does not change (no placement, tree or global route step reads the V8 cuts).

Placement, tree and global route
--------------------------------

After the tree: setup +1.16 ps and hold -12.0 ps on placement parasitics, as in top route 5.
Global routing: 0 overflow, 875,838 um of wire, M7 at 5.84% of its capacity, and with the
global routes' parasitics (``5_global_route.rpt``) wns -38.94 ps and tns -1,632 ps (top route
5: -24.46 and -459). The after-tree figures equal top route 5's, and the channel grid of the
narrower halo is the only input that differs up to global routing.

Detailed routing
----------------

The grid clean-up logged ``Grid clean-up: 71 of 168611 grid vias removed``. The router gave
37,915 violations after the first pass (37,041 in top route 5), 15,501 after the first
iteration, 212 by the 13th, 116 by the 19th and 19 when it stopped at its 20th (18 in top
route 5), from 01:20 to 04:31 beside the slice's sign-off runs, its revision 2 ECO and hand-off
(three to four threads). The markers: 9 metal spacings, 6 end-of-line keep-outs, 2 end-of-line
spacings and 2 shorts, all in the counter band between x = 342 and 396 um but one at
(45, 18) um.

Final report of variant ``base`` (``6_finish.rpt``, extracted, slow corner)::

    tns max -1034.39
    wns max -73.93
    max slew violation count 1165
    max cap violation count 1
    setup violation count 60
    hold violation count 0

Sign-off
--------

``signoff run signoff/transit_engine.toml -D engine=base -j 8 --record`` (commit 3910e1f), beside
the routed ECO below::

    OPEN  electrical   1 of 13 items passed
            fail slew/func/SS: 1165 pins over; worst u_version_control/_1613_/A1 1.408 ns
              (at most 0.32), wire4011/A 1.34 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst
              u_bucket_shadow/g_row[114].stored_stamp[2]$_DFF_P_/QN 55.94 fF (at most 46.08)
    OPEN  slack        29 of 30 items passed
            fail setup/func/SS: -0.07393 ns (at least 0), u_version_counters/read_select_q[2]$_DFF_P_/QN
              to u_version_counters/read_count[20]$_DFF_P_/D; 57 of 11458 endpoints miss, by 1.01 ns in all
    OPEN  lvs          6 of 7 items passed
            fail shorts: 2 shorts: VDD to u_version_counters/_09878_,
              u_version_counters/_04907_ to u_version_counters/_04941_
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed

    OPEN  routing      4 of 10 items passed
            the router's 19 markers (6 Lef58EolKeepOut, 2 Lef58SpacingEndOfLine, 9 M3 spacing, 2 shorts)

The run had passed lock, placement, size, grid, structure, design, equiv, crossings, macros,
parasitics, corners, coverage, bench, power, gatesim, constrained, exceptions, sdc and mutants
as well, but drc, rtl, levels, goals and record had not finished after 40 minutes when the
working session ended, so the run has no verdict and wrote no figures.

Setup improved from -142.0 to -73.9 ps against top route 5 with the same placement and tree,
from a different detailed route of the counter band; the worst path was not read. Hold, clock
slew, port-register skew and IR drop pass.

Routed ECO stage
----------------

``make engine-eco-route ENGINE_VARIANT=base`` (commit 3910e1f, 12 threads), beside the sign-off
run, is the first run of the stage as an edit session followed by detailed-route sessions of
their own. Its edit session (``7_eco_route.log``)::

    Top routed ECO: 17 nets named in .../base/5_route_drc.rpt
    worst slack max -73.93
    worst slack min 3.15
    Top routed ECO: 101 clock gates sized up
    [INFO RSZ-0038] Inserted 904 buffers in 930 nets.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    Top routed ECO: repaired, before legalization
    worst slack max 10.52
    worst slack min 11.48
    tns max 0.0
    Top routed ECO: legalizing within 177 um
    Top routed ECO: 907 cells added, 138 resized or moved, 0 removed, 2241 nets to route again
      (0 rewired, 17 named by the router's report)
    Top routed ECO: 7 routed nets opened at worker edges

Legalization moved cells by 1.1 um on average and 157.9 um at most. The incremental global
route of 1,962 nets was still running after 12 minutes when the stage was stopped, to leave the
cores to the test command before the working session ended, so there is no database, detailed
route or sign-off of the ECO yet.

![Top route 6](images/engine_route_6.png)

The picture shows the band of the top's own logic along the south edge and M7 (pink) running
north over the south slices, as in top route 5.

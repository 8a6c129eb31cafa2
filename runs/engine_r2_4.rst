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

Change check and sign-off
-------------------------

``make check-eco-r2 check-eco-r2-fails ENGINE_VARIANT=base_eco_drc_eco`` passes: the top changes
1,229 of 36,777 cells (3.34%, at most 12%: 63 resized, 592 moved, 574 added, 0 removed), the 264
result pins move along the south edge, and the outline, the 8 macros, the other pins, the 725
clock nets and the 4,849 registers are unchanged; the slice's ECO changes 363 of 23,428 cells
(1.55%, at most 3%); the check fails on both planted faults.

``signoff run signoff/transit_engine_r2.toml -j 12 --record`` at commit ff51031 (37 minutes)::

    OPEN  macros       6 of 7 items passed, 152 s
            fail lef/transit_slice: 6 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on SLVTN and 1 more
    PASS  equiv        6 of 6 items passed, 155 s
    OPEN  electrical   7 of 13 items passed, 177 s
            fail slew/func_r2/SS: 556 pins over; worst u_bucket_shadow/g_row[251].stored_differs$_DFF_P_/SE 0.4749 ns (at most 0.32)
    OPEN  slack        28 of 30 items passed, 183 s
            fail setup/func_r2/SS: -0.018126 ns (at least 0), u_version_counters/read_select_q[0]$_DFF_P_/QN to u_version_counters/read_count[23]$_DFF_P_/D; 9 of 11458 endpoints miss, by 0.08016 ns in all
            fail output_setup/func_r2/SS: -0.087061 ns (at least 0), u_result_registers/result_data[162]$_DFF_P_/QN to res5_data[2]; 20 of 310 endpoints miss, by 0.6526 ns in all
    PASS  frozen       6 of 6 items passed, 273 s
    PASS  gatesim      24 of 24 items passed, 567 s
    FAIL  lvs          6 of 7 items passed, 840 s
            fail shorts: 3 shorts: u_bucket_shadow/_2014_ to u_bucket_shadow/_2402_, u_bucket_shadow/_2212_ to u_bucket_shadow/_2368_, u_version_counters/_10026_ to u_version_counters/_10040_
    OPEN  routing      4 of 11 items passed, 1204 s
    PASS  mutants      2 of 2 items passed, 1412 s
    OPEN  drc          3 of 5 items passed, 2202 s
            fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (33.60, 22.92) in transit_engine, (33.60, 22.94) in transit_engine
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances [...] : 23nm' at (45.09, 35.54) in transit_engine
    figures: [...] setup_slack_ns=-0.087061 hold_slack_ns=0.007042 [...] power_mw=499.11 [...]
    SIGNOFF FAIL transit_engine_r2 (not signed off): 24 passed; failed: lvs; open: macros, routing, drc, slack, electrical; not applicable: antenna, rebuilt, faults, record

The other items pass: lock, placement, size, grid, design, structure, bench, parasitics,
crossings, corners, coverage, power, rtl, ir, exceptions, clocks, constrained and sdc. The lvs
row was missing from the pending list, so lvs fails outright; the list now carries it. The result
ports miss by up to 87.1 ps after extraction, against -31.4 ps on the ECO's global-route
estimate; a version counter path inside the top, which the first revision meets (+5.2 ps), misses
by 18.1 ps after the router's passes in the counters' box.

``make flat-timing FLAT_REVISION=r2`` (slice route 5's revision 2 netlist in each copy)::

    flat-timing: transit_engine func_r2 SS: setup -81.1 ps (TNS -647.4 ps), hold 34.7 ps (TNS 0.0 ps); across the slice boundary setup -18.0 ps in, 58.4 ps out, hold 50.5 ps in, 36.0 ps out
    flat-timing: transit_engine func_r2 FF: setup 87.5 ps (TNS 0.0 ps), hold 4.5 ps (TNS 0.0 ps); across the slice boundary setup 214.0 ps in, 371.5 ps out, hold 8.7 ps in, 14.7 ps out
    flat-timing: transit_engine shift SS: setup 153.3 ps (TNS 0.0 ps), hold 34.7 ps (TNS 0.0 ps); across the slice boundary setup 1782.0 ps in, 1953.0 ps out, hold 50.5 ps in, 36.0 ps out
    flat-timing: transit_engine shift FF: setup 567.0 ps (TNS 0.0 ps), hold 4.5 ps (TNS 0.0 ps); across the slice boundary setup 2100.0 ps in, 2172.7 ps out, hold 8.7 ps in, 14.7 ps out
    flat-timing: FAIL, transit_engine func_r2 SS setup -81.1 ps

What it decided
---------------

The revision 2 ECO runs on the present release database within its change limits and keeps its
result nets off the detours of run 2, but its repair margin does not cover the loss from the
global-route estimate to extraction (-31.4 to -87.1 ps), and the router's passes over the die
leave the first revision's crowded places with markers again. Revision 2 is not signed off.

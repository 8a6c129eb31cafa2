Top route 11
============

Level ``transit_engine``, the RTL with the register file's reset changes (commit bda10db), on top
route 10's clock tree (the counters' box at 58%), with M4 and M6 derated by 10% in place of the
platform's 25% for global routing (``ENGINE_GRT_M4_M6_ADJUSTMENT=0.10``, now the default of
flow/engine/grt_layers.tcl, which every global route of the top sources).
12 threads.

Why top route 10 overflowed
---------------------------

``scripts/grt_free_tracks.py`` reads the global router's grid that top route 10 left in its
``5_1_grt-failed.odb`` (capacity less usage a gcell, blockages and derates counted as usage)::

    column (south slice)        | strip, horizontal            | strip, vertical              | band, horizontal             | over the slice, M7
    u_slice0 x    6.0 to  142.0 |   13.4 free,  26.4% at 6 or less |   20.5 free,  13.8% at 6 or less |   23.3 free,   0.0% at 6 or less |    3.1 free,  83.6% at 6 or less
    u_slice2 x  153.8 to  289.7 |   15.0 free,   2.6% at 6 or less |   25.5 free,   0.0% at 6 or less |   23.4 free,   0.0% at 6 or less |    3.0 free,  84.4% at 6 or less
    u_slice4 x  301.5 to  437.5 |    5.8 free,  75.0% at 6 or less |   15.8 free,   6.4% at 6 or less |   22.8 free,   0.0% at 6 or less |    3.0 free,  84.0% at 6 or less
    u_slice6 x  449.3 to  585.2 |   19.4 free,   1.2% at 6 or less |   26.1 free,   0.0% at 6 or less |   23.5 free,   0.0% at 6 or less |    3.0 free,  84.4% at 6 or less

The strip under ``u_slice4`` is the one place short of horizontal tracks: 5.8 free a gcell on
M2, M4 and M6 together, three quarters of its gcells at 6 or less, and 0 to 6 across the counters'
box (x 309 to 435.5 um), against 16 to 23 east of x 430 um. The counters' box sits there, and the
request, broadcast and result buses of the four east slices cross it from the core band. The band
between the rows and the M7 columns over the slices had room: at the two overflowing gcells (x
420.1 um, y 102.6 to 103.7 um) the M7 columns on either side had 8 of 9 tracks free from y 103 um
to the slice's north edge.

The two nets show how the shortage ends over a slice. ``net2095`` runs from the long-wire buffer
``wire2096`` (BUFx6f at x 386.8 um, y 33.3 um, inside the counters' box) to ``u_slice5``'s
``bcast_bucket_index[7]`` at x 386.6 um. Its straight column is taken by the slice grid's M7 strap
at x 386.3 to 386.9 um, and the box around the buffer has no free horizontal track, so the router
took it south to y 3.4 um, east on M6 to x 420.7 um, up M7 over ``u_slice4``, across one gcell to
x 420.1 um and on to the band, and west on M2 to the pin. ``event_version[31]`` crossed it the
other way in the same gcell. The one-gcell jog costs one overflow on a gcell without horizontal
capacity, and every other way out of the box cost at least as much in the router's negotiation,
so 60 extra iterations moved the jogs between slices (``u_slice6`` at x 568.3 um earlier) without
removing them.

The fix
-------

M4 and M6 carry no cell pins; the grid's straps and via stacks on them are obstructions that the
router counts apart from its derate. The flow now derates the two layers by 10%
(flow/engine/grt_layers.tcl), which gives about 2 more tracks a gcell in the strip. Over the
slices both layers are blocked anyway, so the change acts in the strip, the channels and the band
between the rows. M2, which holds the cells' pin access, keeps the platform's 25%.

Global route
------------

``make engine-grt-trial ENGINE_VARIANT=c58 ENGINE_GRT_TRIAL_VARIANT=c58_h10
ENGINE_GRT_TRIAL_REPAIR=hold ENGINE_GRT_M4_M6_ADJUSTMENT=0.10`` on top route 10's tree (the trial
runs the flow's own global-route step; hold is the flow's repair), then copied with its tree and
earlier stages into variant ``base``, which the flow's defaults now build::

    Global route: M4 and M6 derated by 0.10
    Layer    Resource    Demand    Usage (%)    Max H / Max V / Total Overflow
    M2       1153128     270834    23.49%       0 / 0 / 0
    M4       1195961     254768    21.30%       0 / 0 / 0
    M6        838482     144721    17.26%       0 / 0 / 0
    M7       3265932     188171     5.76%       0 / 0 / 0
    Total    8592602    1167412    13.59%       0 / 0 / 0
    Total wirelength: 755547 um
    worst slack max -0.25            (global-route parasitics, ps)
    worst slack min 10.15
    Repair on global routes: 151 pins over their slew limit on 132 nets

The route took 3 minutes (the whole step 8), against 1 hour 29 minutes and 2 overflow for the same
tree with the platform's derate; its demand is 8.8% under top route 10's and its wire 5.3% under
top route 8's (798,184 um). The strip under ``u_slice4`` now has 7.9 free tracks a gcell, half of
its gcells at 6 or less. 132 nets miss their slew limit on global-route parasitics (top trial 8:
360 pins); the worst are scan-enable leaves of the bucket shadow (354 ps against 320) and
long-wire buffers into the north slices' 80 ps inputs (202 ps).

The risk that this record leaves open: the counters' box now carries about as much M4 and M6 wire
as before in tracks that the detailed router has to find, and top routes 5, 7 and 8 left their
last markers in the strip's centre band.

Detailed route
--------------

``make engine-finish`` (variant ``base``, 12 threads). Markers after the first pass and each
iteration (``5_2_route.log``), against top route 8::

    top route 11: 33594 16584 17653 7575 5314 4026 3407 2922 2243 1804 953 755 667 477 347 303 304 304 197 118 76
    top route 8:  34440 13645 12858 3486 2152 1466 1138 1029 907 694 471 308 181 113 112 103 103 173 78 68 23

The first pass took 54 minutes and iteration 1 56, iterations 2 to 9 7 to 11 minutes each, and
iterations 10 to 15 11 to 15. Top route 11 runs about two iterations behind top route 8 from the
third on. At iteration 15 its 303 markers lie in two places: 192 in the bucket shadow (x 20 to 60
um, y 10 to 40 um) and 106 in the counters' box (x 380 to 400 um, y 20 to 40 um); 129 are M2 and
M3 end-of-line keep-outs, 62 shorts, 41 spacing, 33 end-of-line spacing and 24 cut spacing. Both
are the strip's densest logic, and the bucket shadow, which had no shortage of horizontal tracks,
now also takes the 10% derate on M4 and M6, which lets the global router pack more wire into it
(top route 8 left 4 markers there).

After iteration 20, 76 markers are left (``5_route_drc.rpt``): 53 in the bucket shadow (x 20 to
40 um, y 10 to 30 um) and 23 in the counters' box (x 380 to 400 um, y 20 to 40 um); 28 end-of-line
keep-outs, 14 spacing, 11 shorts, 9 end-of-line spacing, 8 rechecks. The routed database
(``5_2_route.odb``, ``5_3_fillcell.odb``) was written; the final report, the GDS, the swap ECO,
the routed ECO on the 76 markers and sign-off did not run in that working session; they ran in
the next one on the same build folder (below, after top trial p1).

Top trial p1 (a global-route trial on the same flow)
----------------------------------------------------

Both places are the strip's densest boxes, and the strip east of each has free rows (pictures).
``make engine-grt ENGINE_VARIANT=p1 ENGINE_COUNTER_UTILIZATION=0.50 ENGINE_SHADOW_UTILIZATION=0.40``
(from synthesis) widens the counters' box to x 309.04 to 455.71 um and the shadow's to x 2.97 to
71.71 um::

    worst slack max 0.03             (after the clock tree, ps)
    worst slack min -7.52
    Total    8592751    1173264    13.65%    0 / 0 / 0
    worst slack max 9.84             (global-route parasitics, after the hold repair, ps)
    worst slack min 5.47
    Repair on global routes: 74 pins over their slew limit on 74 nets

No overflow, setup +9.84 ps and hold +5.47 ps on global-route parasitics, and half of top route
11's slew misses (74 pins, 151). It has no detailed route.

Pictures
--------

The placement is top route 10's (runs/images/engine_route_10.png). runs/images/engine_route_11_shadow.png
(x 0 to 70 um) and runs/images/engine_route_11_counters.png (x 300 to 460 um) draw the strip's
placement under the two places where the markers stay (cells grey, free rows black): the counters'
box ends at x 435.5 um, and the strip east of it is empty.

Final report and swap ECO
-------------------------

``make engine-finish`` (the final report and GDS on the routed database, 5 minutes), then
``make engine-eco`` (variant ``base_eco``, 8 minutes), at commit 3c57e99. The extracted
database misses setup by 45.6 ps at the slow corner (TNS -1,091.4 ps on 75 endpoints), all on the
version counters' read registers (``u_version_counters/read_count[4]``) and one bucket-shadow
row; hold is met (+7.1 ps). The swap ECO's choice::

    Top swap ECO: 7 setup swaps applied, setup -4.1 ps, hold 7.1 ps
    Top swap ECO: u_bucket_shadow/hold4955 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L, u_bucket_shadow/read_stamp_q[2]$_DFF_P_/D -4.1 to 29.8 ps, hold through it 53.2 ps
    Top swap ECO: 8 cells swapped (0 hold swaps), worst setup 5.2 ps at the slow corner, worst hold 7.1 ps at the fast corner

A partial ``signoff run`` on ``base_eco`` (``--only
slack,electrical,clocks,corners,parasitics,structure,sdc,constrained,exceptions -D engine=base_eco``)
passes slack in all 30 items (setup +5.2 ps, hold +7.0 ps), structure, parasitics, corners, sdc,
constrained and exceptions, and fails electrical: 548 pins over their slew limit at SS in both
modes (239 at TT, 169 at FF), 333 of them scan-enable pins of the bucket shadow's row flops (worst
474.8 ps at ``u_bucket_shadow/g_row[251].stored_differs``'s SE against 320 ps), 213 north-slice
input pins over the views' 80 ps (request data, broadcast and scan inputs of ``u_slice1``, 3, 5
and 7; worst 189.0 ps at ``u_slice5/scan_in[1]``) and 2 long-wire buffers of the register file.

Routed ECO with the whole repair
--------------------------------

The routed ECO without repair on the 76 markers (``ENGINE_ROUTE_ECO_REPAIR=0``, variant
``base_eco_drc``) was started and then stopped in its detailed route's second iteration (1,774
markers after the first pass over the die, 55 minutes): it leaves every slew miss in place. The
whole repair (``ENGINE_ROUTE_ECO_REPAIR=1``, variant ``base_eco_rep``), which also routes the
nets of the 76 markers again, runs in its place. Its first two starts stopped in the edit session:

- ``EST-0104`` (inconsistent parasitics state) in ``repair_design``, after 113 row gates were
  sized up with the extraction loaded; the script now estimates the parasitics and reads the
  extraction again after the sizes, as it already did after the gate moves of its ``last`` mode.
- ``GRT-0703`` (no segment at the pin position) in the setup repair, whose first move removes
  buffers: a removal merges two nets' global routes, and the merge found no segment at a pin of
  a net that the slew repair had changed. The setup repair now keeps every buffer
  (``-skip_buffer_removal``).

The third start's edit session (``7_eco_route.log``)::

    Top routed ECO: 53 nets named in build/transit_engine/reports/asap7/transit_engine/base/5_route_drc.rpt
    Top routed ECO: 113 clock gates sized up
    [INFO RSZ-0034] Found 245 slew violations.
    [INFO RSZ-0038] Inserted 253 buffers in 245 nets.
    [INFO RSZ-0094] Found 6 endpoints with setup violations.
        final |       0 |      22 |        0 |      0 |     0 |    +0.0% |   -1.763 |    -4458.4 |       -1.8 |      1 | u_slice1/scan_in[3]
    worst slack max -1.76
    worst slack min 11.76
    Top routed ECO: 255 cells added, 123 resized or moved, 0 removed, 897 nets to route again (0 rewired, 53 named by the router's report)

The slew repair's buffers cost setup on six endpoints (-18.8 ps at ``u_slice1/scan_in[3]``, on
the repair's estimates), which the setup repair takes back to -1.8 ps by 22 resizes.

Its detailed route (``7_eco_route_detail_1.log``, 12 threads) ended its first pass over the die
at 14,317 markers in 1 hour 7 minutes, five times top reroute 3's first pass (2,748) and near
the flow's own route after its first iteration (16,584). At that count the router would need
about as many iterations as the flow's own route, about three hours more, and would likely leave
markers again, so it was stopped in its first iteration, without a database. The routed ECO
without repair was started again in its place, and it makes the release variant: the slew misses
stay open.

Routed ECO without repair
-------------------------

``make engine-eco-route ENGINE_VARIANT=base_eco ENGINE_ROUTE_ECO_VARIANT=base_eco_drc
ENGINE_ROUTE_ECO_REPAIR=0 ENGINE_ROUTE_ECO_DRC_REPORT=.../base/5_route_drc.rpt`` (12 threads, at
commit 49af67a's flow), as ``make signoff`` runs it::

    Top routed ECO: 53 nets named in build/transit_engine/reports/asap7/transit_engine/base/5_route_drc.rpt
    Top routed ECO: 0 cells added, 0 resized or moved, 0 removed, 53 nets to route again (0 rewired, 53 named by the router's report)
    Top routed ECO: 7 routed nets opened at worker edges
    Top routed ECO route: 58 signal nets without a wire before the detailed route

Among the opened nets are five scan-enable leaf nets of the counters' box and two of the bucket
shadow, each with tens of pins, so the route takes more wire than top reroute 1's 17 nets. The
router's count after the first pass and each iteration (``7_eco_route_detail_1.log``)::

    1774 468 333 232 202 183 173 169 169 145 99 77 56 50 50 50 27 27 18 18 18

The detailed route took 11,587 s (3 h 13 min): the first pass 1 hour 4 minutes and iteration 1
54 minutes, each over every worker of the die, the later iterations 1 to 6 minutes. From the
fourth iteration the count fell by a few markers an iteration (top reroute 1: 612 to 0 by its
12th), and 18 are left after the 20th (``base_eco_drc/6_1_fill_drc.rpt``): 16 in the bucket
shadow at x 33.5 to 36.7 um, y 22.9 to 26.6 um (6 metal spacing, 6 end-of-line keep-outs, 3
shorts, 1 end-of-line spacing) and 2 in the counters' box at (384.7, 32.9) and (390.2, 30.8) um.
The stage then wrote the final report and GDS of ``base_eco_drc``, and ``make engine-eco
ENGINE_VARIANT=base_eco_drc`` (``base_eco_drc_eco``, the release variant) found nothing to swap::

    Top swap ECO: 0 cells swapped (0 hold swaps), worst setup 5.2 ps at the slow corner, worst hold 7.1 ps at the fast corner

Sign-off of the release variant
-------------------------------

``signoff run signoff/transit_engine.toml -j 4 --record`` on ``base_eco_drc_eco`` at commit
bbab4db (1 h 33 min, beside the revision 2 ECO's detailed route)::

    PASS  equiv        6 of 6 items passed, 180 s
    PASS  crossings    6 of 6 items passed, 251 s
    OPEN  electrical   7 of 13 items passed, 381 s
            fail slew/func/SS: 542 pins over; worst u_bucket_shadow/g_row[251].stored_differs$_DFF_P_/SE 0.4751 ns (at most 0.32)
    PASS  slack        30 of 30 items passed, 384 s
    FAIL  lvs          6 of 7 items passed, 583 s
            fail shorts: 3 shorts: VDD to u_version_counters/_08940_, u_bucket_shadow/_2014_ to u_bucket_shadow/_2402_, u_bucket_shadow/_2212_ to u_bucket_shadow/_2586_
    PASS  bench        16 of 16 items passed, 700 s
    PASS  coverage     3 of 3 items passed, 898 s
    OPEN  routing      4 of 15 items passed, 1820 s
    PASS  ir           2 of 2 items passed, 1823 s
    PASS  gatesim      24 of 24 items passed, 2195 s
    PASS  mutants      2 of 2 items passed, 4147 s
    OPEN  drc          3 of 5 items passed, 5567 s
            fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (33.60, 22.92) in transit_engine, (33.60, 22.94) in transit_engine
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances [...] : 23nm' at (45.09, 35.54) in transit_engine
    figures: [...] setup_slack_ns=0.005185 hold_slack_ns=0.007028 [...] power_mw=497.2 [...]
    SIGNOFF FAIL transit_engine (not signed off): 25 passed; failed: lvs; open: routing, drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The other items pass as well: lock, placement, size, grid, design, structure, macros,
parasitics, corners, power, exceptions, clocks, constrained, sdc, rtl, levels and goals.
Equivalence to the present RTL passes. Setup is +5.2 ps at SS and hold +7.0 ps. The routing check
reads the router's 18 markers (16 in the bucket shadow, 2 in the counters' box), and its three
shorts are the lvs check's three. The lvs row was missing from the pending list, so lvs fails
outright here; the list now carries it. The drc sample (252 of 1,260 windows) finds two M4.S.1
markers at the router's own M4 spacing marker (VSS against ``g_row[218].row_clock``, beside row
gate ``g_row[117]``) and one V1.S.2 on row gate ``g_row[86]``'s CLK pin (ICGx5p33DC), the same
kind as top reroute 3's three. The 542 slew pins at SS are 327 scan-enable pins of the bucket
shadow's row flops, 213 north-slice inputs over the views' 80 ps (worst 189.1 ps at
``u_slice5/scan_in[1]``) and 2 long-wire buffers of the register file.

Own checks and flat timing
--------------------------

``make -k check-reset-unknown check-latency check-saturation check-cells check-scan-shift
flat-timing slice-check-floorplan engine-check-floorplan`` with ``CELLS_ENGINE_DB`` on the
release variant, at commit bbab4db (35 minutes). Every check passes but flat timing:

- check-reset-unknown, check-latency and check-saturation (the bench): pass.
- check-cells: 23,421 placed cells a slice (6.7% SLVT), 36,769 at the top (22.6% SLVT),
  224,137 in all (9.3% SLVT), against the plan's 24,000, 35,000 and 209,000.
- check-scan-shift: all 11 chains shift (35,321 flops; the top's 4,849 own scan flops on chains).
- The slice's and the top's floorplan checks pass (the top's on ``base/3_place.odb``).
- flat-timing, with slice route 5's routed netlist and parasitics in each copy::

      flat-timing: transit_engine func SS: setup -18.3 ps (TNS -18.8 ps), hold 37.6 ps (TNS 0.0 ps); across the slice boundary setup -18.3 ps in, 48.2 ps out, hold 72.8 ps in, 49.2 ps out
      flat-timing: transit_engine func FF: setup 260.8 ps (TNS 0.0 ps), hold 4.5 ps (TNS 0.0 ps); across the slice boundary setup 292.2 ps in, 366.2 ps out, hold 15.4 ps in, 21.6 ps out
      flat-timing: transit_engine shift SS: setup 107.9 ps (TNS 0.0 ps), hold 37.6 ps (TNS 0.0 ps); across the slice boundary setup 1781.7 ps in, 1957.5 ps out, hold 72.8 ps in, 49.2 ps out
      flat-timing: transit_engine shift FF: setup 532.9 ps (TNS 0.0 ps), hold 4.5 ps (TNS 0.0 ps); across the slice boundary setup 2101.6 ps in, 2174.4 ps out, hold 15.4 ps in, 21.6 ps out
      flat-timing: FAIL, transit_engine func SS setup -18.3 ps

  The two misses start at input ports: ``scan_in[7]`` to ``u_slice1/reset``'s scan input
  (-18.3 ps; SDFHx1's scan-input setup arc has no condition, so mode func times it too) and
  ``close_data[31]`` to ``u_close_port/lane_valid[3]`` (-0.5 ps). Flat, the input delays count
  from the mean register clock arrival of the whole hierarchy, here a register behind a slice's
  queue gate at 679.4 ps; the top's sign-off counts them from a top register's clock pin
  (``u_register_file/response_data[5]``), with the slice views, and both paths pass there.

Held-wire route probe
---------------------

A probe of a faster way to take the router's last markers, on a copy of the release database in
the build folder (not the release variant): ``flow/engine/held_route_probe.py`` (the runs below
used the same steps in an earlier form of the script, with other messages) opens the 15 nets of
the routing check's 18 markers, routes them globally, and holds every other signal net (38,374
nets, 1,071,188 shapes) as special wiring, which the detailed router treats as fixed; it ran at
3 threads beside the revision 2 ECO's detailed route.

- Probe 1, 20 iterations set: the first pass took about 10 minutes, against an hour for the
  routed ECO's pass over the die, and the router's count went
  ``552 293 293 233 180 137 131 117 105 93 90 90``; from the 8th iteration each took 15 to 35
  minutes, and the run was stopped in its 13th without a database.
- Probe 2, 3 iterations with a report after each: all 293 markers after the second iteration
  involve one of the 15 opened nets against a held neighbour (122 shorts, 103 end-of-line
  keep-outs, 34 metal spacings), 288 of them in the bucket shadow. With its neighbours fixed the
  router finds no clean path for the opened nets there; the markers are those of a crowded
  region, not of the held shapes.
- Probe 3 opens as well every net whose guides cross a window round the markers (x 32 to 38 um,
  y 22 to 28 um, and x 383 to 391 um, y 30 to 34 um): 1,307 nets opened, 37,082 held.
  Its first pass, over many more nets, ran at one thread's pace and stood at 10,259 markers at
  60% after about 80 minutes; it could not end before the working time did and was stopped
  unfinished, without a database.

So holding the rest of the die makes each pass short, but the 15 nets alone cannot be routed
clean in the bucket shadow; the opened region has to be large enough for the router to move
neighbours, and the bucket shadow's crowding (see transit_engine:electrical and top trial p1's
wider shadow box) is the cause behind both.

Picture
-------

runs/images/engine_route_11_routed.png draws the routed database (``base/6_final.odb``, supply
straps left out; ``flow/engine/layout_image.tcl``): the strip along the south edge carries the
top's own logic, the bucket shadow at its west end and the counters' box east of its centre.

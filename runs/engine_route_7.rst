Top route 7
===========

Level ``transit_engine``, ``make engine-finish`` (12 threads, flow of commit e914225) from top
route 6's built tree (``4_cts.odb``, unchanged: the flow before global routing is the same), in a
new global route with two changes that top global-route probe 1 called for, then detailed routing,
fill and the final report. Its variant is ``base``; top route 6's variants were kept under the
prefix ``r6``.

Changes
-------

- The global route's layers and capacities (``flow/engine/grt_layers.tcl``, sourced by the flow's
  global route and by every ECO's incremental route): M7 at its whole capacity (the platform takes
  a quarter of every layer) and the channels' M3, M5 and M7 at 20% from the south slices' south
  edge to the die's north edge, so that a north-row request net costs the router less over a
  south slice, on M7, than round it through a channel. The channel edges come from the slices'
  placed outlines.
- A repair on the global routes' parasitics (``flow/engine/post_global_route.tcl``,
  ``ENGINE_GRT_REPAIR = design hold``): ``repair_design`` and ``repair_timing -hold`` between
  ``global_route -start_incremental`` and ``-end_incremental``, with the changed cells legalized and
  only the changed nets routed again, at the same capacities. Setup is not repaired here: it is met
  at global route. The two stops of earlier attempts did not recur: GRT-0229 came with the clock
  nets' non-default rules, which ``pre_global_route.tcl`` takes off before the first global route,
  and GRT-0183 (top route 3) did not occur in this run's ``repair_design``; its cause there is not
  known, so it may come back.

Global route
------------

Three global routes were run on the same tree, each about 20 minutes (40 with the repair), and
judged before any detailed route. From their ``5_1_grt.log`` and ``scripts/grt_capacity.py``:

==================== ========== ============ ======== ========= ============= ==============
Global route         Setup (ps) Setup misses Hold     Slew pins Wire (um)     Requests over
                                                                              south slices
==================== ========== ============ ======== ========= ============= ==============
top route 6          -38.94     148          -2.78    914       875,838       145 of 516
capacities (ch)      +8.24      0            -54.69   328       798,184       482 of 516
and hold (ch_hold)   +8.24      0            +6.94    --        798,184       --
and design, hold     +2.05      0            +6.92    --        --            507 of 516
(base, this route)
==================== ========== ============ ======== ========= ============= ==============

Overflow was 0 in all. With the new capacities M7 carries 202,412 of the router's demand units
against 83,564 in top route 6, and M3 and M5 together 345,898 against 496,547, as the request
nets leave the channels. The one new hold miss (-54.69 ps, ``scan_in[10]`` to
``u_apb_frontend/held_address[1]``, the APB chain's input under the functional mode's 300 ps
``pclk`` hold uncertainty) is the shorter route of that input: four long-wire buffers now drive
less wire. The hold repair put 13 hold buffers on it and on a bucket-shadow endpoint (+6.94 ps
after). The design repair buffered 312 nets with slew misses (407 buffers, 1 load miss); after it
the worst slew at global route is 592.7 ps on a ``scan_en`` leaf pin
(``u_version_counters/g_version[33].saturated$_SDFF_PP0_/SE``), where it was 1,295.6 ps
(``u_version_control/_1607_/A1``) without it, and setup is +2.05 ps. The slew-pin count after the
repair was not printed by the stage (its metrics are taken before the hook).

Detailed route (stopped)
------------------------

The detailed route ran at 12 threads from 20:39. Its marker counts after the first pass and each
iteration, against top route 6's on the same tree::

    top route 7: 36419 15393 14984 5469 3394 2839 2435 2269 2113 1898 1566 (after iteration 10)
    top route 6: 37915 15501 14451 4107 2116 1587 1353 1114  787  605  458 (after iteration 10)

The first pass and first iteration took 57 and 61 minutes (47 and 50 in top route 6, which ran
alone on the machine; this one shared it with the revision 2 probe and the CI run for its first two
hours), the later iterations 6 to 10 minutes each. At iteration 10 it had three times top route
6's markers and was falling by about 15% an iteration, so it would have ended its 20 iterations
after midnight with hundreds of markers, which the routed ECO stage would then have had to route
again (over two hours). It was stopped there, without a database.

Where the markers are, from the router's report after iteration 10 (``5_route_drc.rpt-10.rpt``):
1,467 of the 1,566 lie in the strip between x = 300 and 400 um and y = 20 and 40 um, the centre
group and the counters, on M2 to M4 (379, 444 and 464) and their cuts, mostly end-of-line
keep-out (731), shorts (350) and end-of-line spacing (174). Top route 6's report of its 5th
iteration had the same region as its worst, with half as many.

Why, from the global router's grid in that region (``scripts/grt_band.py`` with
``BAND="320 20 400 40"``, 139 x 34 gcells; gcells whose usage reaches their capacity)::

    global route                 M2    M3    M4    M5    M6    M7
    top route 6                2312   994  1816   342  2961   213
    capacities, no repair (ch) 2400   903  1699   238  2297   117
    with the repair (base)      991    79  3541   527  4667  1205

The new capacities alone leave this region as top route 6 had it. The repair's incremental route
(``global_route -end_incremental`` with resistance-aware layer assignment, 30 congestion
iterations) takes demand off M2 and M3 there and fills M4 and M6 to their capacity in three
quarters and nearly all of the region's gcells, and M7 in a quarter. The router's report shows
no overflow, since a full gcell is not an overflowing one, but the detailed router then has no
room to resolve the end-of-line and cut rules on M2 to M4 between the stacked vias. The number of
cells there hardly changed (8,100 to 8,134 cells, 68.7% to 69.2% of the area), so the repair's
buffers are not the cause; by these figures the route of the nets that the repair changed is. How
many nets its legalization moved (7,412 um of displacement in all, at most 11.7 um) and whether the
layer assignment or the number of nets routed again weighs more was not measured.

Trial: plain layer assignment for the repair's nets
---------------------------------------------------

``make engine-grt ENGINE_VARIANT=ch_dh_plain ENGINE_GRT_REPAIR="design hold"
ENGINE_GRT_REPAIR_LAYERS=plain`` (commit 2783463) on the same tree, the incremental route after
the repair without ``-resistance_aware``. After the repair::

    worst slack max -659.56
    worst slack min 6.92
    tns max -2368.96
    u_version_counters/_22513_/B  slew 1639.47 ps (limit 320)

and in the centre band (``scripts/grt_band.py``, full gcells of 4,726)::

    M2 730   M3 70   M4 2587   M5 574   M6 4167   M7 1166

The plain assignment leaves the band nearly as full (M6 full in 4,167 gcells against 4,667) and
puts a long counter net on a low layer (-659.6 ps). So the layer assignment is not the main
cause; the incremental route of the repaired nets, or the cells that the legalization moved, is.
``ENGINE_GRT_REPAIR_LAYERS`` stays at resistance.

Next
----

- Route every net again after the repair from scratch, as the earlier version of
  ``post_global_route.tcl`` did, so that the band is routed with all its nets at once, and count
  how many nets the repair's legalization moves. Judge it at global route with
  ``scripts/grt_band.py`` on this region before any detailed route.
- Then the detailed route, the swap ECO, the routed ECO without repair if the router leaves
  markers, the second swap ECO and the whole ``signoff run``.

No layout picture comes with this record: the run left no routed database (the picture of top
route 6 stays the README's).

Top routed ECO 1
================

Level ``transit_engine``, ``make engine-eco-route ENGINE_VARIANT=base_eco
ENGINE_ROUTE_ECO_DRC_REPORT=.../base/5_route_drc.rpt`` (12 threads, flow of commit b4f9936), on
top swap ECO 2 (variant ``base_eco``, top route 6 with its flavor swaps). It is the first run of
the routed ECO stage with repair to its end: edit session, incremental global route, detailed
route, fill, the flow's final report and GDS (variant ``base_eco_reco``). The stage made the top
much worse, and ``make signoff`` now runs the stage only without repair (top reroute 1).

Edit session
------------

From ``7_eco_route.log``::

    Top routed ECO: 17 nets named in .../base/5_route_drc.rpt
    Top routed ECO: 6_final.odb with 6_final.spef, 12 threads
    worst slack max -33.73
    worst slack min 3.15
    Top routed ECO: 101 clock gates sized up
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 928 slew violations.
    [INFO RSZ-0038] Inserted 900 buffers in 927 nets.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    worst slack max 10.52
    worst slack min 11.48
    Top routed ECO: legalizing within 177 um
    average displacement        1.1 u
    max displacement          157.9 u
    Top routed ECO: 903 cells added, 120 resized or moved, 0 removed, 2186 nets to route again
      (0 rewired, 17 named by the router's report)

The incremental global route of 1,949 nets took about 15 minutes and ended with 96 overflows
(59 on M6). The detailed route (8,776 s) went from 22,609 violations after its first pass to
3,077, 667 by the 4th iteration, 53 by the 14th and 10 at the 20th, where it stopped as set.

Final report
------------

``6_finish.rpt`` of variant ``base_eco_reco`` (extracted, slow corner), against top swap ECO 2's::

    Figure                       base_eco     base_eco_reco
    wns max (ps)                 -35.57       -700.19
    tns max (ps)                 -115.59      -137,266.41
    max slew violation count     1,162        1,676
    max cap violation count      1            616
    hold violation count         0            15
    router markers               19           10 (9 shorts)

The worst path runs from ``req5_data[109]`` to ``u_slice5``: the ECO's repeater ``wire6585``, an
``HB1xp67_ASAP7_75t_R``, drives 73.9 fF with a 1.76 ns edge and 636 ps of delay.

Cause
-----

* Of the 903 cells that the ECO added, 742 are ``HB1xp67`` delay cells (439 R, 287 L, 16 SL),
  taken by ``repair_design`` as slew repeaters. The edit session had no don't-use list: the flow's
  own stages and the swap ECO pass ``DONT_USE_CELLS``, which leaves out every ``*xp*`` cell, and
  this stage did not.
* The resizer had no parasitics for the nets that it made (EST-0027, wire load models, which the
  kit does not have, so no wire at all): the extraction was read, but no estimate was set up for
  new nets. It therefore judged a weak repeater on a 100 um net as meeting its slew, and its
  +10.5 ps setup estimate meant nothing.
* Legalization was not the cause: the new cells moved 1.1 um on average.

Both causes are corrected in ``flow/engine/eco_route.tcl`` (``set_dont_use`` with the flow's
list, and a placement estimate of the whole top before the extraction is read, as the revision 2
ECO of the top already does), not yet run again. Even with them the stage cannot shorten the
north-row nets below: a repeater can stand only in the strip or the channels, where the nets
already begin and end.

North-row nets
--------------

The slews that this stage was meant to repair come from the global route. Of the 516 request nets
to the north slices in top route 6, 371 have no M7 guide over a south slice: they run along the
strip, up the west edge or a column channel and back along the row channel. The net from
``wire4499`` to ``u_slice1/req_data[97]`` has 98 um between its ends and 298 um of routed wire;
over all 516, routed wire is 1.62 times the distance between the ends at the median and more
than twice it on 126. A global route of the same built tree without resistance-aware layer
assignment (a probe, not a flow run) left 380 of the 516 without M7 over a south slice, so the
resistance-aware assignment is not the cause. The cause is not yet found; top route 5's fix (M8
in the layer range, so that M7 is not the top layer) opened M7 over the slices for a net alone
on the die, but not for most nets in the full route.

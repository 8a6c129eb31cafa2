Top revision 2 probe 1
======================

Level ``transit_engine``, revision 2. The edit session of the revision 2 ECO
(``eco/transit_engine_r2.tcl``, scripts of this record's commit) run by hand, without its detailed
route, on the first revision's release database of top swap ECO 3 (kept as variant
``r6_eco_drc_eco`` once top route 7 took the name ``base``), with the slice views of slice revision
2, 2 threads, writing to a scratch folder. It judges at global route the three fixes that top
revision 2 run 2 called for. Command (the environment that ``make engine-eco-r2`` gives, with
``ECO_DB`` and ``ECO_SPEF`` from ``r6_eco_drc_eco`` and ``ECO_ROUTE_DB`` in the scratch folder)::

    openroad -exit -no_splash -threads 2 eco/transit_engine_r2.tcl

Changes in the script
---------------------

- The eight slices take the revision 2 slice abstract at the session's start: its LEF is read
  under a library of its own and each slice instance swaps to that master, which ``swapMaster``
  accepts only with the same pins. Run 2's ``macros`` check failed because the database kept the
  first revision's abstract, whose threshold-implant obstructions differ.
- The incremental global route uses the flow's layers and capacities
  (``flow/engine/grt_layers.tcl``): M8 in the range at zero capacity, which opens M7 over the
  slices, M7 at its whole capacity and the channels' vertical layers at 20%. Run 2 routed with
  M2 to M7 only, so that M7 over the slices had no capacity at all.
- After the route every changed net is estimated from its own global route
  (``est::set_parasitics_src global_routing`` and ``est::estimate_parasitic_net``), the frozen nets
  keep their extraction, and the result ports' slack and the detours (route longer than twice the
  pins' half perimeter and 20 um) are reported.

Three starts stopped on the new guard against guides on M8 (FLW-0936, 68 guides) before the
fourth ran through: the incremental route gives 68 of the result nets a one-gcell guide on M8
right over their port at the south edge, with no M8 demand in the router's congestion report.
``engine_grt_layers_restore`` now removes such one-gcell guides over a port of the same net and
still fails on any other guide on M8. Two of the three stops were errors in that removal, found by
running it.

Figures
-------

From the log of the fourth start::

    Top r2 ECO: the 8 slices take the revision 2 abstract from views_r2/transit_slice.lef
    Top r2 ECO: worst result port setup -162.0 ps, hold 185.1 ps
    Top r2 ECO: worst result port setup 10.3 ps, hold 185.1 ps
    Top r2 ECO: repair left 553 cells added, 118 resized, 522 moved, 0 removed
    Global route: layer range back to M2-M7, no guide on M8 (68 one-gcell pin-access guides over ports removed)
    Top r2 ECO: global route 534 s, wires of 0 of 1538 changed nets left to destroy
    Top r2 ECO: 1538 changed nets estimated from their global routes, 16 of them detours
    Top r2 ECO: detour net1397, 302.7 um of route for 102.1 um between its pins
    Top r2 ECO: 553 cells added, 50 resized, 590 moved, 0 removed, 1193 of 37431 top cells (3.19%),
      1538 nets routed again
    Top r2 ECO: worst result port setup -15.9 ps, hold 185.8 ps
    worst slack max -103.4
    worst slack min 3.1

The incremental route's congestion report shows 0 overflow on every layer.

What this shows
---------------

On its own global routes the ECO's result ports miss by 15.9 ps, where run 2's routed sign-off
missed by 1,564.9 ps with the same repair: the detours through the channels are gone but for 16
nets of up to 302.7 um for about 100 um, and the change count stays at 3.19% (limit 12%). The
worst slack of the whole top, -103.4 ps, is on the first revision's north-row request paths under
the later request budget of ``func_r2`` (-106.1 ps in run 2's sign-off); those nets are frozen and
come from the release database of top route 6, which top route 7's global route replaces.

Not done: a repair of the result paths on these global-route parasitics (the remaining 15.9 ps),
the detailed route, and the whole ECO on top route 7's release database. The revision 2 ECO has to
run again on that database in any case, since its frozen database changes.

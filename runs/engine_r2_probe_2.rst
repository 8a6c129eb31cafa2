Top revision 2 probe 2
======================

Level ``transit_engine``, revision 2. The edit session of the revision 2 ECO
(``eco/transit_engine_r2.tcl``) run by hand, without its detailed route, on the same database as
top revision 2 probe 1 (the first revision's release database of top swap ECO 3, variant
``r6_eco_drc_eco`` on this machine), with the slice views of slice revision 2, 2 threads, writing
to a scratch folder. Three starts: the first with the setup margin alone (scripts of commit b76c131
and ``ECO_SETUP_MARGIN=40``), the second stopped in the new listing of the worst result path (the
database binding returns a wire's length as a pointer, so frozen nets are now listed without a
length), and the third ran through (this record's commit); the figures of the first and third are
the same. Command as in top revision 2 probe 1, with
``ECO_SETUP_MARGIN=40``::

    openroad -exit -no_splash -threads 2 eco/transit_engine_r2.tcl

Change
------

Probe 1 repaired the result paths at a 10 ps setup margin on placement estimates of the moved
and new nets (+10.3 ps), and on those nets' own global routes the result ports then read -15.9
ps, a loss of 26.2 ps. ``make engine-eco-r2`` now repairs at a 40 ps margin
(``ENGINE_R2_SETUP_MARGIN`` in ``eco/eco.mk``): the measured loss and 10 ps besides. The script
also lists the nets of the worst result path after the global route, each with its global route
against its pins' span, or as frozen.

Figures
-------

From the log of the second start::

    Top r2 ECO: worst result port setup -162.0 ps, hold 185.1 ps
    Top r2 ECO: worst result port setup 21.3 ps, hold 177.3 ps
    Top r2 ECO: repair left 569 cells added, 126 resized, 522 moved, 0 removed
    Global route: layer range back to M2-M7, no guide on M8 (57 one-gcell pin-access guides over ports removed)
    Top r2 ECO: 1567 changed nets estimated from their global routes, 16 of them detours
    Top r2 ECO: detour net6296, 313.5 um of route for 96.6 um between its pins
    Top r2 ECO: worst result path net u_result_registers/_072_, frozen, 6.9 um between its pins, arrival 777.2 ps
    Top r2 ECO: worst result path net net1333, 19.9 um of global route, 18.9 um between its pins, arrival 801.0 ps
    Top r2 ECO: worst result path net net6338, 94.0 um of global route, 92.3 um between its pins, arrival 849.0 ps
    Top r2 ECO: worst result path net net6337, 101.5 um of global route, 98.2 um between its pins, arrival 936.8 ps
    Top r2 ECO: worst result path net net6336, 88.9 um of global route, 88.6 um between its pins, arrival 1029.4 ps
    Top r2 ECO: worst result path net res5_data[20], 0.6 um of global route, 0.5 um between its pins, arrival 1100.4 ps
    Top r2 ECO: 569 cells added, 53 resized, 595 moved, 0 removed, 1217 of 37431 top cells (3.25%), 1567 nets routed again
    Top r2 ECO: worst result port setup -10.9 ps, hold 179.4 ps
    worst slack max -103.4
    worst slack min 3.1

No GRT error; the incremental route's overflow was 0.

What this shows
---------------

The 40 ps margin was not reached on placement estimates (+21.3 ps: the repair ran out of moves on
the paths it may change), and on the global routes the result ports read -10.9 ps (-15.9 ps in
probe 1), with 24 more cells changed (3.25% of the top's, limit 12%). The worst result path has
no detour: its register stays where the first revision's pins put it (frozen, as a moved flop
would change its clock net), and its 300 um to the new pin at the east end are three repeater
stages of 89 to 102 um on routes within 4% of their span, at 48 to 93 ps a stage. The 16 detours
left (up to 313.5 um for 96.6 um) are not on that path. The remaining miss is the distance from
the frozen register to the east end, so a deeper margin would buy little; the stage delays
suggest the repeaters' sizes and layers, which were not read. The worst slack of the whole top
(-103.4 ps) is still the first revision's north-row requests of this older database under
``func_r2``.

Not done: the detailed route and ``signoff run`` of the ECO; it has to run on the top's next
release database (top route 8), whose request nets already cross the south slices.

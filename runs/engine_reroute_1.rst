Top reroute 1
=============

Level ``transit_engine``, ``make engine-eco-route ENGINE_VARIANT=base_eco
ENGINE_ROUTE_ECO_VARIANT=base_eco_drc ENGINE_ROUTE_ECO_REPAIR=0
ENGINE_ROUTE_ECO_DRC_REPORT=.../base/5_route_drc.rpt`` (12 threads, scripts of commit dcdc5b5),
on top swap ECO 2. The routed ECO stage without repair: it changes no cell and routes again only
the nets that the router's last report names, so that the router's markers and the two shorts
that lvs reports are cleared where they are.

Route
-----

From ``7_eco_route.log`` and ``7_eco_route_detail_1.log``::

    Top routed ECO: 17 nets named in .../base/5_route_drc.rpt
    worst slack max -33.73
    worst slack min 3.15
    Top routed ECO: no repair, only the router's violations are routed again
    Top routed ECO: 0 cells added, 0 resized or moved, 0 removed, 17 nets to route again
      (0 rewired, 17 named by the router's report)
    Top routed ECO: 8 routed nets opened at worker edges
    Top routed ECO route: 23 signal nets without a wire before the detailed route
    Top routed ECO route: detailed route 8041 s

The router's count went from 612 after the first pass to 194, 138, 62, 51, 40, 29, 26, 26, 13, 8,
8 and 0 at its 12th iteration. Most of the 8,041 s are the first pass and the first iteration,
each of which visits every worker of the die (61 and 48 minutes); the later iterations
took up to 4 minutes each. The edit session's setting of the don't-use list and the placement
estimate (commit dcdc5b5) ran here for the first time, with nothing to repair.

Final report of ``base_eco_drc`` (``6_finish.rpt``): wns -35.57 ps, tns -115.83 ps, 1,162 slew and
1 capacitance violations, no hold violation, against -35.57, -115.59, 1,162, 1 and 0 in top swap
ECO 2.

Sign-off
--------

``signoff run signoff/transit_engine.toml -D engine=base_eco_drc -j 14 --record`` (22.6 minutes,
drc included), then ``--only routing,lvs`` once the two pending rows that no longer fail were
taken out::

    PASS  ir           2 of 2 items passed (VDD 0.46%, VSS 0.61%, at most 1.5%)
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row transit_engine:lvs: remove the row
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row transit_engine:routing: remove the row
    OPEN  slack        29 of 30 items passed
            fail setup/func/SS: -0.033938 ns (at least 0), u_bucket_shadow/select_index[6]$_DFF_P_/QN
              to u_bucket_shadow/read_stamp_q[1]$_DFF_P_/D; 7 of 11458 endpoints miss, by 0.1092 ns in all
    OPEN  electrical   1 of 13 items passed
            fail slew/func/SS: 1162 pins over; worst u_version_control/_1613_/A1 1.41 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst
              u_bucket_shadow/g_row[114].stored_stamp[2]$_DFF_P_/QN 55.94 fF (at most 46.08)
    OPEN  drc          3 of 4 items passed
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances' at
              (48.38, 8.54) in transit_engine
    SIGNOFF FAIL transit_engine (not signed off): 24 passed; failed: routing, lvs; open: drc, slack,
      electrical

    signoff run signoff/transit_engine.toml -D engine=base_eco_drc --only routing,lvs
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed

Routing and lvs now pass: no router marker and no short is left. Hold is +3.06 ps and setup
-33.9 ps (against +3.15 and -33.7 ps before the 25 nets were routed again). The drc marker in the
bucket shadow is the same as in top swap ECO 2. The whole run was not repeated after the pending
rows were removed, so its own verdict stays FAIL for them; the release's open items are slack,
electrical and drc.

Flat timing (``make flat-timing``): func SS setup -140.7 ps (into the north slices; -19.0 ps out
of ``u_slice7``), hold +20.8 ps; func FF +102.3 ps, hold +3.1 ps; shift met at SS (+100.0 ps) and
FF (+373.7 ps). No cell changed, so the cell counts, the scan chains and the floorplan are those
of top swap ECO 2, where their checks passed. ``make handoff-transit_engine_r1`` wrote the top's
first-revision views from this database.

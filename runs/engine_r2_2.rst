Top revision 2, run 2
=====================

Level ``transit_engine``, revision 2, ``make engine-eco-r2 ENGINE_VARIANT=base_eco_drc_eco
ECO_THREADS=12`` with the ECO scripts of commit af8510e, on the release database of the first
revision (top swap ECO 3) and the slice views of slice revision 2. A first start on
``base_eco_drc`` was stopped in its detailed route's first pass once top swap ECO 3 had changed
the release database. The run took 2 hours 32 minutes: the edit session about 11 minutes, the
detailed route 2 hours 17 minutes (8,207 s), the final report and GDS 4 minutes.

Edit session
------------

From ``7_eco_r2.log``::

    Top r2 ECO: 264 result pins from x = 527.504 to 590.604 um, pipelines 0 1 2 3 4 5 6 7 west to east
    Top r2 ECO: 258 repeaters of the result nets spread along their new routes
    Top r2 ECO: worst result port setup -162.1 ps, hold 185.2 ps
    Top r2 ECO: worst result port setup 10.2 ps, hold 185.2 ps
    Top r2 ECO: global route 456 s, wires of 0 of 1535 changed nets left to destroy
    Top r2 ECO: 550 cells added, 50 resized, 590 moved, 0 removed, 1190 of 37431 top cells (3.18%),
      1535 nets routed again

The result ports reach +10.2 ps on the session's own estimate, which uses placement parasitics
for the nets that changed.

Route session
-------------

``7_eco_r2_route_1.log``: two frozen scan-enable wires split on a worker edge were opened first,
and 1,537 nets were routed in detail, with the router's violations at each iteration::

    21136 2297 1532 351 200 74 32 32 1 1 1 1 1 1 1 1 1 1

The last marker is a short on M6 at (289.525, 46.08) to (289.71, 46.112) um between ``net1661``
and the top's obstruction over ``u_slice2``, at the slice's east edge, which held from the 9th
iteration to the limit of 20.

Change check
------------

``make check-eco-r2 check-eco-r2-fails ENGINE_VARIANT=base_eco_drc_eco``::

    ECO change check: transit_engine, base_eco_drc_eco_r2 against base_eco_drc_eco, at most 12%
      of the cells changed
    PASS outline die: 0.000 0.000 591.624 206.820 um
    PASS macros: 8 compared
    PASS pins: 1440 compared, 264 movable pins moved along their edges
    PASS clock nets: 719 compared
    PASS registers: 4849 in the ECO database
    PASS changed cells: 1190 of 37431 cells (3.18%): 50 resized, 590 moved, 550 added, 0 removed
    ECO change check: PASS

The slice's check passes as in slice revision 2 (349 of 23,338 cells, 1.50%), and the check
fails on its planted faults (an added flop and a moved clock pin).

Routed timing
-------------

The final report (``6_finish.rpt``, mode ``func_r2`` with the revision 2 slice views) reads wns
-1,564.71 ps and tns -130,023 ps at SS. The worst path runs from
``u_result_registers/result_data[73]`` to ``res2_data[9]``: ``wire6027`` (``BUFx16f``) drives 172
fF, and the net to ``wire6026`` takes 1,095 ps of wire with a 3.3 ns edge. The two repeaters stand
74 um apart at (319.0, 23.0) and (392.9, 15.9) um, and the net has 753 um of wire: its guides run
from x = 148.8 to 441.8 um and up to y = 118.6 um, through a column channel to the channel between
the rows and back. Of the 550 nets that the ECO added, 66 have more than twice their
half-perimeter and more than 100 um of wire, up to 780 um for 81 um (median 1.05 over all 550;
read with an ``odb`` query of the ECO database against the frozen one's net names).

Sign-off
--------

``signoff run signoff/transit_engine_r2.toml -j 10 --record`` on ``base_eco_drc_eco_r2`` at commit
e3d5a7e, 39 minutes beside a drc draw of the first revision and the CI run, drc included; its
figures are in ``runs/signoff.csv`` (``transit_engine_r2``)::

    PASS  frozen       6 of 6 items passed
            note: pins: frozen.except allows 264 changes
    PASS  equiv        6 of 6 items passed
    FAIL  macros       6 of 7 items passed
            fail lef/transit_slice: 6 differences from the LEF that the layout was made with: the
              obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the
              obstructions on RVTP, the obstructions on SLVTN and 1 more
    FAIL  electrical   1 of 13 items passed
            fail slew/func_r2/SS: 1390 pins over; worst wire6026/A 3.316 ns (at most 0.32),
              wire1652/A 3.23 ns (at most 0.32)
            fail capacitance/func_r2/SS: 59 pins over; worst u_result_registers/_264_/Y 191.2 fF
              (at most 92.16)
    OPEN  slack        26 of 30 items passed
            fail setup/func_r2/SS: -0.10611 ns (at least 0), req1_data[97] to u_slice1/req_data[97];
              97 of 11458 endpoints miss, by 3.174 ns in all
            fail output_setup/func_r2/SS: -1.5649 ns (at least 0), u_result_registers/result_data[73]
              $_DFF_P_/QN to res2_data[9]; 248 of 310 endpoints miss, by 126.9 ns in all
            fail output_setup/func_r2/TT: -1.3988 ns; fail output_setup/func_r2/FF: -1.2474 ns
    PASS  ir, lvs, clocks, gatesim, mutants, power, levels, goals
    FAIL  routing      5 of 6 items passed
            fail rules/Short/M6: 1 in .../routing/violations.txt: net1661 and obstruction: ...
              at 289.617 46.096 um
    FAIL  drc          3 of 4 items passed
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances' at
              (48.38, 8.54) in transit_engine
    figures: ... cell_area_um2=5919.3 wire_length_um=8.8702e+05 power_mw=502.49
      setup_slack_ns=-1.5649 hold_slack_ns=0.006071 ...
    SIGNOFF FAIL transit_engine_r2 (not signed off): 25 passed; failed: macros, routing, drc,
      electrical; open: slack

Hold passes (+6.07 ps), and so do the frozen table, equivalence to the unchanged RTL, IR drop and
lvs. The pending list named only the revision's slack when the run started; ``macros``,
``electrical``, ``routing`` and ``drc`` now have rows of their own. The ``macros`` difference
comes from the database, not the slice: the ECO reads the frozen top, which holds the first
revision's slice abstract, while the slice's revision 2 ECO swapped 349 flavors and so moved
shapes on the threshold-implant layers; its pins, routing obstructions and outline are the same.

Flat timing
-----------

``make flat-timing FLAT_REVISION=r2`` (both revision 2 netlists with their parasitics)::

    func_r2 SS: setup -1568.3 ps (TNS -137818.9 ps), hold 18.1 ps; across the slice boundary
      setup -178.1 ps in, -87.9 ps out
    func_r2 FF: setup -1237.3 ps (TNS -88242.6 ps), hold 5.2 ps
    shift SS: setup 100.4 ps, hold 18.1 ps
    shift FF: setup 374.3 ps, hold 5.2 ps

The shift mode and hold pass; mode ``func_r2`` misses by the result ports' detours, as in the
top's own run.

Cause and fix
-------------

The ECO routes its changed nets with one incremental global route that allows congestion, and
the detours are the same kind that the first revision's request nets show (top global-route
probe 1): round through the channels instead of through the busy strip. The edit session judged
the result paths on placement estimates, so it did not see them. The fix has two parts, neither
run yet: the global-route capacities of the channel trial in the incremental route as well, and a
timing check with global-route parasitics of the changed nets in the edit session, with a repair
of what it shows, before the detailed route. The slice abstract of revision 2 belongs in the top
database from the start of the ECO, and the short's nets can be routed again by the routed-ECO
stage without repair, as in top reroute 1.

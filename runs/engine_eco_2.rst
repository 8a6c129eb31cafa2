Top swap ECO 2
==============

Level ``transit_engine``, ``make engine-eco ENGINE_VARIANT=base`` (12 threads, flow of commit
b4f9936) on the routed database of top route 6, with the slice views of the rebuilt slice route 4.
Its variant ``base_eco`` was the release variant of the top (``ENGINE_RELEASE_VARIANT``) at
commit dcdc5b5, since the routed ECO with repair made the top worse (top routed ECO 1); top
reroute 1 then routed the nets of the router's last markers again on it, into the release
variant ``base_eco_drc``.

Swap ECO
--------

From ``7_eco_apply.log`` (the stage took 7 min 47 s with its final report and GDS)::

    Top swap ECO: 6_final.odb, setup target 3 ps, hold floor 3 ps
    worst slack max -73.9
    worst slack min 3.2
    tns max -1011.8
    Top swap ECO: 43 setup swaps applied, setup -33.7 ps, hold 3.2 ps
    Top swap ECO: 43 cells swapped (0 hold swaps), worst setup -33.7 ps at the slow corner,
      worst hold 3.2 ps at the fast corner
    tns max -109.4

The choose session left 7 of the resizer's changes out of the list, because they change a cell
rather than its flavor. Final report of ``base_eco`` (``6_finish.rpt``): wns -35.57 ps, tns
-115.59 ps, 1,162 slew and 1 capacitance violations, no hold violation.

Sign-off
--------

``signoff run signoff/transit_engine.toml -j 10 --record`` (release variant ``base_eco``), 30
minutes in all, drc included::

    OPEN  electrical   1 of 13 items passed
            fail slew/func/SS: 1162 pins over; worst u_version_control/_1613_/A1 1.41 ns
              (at most 0.32), wire4011/A 1.34 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst
              u_bucket_shadow/g_row[114].stored_stamp[2]$_DFF_P_/QN 55.94 fF (at most 46.08)
    OPEN  slack        29 of 30 items passed
            fail setup/func/SS: -0.033726 ns (at least 0), u_bucket_shadow/select_index[6]$_DFF_P_/QN
              to u_bucket_shadow/read_stamp_q[1]$_DFF_P_/D; 7 of 11458 endpoints miss, by 0.1089 ns in all
    PASS  ir           2 of 2 items passed
    OPEN  lvs          6 of 7 items passed
            fail shorts: 2 shorts: VDD to u_version_counters/_09878_,
              u_version_counters/_04907_ to u_version_counters/_04941_
    PASS  clocks       16 of 16 items passed
    OPEN  routing      4 of 10 items passed
            (the router's 19 markers of top route 6: 6 Lef58EolKeepOut and 2 Lef58SpacingEndOfLine on
             M2, 9 M3 spacings, 2 shorts)
    OPEN  drc          3 of 4 items passed
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances' at
              (48.38, 8.54) in transit_engine
            note: the deck ran on 252 of the die's 1260 windows; --seed draws others
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF OPEN transit_engine (not signed off): 24 passed; open: routing, drc, lvs, slack,
      electrical; not applicable: frozen, antenna, rebuilt, faults, record

Static IR drop: VDD 0.46% (3.22 mV at ``clkbuf_register_root``), VSS 0.61% (4.28 mV over
``u_slice0``), both against the top's 1.5%; power at the workload 498.15 mW.

No V8.AUX.1 marker is left in the 252 windows: the grid-via clean-up of top route 6 removed their
cause. The one V1.S.2 marker lies in the bucket shadow, 9.5 um from the router's marker at
(45, 18) um; it was not read further. Hold (+3.15 ps), clock slew, port-register skew, IR drop,
equivalence, gate-level simulation, mutants, the levels' budgets and the die-area goals pass.

Worst setup path
----------------

The shadow's lookup result, from ``select_index[6]`` through the row select and the stamp mux
into ``read_stamp_q[1]``: 949 ps of data against a capture clock that arrives 91 ps before the
launch clock. Three ``HB4xp67`` hold buffers of the flow's hold repair on it (``hold5268``,
``hold5269``, ``hold5271``) take 355 ps; which hold paths they serve was not read. A flavor swap
does not reach them (the swap ECO keeps the fast corner's hold at 3 ps or more), so the path needs
a change at the tree (the read register's clock later, or the launch earlier) or a hold repair
that puts its buffers on the branches that need them.

Flat timing and own checks
--------------------------

``make flat-timing`` on this database and the release slice (``build/checks_scan/flat_timing``)::

    func SS: setup -143.6 ps (TNS -3083.2 ps), hold 20.8 ps; across the slice boundary
      setup -143.6 ps in, -19.0 ps out
    func FF: setup 103.1 ps, hold 3.2 ps
    shift SS: setup 100.0 ps, hold 20.8 ps
    shift FF: setup 373.7 ps, hold 3.2 ps

The flat miss is on the request inputs of the north slices, as in top route 6 before the swaps
(-166.3 ps flat, -53.4 ps in the top's own run on ``req1_data[97]``): edges of up to 0.9 ns at
slice pins whose views hold for 80 ps (specification, Port budgets). Out of the slices, the worst
path is ``u_slice7``'s ``init_done`` into ``u_core_reset/core_ready`` (-19.0 ps): the slice's
output buffer, a BUFx2, drives 49.7 fF of the top's wire with a 328 ps edge, and the first
repeater is 342 ps away; it was not compared with the top's own run.

``make check-cells``: top 37,423 cells (+6.9% against 35,000), engine 224,071 (+7.2% against
209,000), SLVT 24.5% at the top and 9.6% in all, CELL CHECK PASS. ``make check-scan-shift``:
all 11 chains shift (35,321 flops), PASS. ``make engine-check-floorplan ENGINE_VARIANT=base``:
all passed.

The layout is that of top route 6 (``images/engine_route_6.png``): the swaps change no cell's
place or wire.

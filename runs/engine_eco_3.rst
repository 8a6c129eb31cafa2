Top swap ECO 3
==============

Level ``transit_engine``, ``make engine-eco ENGINE_VARIANT=base_eco_drc ENGINE_CORES=3`` with the
swap ECO script of commit af8510e, on the release database of top reroute 1
(``base_eco_drc``), with the slice views of slice route 4. Its variant ``base_eco_drc_eco`` is the
release variant of the top (``ENGINE_RELEASE_VARIANT``) from commit af8510e on, and
``make signoff`` now runs the swap ECO a second time, on the rerouted database.

Cause
-----

The worst path of top reroute 1 (-33.9 ps at SS) ran from ``u_bucket_shadow/select_index[6]``
through the row select and the stamp mux into ``read_stamp_q[1]``, through three ``HB4xp67_R``
delay cells that the flow's hold repair had put in before routing (``hold5268``, ``hold5269``,
``hold5271``: 110.0, 118.5 and 124.6 ps at SS). A timing session on the routed database with its
extracted parasitics (OpenSTA, both corners) read the hold slack at FF through them as 154.7,
98.6 and 56.0 ps: the routed top needs none of that delay for hold, so it costs setup for nothing.
The swap ECO's flavor move could not reach them, since the flow's don't-use list bars every
``*xp*`` cell and the resizer keeps to it.

Fix
---

``flow/engine/eco_swap.tcl`` now gives back such surplus delay: for each ``HB1xp67`` to
``HB4xp67`` cell on a setup miss it steps to the next faster flavor of the same layout (R to L to
SL), and a step stands only while the miss gains, the worst setup keeps its target or present
slack, every path through the cell keeps 10 ps of hold at FF (``ECO_HOLD_THROUGH``, the flow's hold
margin) and the worst hold keeps its floor. No cell moves and no wire changes. From
``7_eco_apply.log`` (the stage took 6 minutes with its final report and GDS)::

    Top swap ECO: 6_final.odb, setup target 3 ps, hold floor 3 ps
    worst slack max -33.9
    worst slack min 3.1
    tns max -109.6
    Top swap ECO: 4 setup swaps applied, setup -33.9 ps, hold 3.1 ps
    Top swap ECO: hold5271 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L,
      u_bucket_shadow/read_stamp_q[1]$_DFF_P_/D -33.9 to -1.4 ps, hold through it 46.7 ps
    Top swap ECO: u_bucket_shadow/hold5290 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L,
      u_bucket_shadow/read_stamp_q[5]$_DFF_P_/D -13.7 to 18.4 ps, hold through it 68.2 ps
    Top swap ECO: hold5281 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L,
      u_bucket_shadow/read_stamp_q[2]$_DFF_P_/D -3.9 to 21.0 ps, hold through it 49.7 ps
    Top swap ECO: hold5271 HB4xp67_ASAP7_75t_L to HB4xp67_ASAP7_75t_SL,
      u_bucket_shadow/read_stamp_q[1]$_DFF_P_/D -1.4 to 17.6 ps, hold through it 40.6 ps
    Top swap ECO: 4 hold-buffer flavor steps on setup misses
    Top swap ECO: 7 cells swapped (0 hold swaps), worst setup -32.5 ps at the slow corner,
      worst hold 3.1 ps at the fast corner
    tns max -51.5

The three shadow endpoints now pass with 17.6 to 21.0 ps. The four setup swaps of the resizer's
flavor move are in the counter read-out (``u_version_counters``) and did not move the worst
slack.

What is left
------------

The worst setup path is now a north-row request: ``req1_data[97]`` through ``input334``
(``BUFx4f``), ``north_repeater_124`` and ``wire4499`` (``BUFx6f``, 62.3 fF) to
``u_slice1/req_data[97]``, with 209 ps of wire and a 627 ps edge at the slice pin. That net is one
of those that the global route sends round the south slices (top global-route probe 1); flavor
swaps cannot shorten its wire.

Sign-off
--------

``signoff run signoff/transit_engine.toml -j 6`` on ``base_eco_drc_eco`` at commit af8510e, 57
minutes in all beside the detailed route of the top's revision 2 ECO (12 threads), drc included;
run without ``--record``, so ``runs/signoff.csv`` keeps the figures of top reroute 1::

    OPEN  electrical   1 of 13 items passed
            fail slew/func/SS: 1160 pins over; worst u_version_control/_1613_/A1 1.41 ns
              (at most 0.32), wire4011/A 1.341 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst
              u_bucket_shadow/g_row[114].stored_stamp[2]$_DFF_P_/QN 55.94 fF (at most 46.08)
    OPEN  slack        29 of 30 items passed
            fail setup/func/SS: -0.032233 ns (at least 0), req1_data[97] to u_slice1/req_data[97];
              3 of 11458 endpoints miss, by 0.05109 ns in all
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances' at
              (48.38, 8.54) in transit_engine
    figures: ... power_mw=498.15 period_ns=1 setup_slack_ns=-0.032233 hold_slack_ns=0.003061 ...
    SIGNOFF OPEN transit_engine (not signed off): 27 passed; open: drc, slack, electrical;
      not applicable: frozen, antenna, rebuilt, faults

Against top reroute 1, setup goes from -33.9 ps (7 endpoints, 109.2 ps in all) to -32.2 ps (3
endpoints, 51.1 ps in all), and slew from 1,162 to 1,160 pins; hold (+3.06 ps), IR drop (VDD
0.46%, VSS 0.61%, against 1.5%), power (498.15 mW), routing (0 markers) and lvs stay as they were.
The three endpoints left are ``u_slice1/req_data[97]`` and ``req_data[98]`` (-32.2 and -17.7 ps
with the slice views) and ``u_version_control/stored_oldest[24]`` (-1.2 ps), from the sign-off's
setup report. The counter read-out passes there; a separate timing session on the ECO database
(OpenSTA, both corners, the project's SDC) read ``u_version_counters/read_count[20]`` at -6.5 ps,
behind an ``INVx1`` that drives 27.8 fF of the read-select tree with a 307 ps edge, which the
sign-off run does not show as a miss.

Own checks on the release databases
-----------------------------------

``make -k check-cells check-scan-shift flat-timing`` with the release slice and
``CELLS_ENGINE_DB`` on ``base_eco_drc_eco`` (``make signoff`` now passes it; before this commit
the cell check read the top's newest database, ``base``)::

    transit_engine: .../base_eco_drc_eco/6_final.odb
      placed cells   37423  plan   35000    +6.9%
      SLVT cells      9155  share  24.5%  limit 35%
    hierarchy: transit_engine's own cells and 8 x transit_slice
      placed cells  224071  plan  209000    +7.2%
    CELL CHECK PASS
    SCAN SHIFT PASS (4 slice chains and the top's 11)
    flat-timing: transit_engine func SS: setup -140.7 ps (TNS -2834.2 ps), hold 20.8 ps;
      across the slice boundary setup -140.7 ps in, -19.0 ps out

Flat timing in mode func at SS is the same as in top reroute 1: the request nets into the north
slices, whose detours the swaps do not change.

Top reroute 2
=============

Level ``transit_engine``, on top route 8 (flow of commit b76c131), with the ECO scripts of commit
2783463 (unchanged since), 12 threads:

1. ``make engine-eco-route ENGINE_VARIANT=base_eco ENGINE_ROUTE_ECO_VARIANT=base_eco_drc
   ENGINE_ROUTE_ECO_REPAIR=0 ENGINE_ROUTE_ECO_DRC_REPORT=.../base/5_route_drc.rpt``: the routed
   ECO stage without repair on top route 8's swap ECO database, which routes again only the nets
   of the router's 23 last markers;
2. ``make engine-eco ENGINE_VARIANT=base_eco_drc``: the swap ECO on its result (top swap ECO 4),
   which writes ``base_eco_drc_eco``, the release variant that the sign-off configuration names.

These are the steps that ``make signoff`` runs after ``make engine-finish`` and ``make
engine-eco``, so the database is the one that the flow at this commit rebuilds. It replaces top
swap ECO 3 (flow of commit af8510e) as the release database.

Route
-----

From ``7_eco_route.log`` and ``7_eco_route_detail_1.log``::

    Top routed ECO: 17 nets named in .../base/5_route_drc.rpt
    Top routed ECO: no repair, only the router's violations are routed again
    Top routed ECO: 0 cells added, 0 resized or moved, 0 removed, 17 nets to route again
      (0 rewired, 17 named by the router's report)
    Top routed ECO: 4 routed nets opened at worker edges
    Top routed ECO route: 19 signal nets without a wire before the detailed route
    Top routed ECO route: detailed route 7804 s

The router's count went 516, 77, 59, 27, 27, 4, 4, 2, 2, 2, 2, 2, 2 and then 1 from the 14th
iteration to its limit of 20 (2 h 10 min, most of it the first pass and the first iteration over
the whole die, as in top reroute 1). One marker is left (``6_1_fill_drc.rpt``)::

    violation type: Metal Spacing
        srcs: net:VDD net:u_version_counters/_08310_
        bbox = (341.6370, 31.3030) - (341.6400, 31.3370) on Layer M3

It lies in the strip's centre band, 3 nm wide. A further round of the same stage on this
database (about two hours) did not fit in the session and was not run.

Swap ECO
--------

From ``7_eco.log`` of ``base_eco_drc_eco``::

    Top swap ECO: 7 setup swaps applied, setup -62.6 ps, hold 4.9 ps
    Top swap ECO: 0 hold-buffer flavor steps on setup misses
    Top swap ECO: 7 cells swapped (0 hold swaps), worst setup -62.6 ps at the slow corner,
      worst hold 4.9 ps at the fast corner

The final report of ``base_eco_drc`` before the swaps read wns -93.44 ps, tns -102.57 ps, 600 slew
violations, no capacitance, fanout or hold violation.

Sign-off
--------

``signoff run signoff/transit_engine.toml -j 12`` (commit 006ba65, with the pending rows of
commit a8c6687; 35 minutes beside other runs)::

    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 600 pins over; worst u_version_control/_1604_/A1 0.8727 ns
              (at most 0.32), u_register_file/_2059_/A 0.8311 ns (at most 0.32)
            fail slew/func/FF: 245 pins over; worst u_slice5/req_data[125] 0.48 ns (at most 0.08)
    OPEN  slack        29 of 30 items passed
            fail setup/func/SS: -0.062646 ns (at least 0), u_version_counters/read_select_q[1]$_DFF_P_/QN
              to u_version_counters/read_count[17]$_DFF_P_/D; 1 of 11458 endpoints miss, by 0.06265 ns in all
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 69.789 ps (at most 60), u_bucket_shadow/g_row[118].stored_stamp[5]$_DFF_P_/CLK;
              5 of 4849 pins over
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VDD and
              u_version_counters/_08310_ at 341.639 31.320 um
    OPEN  drc          3 of 4 items passed
            fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances' at
              (52.66, 30.88) in transit_engine, (48.38, 8.54) in transit_engine
            note: the deck ran on 252 of the die's 1260 windows; --seed draws others
    FAIL  record       15 of 17 items passed
            fail setup_slack_ns: -0.062646, recorded as -0.033938 (within 0.02)
            fail wire_length_um: 7.0622e+05, recorded as 7.7082e+05 (within 1.54e+04)
    SIGNOFF FAIL transit_engine (not signed off): 24 passed; failed: routing, clocks, record;
      open: drc, slack, electrical

The lvs shorts of top route 8 (5) are gone and hold is +4.9 ps. The record check compared with
the figures of top swap ECO 3; the run with ``--record`` that writes this database's figures
follows the pending rows of this commit (below).

What the run shows:

- Setup: the one miss is the version counters' read-select tree in the centre band, an INVx1 on
  ``read_select_q[1]`` driving 28 fF, whose slew on placement estimates (316 ps) was under the
  limit, so neither repair took it. The north-row request nets, the worst paths of the previous
  release, now pass.
- Clocks: the five flops are in row 118 of the bucket shadow. Its gate is an ICGx8DC, the largest
  of the family, at x 49.6 um, and five of its seven flops lie at x 7 to 12 um. On this database
  an LVT or SLVT gate reads 66.8 or 65.1 ps at TT, so the wire, not the gate, sets the slew. On
  top route 8's placement the farthest flop of a row lies 40 um from its gate at the median and
  70 um at most; at the centre of the flops' box, 22 and 36 um (``ENGINE_ROW_GATE_CENTRE``,
  commit 006ba65).
- Electrical: 600 slew pins at SS, as in top route 8's swap ECO database: 283 are north-slice
  input pins over the slice views' 80 ps, the rest the top's own nets (bucket shadow 142, version
  counters 91, register file 31, version control 22) and the nets that the slices' own output
  buffers drive. Every slice output is driven by a BUFx2 inside the slice (slice route 4), sized
  for the 5 fF that the slice was closed for; ``u_slice5`` ``res_data[12]`` drives 47.4 fF of top
  wire to its north repeater, whose input slews 578 ps.
- drc: both V1.S.2 markers stand beside a row gate's CLK pin (``g_row[254]``, ICGx5p33DC, and
  ``g_row[20]``, ICGx6p67DC); every ICG of the library carries V1 in its CLK pin.

Own checks
----------

Flat timing (``make flat-timing`` on this database with slice route 4): func SS setup -62.6 ps
(the same path), -11.0 ps into and +39.7 ps out of the slices, hold +21.9 ps; func FF setup
+223.9 ps, hold +4.9 ps; shift SS setup +109.8 ps, shift FF +518.6 ps, hold +21.9 and +4.9 ps.

``make check-scan-shift``: PASS, 11 chains. ``make check-cells``: 37,436 top cells (plan 35,000,
+7.0%), 224,084 in all (plan 209,000, +7.2%), SLVT 24.4% at the top (limit 35%), PASS. ``make
engine-check-floorplan``: all passed. Layout picture: ``runs/images/engine_reroute_2.png``
(flow/engine/layout_image.tcl).

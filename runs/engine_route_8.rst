Top route 8
===========

Level ``transit_engine``, ``make engine-finish`` (12 threads, flow of commit b76c131) from the
global route that top route 7 made as its trial ``ch_hold`` (route 6's tree, unchanged; flow of
commit e914225 with ``ENGINE_GRT_REPAIR=hold``, which commit b76c131 makes the default: the
flow's capacities, hold repaired on global-route parasitics, no design repair), then detailed
routing, fill and the final report; then the swap ECO (``make engine-eco``, variant
``base_eco``) and ``signoff run`` of that database. Its variant is ``base``; top route 7's
variants were kept under the prefix ``r7``.

Change
------

``ENGINE_GRT_REPAIR = hold`` (it was ``design hold``). Top route 7 showed that the design step's
incremental route filled M4 and M6 in the strip's centre band and its detailed route did not
converge (1,566 markers after iteration 10). With hold alone the band's global-route grid is the
same as with the capacities alone (``scripts/grt_band.py``, ``BAND="320 20 400 40"``, gcells of
4,726 whose usage reaches capacity)::

    global route                 M2    M3    M4    M5    M6    M7
    top route 6                2312   994  1816   342  2961   213
    capacities, hold (route 8) 2400   903  1699   238  2297   117
    with the design step (7)    991    79  3541   527  4667  1205

Global route (from ``5_1_grt.log``): setup +8.24 ps, hold -54.69 ps before the repair and +6.94 ps
after it (13 hold buffers on ``scan_in[10]``'s path and a bucket-shadow endpoint), no overflow,
798,184 um of wire, 328 slew misses by the stage's metric; 482 of the 516 north-row request nets
crossed the south slices in the same route before its 13 hold buffers (top route 7, trial ``ch``).

Detailed route
--------------

Markers after the first pass and each iteration (``5_2_route.json``)::

    top route 8: 34440 13645 12858 3486 2152 1466 1138 1029 907 694 471 308 181 113 112 103 103 173 78 68 23
    top route 6: 37915 15501 14451 4107 2116 1587 1353 1114 787 605 458 ...                              19
    top route 7: 36419 15393 14984 5469 3394 2839 2435 2269 2113 1898 1566 (stopped)

3 h 28 min at 12 threads (first pass and iteration 1 about an hour each), 706,236 um of wire and
605,445 vias. The 23 markers left after iteration 20 lie at 14 places: 10 in the centre band
(x = 341 to 389 um, y = 30 to 34 um: the version counters and a north-row repeater against the
register file, M2 and M3 end-of-line keep-out and spacing, shorts to the rails on M3 and M4) and
4 in the bucket shadow at x = 44 to 50 um (M3 spacing and shorts to VDD, one M6 short against a
row clock).

Final report of variant ``base`` (``6_report.json``, extracted, slow corner), against top route 6::

                      route 8     route 6
    setup WNS (ps)    -121.77     -73.93
    setup TNS (ps)    -911.79     -1034.39
    hold WNS (ps)     +3.03       +1.21
    slew misses       604         1165
    cells             39,450      39,437

The worst setup path is the version counters' read: ``read_select_q[1]`` drives the read mux's
select tree, in which an INVx1 drives 28.1 fF at a 316 ps edge and a BUFx2 27.0 fF at 178 ps, in
the centre band where the router's last markers are; at global route the same paths met. The
swap ECO (19 setup swaps and 3 hold-buffer flavor steps) took setup to -93.8 ps, hold +4.9 ps.

Slew misses of the final database by net (``engine_slew_report`` of
``flow/engine/slew_report.tcl``, run by hand on ``6_final.odb`` with its parasitics): 604 pins
over their limit on 384 nets, 331 of them over 320 ps. The worst are the slices' own outputs into
the top: ``u_slice4``'s ``scrub_oldest``, ``scrub_version``, ``stat_data`` and ``scrub_done``
(113 to 130 um of top wire each, 440 to 873 ps), the same of ``u_slice5``, and slice outputs
feeding north-row repeaters (``north_repeater_456_net``, 94 um, 578 ps); then the read-index
flop of the bucket shadow (251 um, 666 ps) and the request buses' long-wire buffers (BUFx16f
driving about 126 um, 473 ps). Top route 6's worst, the request nets round the south slices, are
gone.

Sign-off of the swap ECO
------------------------

``signoff run signoff/transit_engine.toml -D engine=base_eco -j 12 --out
build/signoff/transit_engine_base_eco`` (configuration of commit 37da67b; the release variant
``base_eco_drc_eco`` needs the routed ECO, which was not run). Its lines, with each pending reason
cut off (the pending list names the release database of top swap ECO 3, not this one)::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 600 pins over; worst u_version_control/_1604_/A1 0.8727 ns (at most 0.32),
              u_register_file/_2059_/A 0.8311 ns (at most 0.32)
            fail slew/func/FF: 245 pins over; worst u_slice5/req_data[125] 0.48 ns (at most 0.08), ...
    OPEN  slack        29 of 30 items passed
            fail setup/func/SS: -0.09376 ns (at least 0), u_version_counters/read_select_q[2]$_DFF_P_/QN to
              u_version_counters/read_count[17]$_DFF_P_/D; 2 of 11458 endpoints miss, by 0.1029 ns in all
    PASS  ir           2 of 2 items passed
    FAIL  lvs          6 of 7 items passed
            fail shorts: 3 shorts: VDD to north_repeater_427_net to u_bucket_shadow/_2063_ to
              u_bucket_shadow/_2860_, VSS to event_version[15], u_bucket_shadow/_0362_ to u_bucket_shadow/g_row[22].row_clock
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 69.794 ps (at most 60), u_bucket_shadow/g_row[118].stored_stamp[5]$_DFF_P_/CLK; 5 of 4849 pins over
    FAIL  routing      4 of 13 items passed
            (the router's 23 markers, 5 of them shorts)
    OPEN  drc          3 of 5 items passed
            fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (341.35, 30.50), (341.45, 30.50)
            fail rule/V1.S.2: 2 at (52.66, 30.88), (48.38, 8.54)
    FAIL  record       15 of 17 items passed
            (setup and wire length against the recorded release figures)
    SIGNOFF FAIL transit_engine (not signed off): 23 passed; failed: routing, lvs, clocks, record;
      open: drc, slack, electrical

Hold (+4.9 ps), crossings, equivalence, gate-level simulation, static IR drop, macros, levels and
goals pass, as with the release.

Own checks on the same database (``make flat-timing`` with ``FLAT_ENGINE_NETLIST`` and
``FLAT_ENGINE_SPEF`` of ``base_eco``, ``make check-scan-shift`` with ``SCAN_ENGINE_NETLIST``,
``make check-cells`` with ``CELLS_ENGINE_DB``)::

    flat-timing: transit_engine func SS: setup -93.8 ps (TNS -120.0 ps), hold 21.9 ps (TNS 0.0 ps);
      across the slice boundary setup -11.0 ps in, 39.7 ps out, hold 54.7 ps in, 21.9 ps out
    flat-timing: transit_engine func FF: setup 223.9 ps (TNS 0.0 ps), hold 4.9 ps (TNS 0.0 ps)
    flat-timing: transit_engine shift SS: setup 109.8 ps (TNS 0.0 ps), hold 21.9 ps (TNS 0.0 ps)
    flat-timing: transit_engine shift FF: setup 518.6 ps (TNS 0.0 ps), hold 4.9 ps (TNS 0.0 ps)
    check-scan-shift: PASS
    transit_engine placed cells 37436 (plan 35000, +7.0%), SLVT 24.4%; hierarchy 224084; CELL CHECK PASS

Against the release (top swap ECO 3): setup -93.8 ps on 2 endpoints (release -32.2 ps on 3,
51.1 ps in all), slew misses 600 at SS (1,160), flat timing across the slice boundary -11.0 ps in
and +39.7 ps out (-140.7 and -19.0 ps). The request nets' fix works where it was aimed: the flat
gap at the slice pins is nearly gone and the slew misses halved. The new misses are the version
counters' read-select tree in the congested centre band (routed longer than at global route), 5
row clocks of the bucket shadow at 69.8 ps at TT (the release met 60 ps), and the router's 23
markers, which the routed ECO without repair routes again in about two and a half hours (top
reroute 1 cleared 19). The V1.S.2 marker at (48.38, 8.54) um is the same as the release's, on
the same row gate's CLK pin in a new route: it follows the gate's place, not the route.

Layout picture: ``runs/images/engine_route_8.png`` (``flow/engine/layout_image.tcl`` on
``base_eco/6_final.odb``); M7 now runs over the south slices.

Not done, and next
------------------

- The routed ECO without repair (``make engine-eco-route ENGINE_VARIANT=base_eco
  ENGINE_ROUTE_ECO_VARIANT=base_eco_drc ENGINE_ROUTE_ECO_REPAIR=0``) for the 23 markers and 5
  shorts, the second swap ECO and the release variant's ``signoff run``: about three hours, which
  this working session did not have after the detailed route. Until then the release stays top
  swap ECO 3.
- The read-select tree of the version counters (an INVx1 driving 28 fF): sized at its cause
  before routing, since the swap ECO changes flavors only; top slew trial 3 does so (nets over
  256 ps repaired after the clock tree) at global route.
- The slices' own outputs into the top (``u_slice4`` and ``u_slice5``, 113 to 130 um at up to
  873 ps) and the request buses' long-wire buffers: a buffer of the top's own beside each slice
  output pin and the planned repeaters (top slew trials 1 and 2 showed that a repair after the
  clock tree is not it).
- The V1.S.2 row gate: keep the router's via off the CLK pin's own cut at that gate.

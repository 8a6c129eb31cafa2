Top route 2
===========

Level ``transit_engine``, RTL of commit f730f68, flow of commit 690d1ad, slice views from slice
route 4 (rebuilt from a clean checkout on the same day), 12 threads (``make engine-finish``). It
is the first run of the top to GDS and the first ``signoff run`` of the top.

Up to the clock tree the run repeats top route 1 at another thread count: setup +1.21 ps at SS
and hold +10.03 ps at FF after the tree, global routing with 0 overflow and 805,819 um of wire.
Synthesis to the clock tree took 13 minutes, global routing 13, detailed routing 1 hour 50
minutes (1 hour 35 minutes in the router itself), fill, extraction, the final report and the GDS
4 minutes: 2 hours 20 minutes in all.

Result
------

Detailed routing ended with one violation, a short on M6 (``net234``, from the input buffer of a
request bit to ``u_slice1``, against the M1 to M6 blockage at the east edge of ``u_slice0``).
The flow's final report, with the extracted parasitics::

    tns max -5897.04
    wns max -154.69
    clk period_min = 1154.69 fmax = 866.04

The worst path runs from ``req5_data[33]`` through its port buffer, a BUFx2 that drives 68 fF
up the channel to ``u_slice5`` in the north row (slew 1,192 ps at the slice pin). Setup misses
at SS fall on 136 endpoints: the request inputs of ``u_slice3``, ``u_slice5``, ``u_slice6`` and ``u_slice7`` (52), and the
top's own counter read, register file response and version registers (84). Hold at FF misses on
165 endpoints, all request inputs of ``u_slice6`` and ``u_slice7``, by up to 45.6 ps.

``signoff run signoff/transit_engine.toml -j 8 --record`` (34 minutes)::

    PASS  lock, size, design, coverage, bench, mutants, gatesim, equiv, rtl, placement, macros,
          grid, power, drc, lvs, corners, parasitics, constrained, exceptions, sdc, levels, goals
    OPEN  structure    4 unread inputs not listed: close_data[14], close_data[22], close_data[30], close_data[6]
    OPEN  crossings    fail other/rst_n, other/presetn: matches no crossing that an earlier entry has not taken
    OPEN  routing      fail rules/Short/M6: 1 ... net234 ... at 141.383 73.488 um
    OPEN  ir           fail drop/VDD: 6.5337 % (at most 1), 45.7 mV at u_slice2 (221.751, 77.577)
                       fail drop/VSS: 6.5003 % (at most 1), 45.5 mV at u_slice3 (221.751, 164.943)
    OPEN  slack        fail setup/func/SS: -0.14779 ns, req5_data[33] to u_slice5/req_data[33]; 136 of 11458 endpoints miss
                       fail hold/func/SS: -0.056128 ns, u_bucket_shadow/clear_stamp[0] to g_row[35].stored_stamp[0]; 8 miss
                       fail pulse_width/func/SS: -0.008813 ns, u_bucket_shadow/g_row[35].stored_stamp[4]$_DFF_P_/CLK; 14 miss
                       fail hold/func/FF: -0.045559 ns, req7_data[1] to u_slice7/req_data[1]; 165 of 11453 endpoints miss
    OPEN  clocks       fail port_skew/func/SS/clk: 0.057805 ns (at most 0.05); 1 of 297 port registers over
                       fail slew/func/TT: 315.91 ps (at most 60), u_bucket_shadow/g_row[35].stored_stamp[4]$_DFF_P_/CLK; 1792 of 4849 pins over
    OPEN  electrical   fail slew/func/SS: 6527 pins over; worst u_version_counters/count[1094]$_SDFF_PP0_/SE 162.8 ns (at most 0.32)
          drc          note: the deck ran on 252 of the die's 1260 windows; --seed draws others
    SIGNOFF FAIL transit_engine (not signed off)

The run's verdict is FAIL because the pending list still named every check of the top. With the
passed checks off the list and the two configuration slips below fixed, a second whole run on the
same database (``signoff run signoff/transit_engine.toml -j 6``, 41 minutes, commit 6fb9469)
ends::

    SIGNOFF OPEN transit_engine (not signed off): 25 passed; open: routing, ir, slack, clocks,
      electrical; not applicable: frozen, antenna, rebuilt, faults

and its record check finds the figures within 2% of the recorded ones. The open items of the
shift mode repeat those of the functional one. Its figures are in ``runs/signoff.csv``: power
497.1 mW with each slice at its own run's 60.41 mW, 731,160 um of wire, 5,204.5 um2 of the top's
own cells.

Two open items were configuration slips and are fixed since: bit 6 of each close lane is
reserved (interface, Close lanes), so the four bits are now listed as unread, and the two shift
mode crossing entries of the resets are gone, since crossings searches the functional mode only.
``signoff run --only structure,crossings`` on the same database then passes both.

Causes
------

* Slack: the routed wires are longer than placement estimated them. M1 to M6 are closed over
  the slices, so nets to the north row go up the 12 um column channels and along the row
  channel (see the picture), while the estimate draws them straight. The repair after global
  routing, which would see the detours, is skipped because of GRT-0229, so nothing repaired
  them. The hold misses at FF on the request inputs of ``u_slice6`` and ``u_slice7`` are of the
  same kind on the clock side: those slices' clock branches run longer than estimated.
* Clock slew: each row gate of the bucket shadow (ICGx1) drives its row of seven flops directly,
  since top route 1 took the tree off the gated nets to clear global-route overflow.
* Electrical: ``scan_en`` has no buffer tree. The functional constraints hold it low by case
  analysis, and the resizer leaves such a net alone.
* IR drop: the worst points lie inside ``u_slice2`` and ``u_slice3``, in the middle of the die.
  The top's grid and its joins to the slices' supply pins were never sized for the 0.7 W that
  the eight slices draw.

Routed ECO attempt
------------------

``make engine-eco-route`` (``flow/engine/eco_route.tcl``) reads the routed top with its SPEF,
sizes up the row gates, buffers ``scan_en`` with the case analysis lifted, repairs setup and
hold, legalizes with the other cells locked, and routes the changed nets again. In this run it
sized all 256 row gates, put 458 buffers on 347 nets (``scan_en`` among them) and brought setup to
+10.7 ps, with the extracted parasitics on the old nets and estimates on the new ones. Hold repair
added 495 buffers but left -66.5 ps on ``u_slice7/req_data[19]``. Legalization then failed on 953 of
the new cells (DPL-0036), with every other cell locked, even with 1,200 um of travel allowed.
The cause is not yet found, so the stage wrote no database.

Flat timing and scan
--------------------

``make flat-timing`` (each level's final netlist and SPEF in one sta run per mode and corner)::

    transit_engine func SS: setup -342.2 ps (TNS -37693.9 ps), hold -56.1 ps (TNS -199.7 ps); across the slice boundary setup -342.2 ps in, -178.9 ps out, hold 75.1 ps in, 47.4 ps out
    transit_engine func FF: setup -37.6 ps (TNS -67.2 ps), hold -17.6 ps (TNS -160.6 ps); across the slice boundary setup -37.6 ps in, 164.7 ps out, hold -17.6 ps in, 20.9 ps out
    transit_engine shift SS: setup 162.4 ps (TNS 0.0 ps), hold -56.1 ps (TNS -199.7 ps)
    transit_engine shift FF: setup 568.6 ps (TNS 0.0 ps), hold -17.6 ps (TNS -160.6 ps)

Flat, setup into the slices is 194 ps worse than the slice views give at the top (-342.2
against -147.8 ps); where the difference comes from is not yet read from the paths. ``make check-scan-shift`` on the routed netlists passes: 35,321 flops
on 11 chains, with every one of the top's 4,849 scan flops on a chain. ``make check-cells``:
35,036 own cells on the top (+106.1% against 17,000, fails), 221,684 in all (+6.1%), SLVT 25.8%
at the top and 9.6% overall.

========================== ================ ================
Figure                     Route 1          Route 2
========================== ================ ================
threads                    6                12
setup at SS, after tree    +1.21 ps         +1.21 ps
hold at FF, after tree     +10.03 ps        +10.03 ps
global-route overflow      0                0
detailed-route violations  1                1 (M6 short)
setup at SS, extracted     --               -147.8 ps (signoff), -154.7 ps (flow)
hold, extracted            --               -56.1 ps (SS), -45.6 ps (FF)
IR drop                    --               6.53% VDD, 6.50% VSS
power (workload)           --               497.1 mW
========================== ================ ================

.. image:: images/engine_route_2.png

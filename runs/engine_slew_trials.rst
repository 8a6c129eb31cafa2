Top slew trials 1 to 3
======================

Level ``transit_engine``. Three trials at global route; none is in the flow's default.

Trial 1: ``repair_design`` added to ``flow/engine/post_cts.tcl`` after the scan chains are
ordered by clock leaf and the scan inputs take their buffers, on a copy of top route 8's
placement (variant ``rd``, ``make engine-grt ENGINE_VARIANT=rd ENGINE_CORES=2``: the clock tree
and the global route again, 2 threads), with the scripts of commit a2dea8b and that one edit,
which was not committed. Trial 2 the same, with the repair held to the nets that have a pin over
320 ps (variant ``rs``, 2 threads, code of commit 37da67b with the switch on). Trial 3 with the
threshold at 256 ps (variant ``t3``, 10 threads, ``ENGINE_CTS_SLEW_REPAIR=256``, commit 525973c).
The code of trials 2 and 3 is committed behind the switch ``ENGINE_CTS_SLEW_REPAIR`` (the
threshold in ps, 0 for off and the default), since top route 8 was built without it.

Why
---

The placement's repair (``3_4_place_resized``) repaired no net, while the placed and clocked top
of top route 8 has 814 pins over their slew limit on placement estimates (``engine_slew_report``
of ``flow/engine/slew_report.tcl`` on ``4_cts.odb``): 780 are slice input pins over the 80 ps
that the slice views hold their inputs to (``u_slice5/scan_in[2]`` at 153.1 ps, the request pins
at 82 to 90 ps), and 34 are over the library's 320 ps (``u_bucket_shadow/read_index_q[6]``
driving 251 um at 1,018 ps, the scan inputs ``scan_in[10]`` and ``scan_in[8]`` driving about
220 um from their ports at 506 and 476 ps). The chain order and the scan-input buffers come after
the placement's repair, so a repair after them was the candidate.

Figures
-------

From ``4_1_cts.log`` and ``5_1_grt.log`` of the trial::

    [INFO RSZ-0034] Found 803 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0039] Resized 3 instances.
    [INFO RSZ-0038] Inserted 824 buffers in 800 nets.
    worst slack max 0.65
    worst slack min -12.01
    M6             647529        126935           19.60%             1 /  0 /  4
    [INFO GRT-0018] Total wirelength: 829106 um
    [ERROR GRT-0116] Global routing finished with congestion.

Top route 8's own global route on the same placement: no overflow, 798,184 um. The four
overflowing gcells are on M6 at x = 420.1 um (y = 79.2 to 83.8 um) and x = 567.7 um (y = 80.4
to 82.7 um) (``congestion.rpt``).

What this shows
---------------

The repair treats the slice views' 80 ps input limit like any other, and meets it with 824
buffers on 800 nets, nearly all of them the request and scan nets into the slices: 3.9% more
wire, global-route overflow on M6, and the shift mode's hold at -12.0 ps after its repair. A
stock repair after the clock tree is therefore not the fix for the slow edges at the slice pins;
those need the planned repeater scheme for the request buses that the specification's port
budgets call for (repeaters placed by rule at the slice pin clusters, sized for the 80 ps), and
the 34 nets over 320 ps need a repair that does not take the slice pins' limit: trial 2.

Trial 2: the nets over 320 ps alone
-----------------------------------

Every net without a pin over 320 ps is held (dont_touch) for the repair and released after it.
From the trial's ``4_1_cts.log`` and ``5_1_grt.log`` (which now ends with
``engine_slew_report``, the global route's slew misses by net)::

    Clock tree: slew repair on the 28 nets with a pin over 320 ps, 37389 nets held
    [INFO RSZ-0038] Inserted 48 buffers in 24 nets.
    Total          8288012       1219607           14.72%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 798587 um
    Repair on global routes: done
    worst slack max -8.06
    worst slack min 8.68
    Repair on global routes: 362 pins over their slew limit on 335 nets
    Repair on global routes: scrub_oldest\[29\], 1 pins, worst 1312.0 ps (limit 320.0), fanout 1, 118.6 um half perimeter, driver u_slice4 (transit_slice)
    Repair on global routes: scrub_version\[26\], 1 pins, worst 990.2 ps (limit 320.0), fanout 1, 117.0 um half perimeter, driver u_slice4 (transit_slice)
    Repair on global routes: net2994, 1 pins, worst 783.7 ps (limit 320.0), fanout 1, 127.9 um half perimeter, driver wire2995 (BUFx16f_ASAP7_75t_R)
    Repair on global routes: stat_data\[128\], 3 pins, worst 668.4 ps (limit 320.0), fanout 3, 123.0 um half perimeter, driver u_slice4 (transit_slice)
    Repair on global routes: init_done\[4\], 1 pins, worst 526.7 ps (limit 320.0), fanout 1, 119.9 um half perimeter, driver u_slice4 (transit_slice)

Against top route 8's global route on the same placement (setup +8.24 ps, hold +6.94 ps, no
overflow, 798,184 um, 328 slew misses by the stage's metric), the 48 buffers change little: no
overflow and the same wire, but setup -8.06 ps, and the global route's slew misses are other
nets. The worst of them are driven by the slices' own output pins (``u_slice4``'s scrub, stat and
init-done outputs, 117 to 123 um of top wire each at 527 to 1,312 ps) and by the long-wire
buffers of the request buses (BUFx16f driving about 128 um at 600 to 784 ps): nets that the
placement's estimate reads as met and that the global route makes slow. Why their routes are that
slow (layer, detour) was not read. So a repair after the clock tree, targeted or not, is not the
cure; the slice outputs need a buffer of the top's own beside the pin, and the request buses the
planned repeaters, each judged on global-route parasitics.

Trial 3: the nets over 256 ps
-----------------------------

Top route 8's worst setup path once routed is the version counters' read-select tree, where an
INVx1 drives 28 fF at 316 ps on placement estimates: under the 320 ps limit, so no repair took
it, and in the congested centre band its routed wires made it the top's worst path (-121.8 ps,
top route 8). Trial 3 repairs every net with a pin over 256 ps to 256 ps as the design's limit
for that repair (the library's 320 ps is the limit again after it), with the other nets held.
From the trial's logs::

    Clock tree: slew repair on the 158 nets with a pin over 256 ps, 37259 nets held
    [INFO RSZ-0039] Resized 16 instances.
    [INFO RSZ-0038] Inserted 270 buffers in 153 nets.
    Total          8288012       1223299           14.76%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 801213 um
    Repair on global routes: done
    worst slack max 3.60
    worst slack min 6.20
    Repair on global routes: 351 pins over their slew limit on 326 nets
    Repair on global routes: scrub_version\[27\], 2 pins, worst 1356.2 ps (limit 320.0), fanout 1, 118.3 um half perimeter, driver u_slice4 (transit_slice)
    Repair on global routes: net3004, 1 pins, worst 902.3 ps (limit 320.0), fanout 1, 127.8 um half perimeter, driver wire3005 (BUFx16f_ASAP7_75t_R)

and the centre band (``scripts/grt_band.py``, ``BAND="320 20 400 40"``, full gcells of 4,726)::

    global route        M2    M3    M4    M5    M6    M7
    top route 8       2400   903  1699   238  2297   117
    trial 3           2420   938  1695   236  1861   120

A run of the same repair by hand on top route 8's clocked database took the read-select
inverter from INVx1 to INVx2. At global route the trial has no overflow, 0.4% more wire than top
route 8, setup +3.60 ps (+8.24 ps) and hold +6.20 ps after 4 hold buffers, and the band no fuller.
It does not reach the global route's slew misses, which stay the slices' outputs and the long-wire
buffers (351 pins against 362 in trial 2). Whether the read-select tree then holds once routed in
detail can only be seen in a detailed route, which was not run; trial 3 is the candidate for the
next one, with the slice-output buffers.

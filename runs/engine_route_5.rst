Top route 5
===========

Level ``transit_engine``, flow of commit 83b702a (routed with commit 63350ef's limit of 20
router iterations), ``make engine-finish ENGINE_VARIANT=r5`` (12 threads), with the slice views of slice route 4. It puts into one run every fix that the paths,
the extraction and the markers of top route 4 called for.

Causes found in top route 4
---------------------------

* North-row nets. The request net of ``u_slice1``'s ``req_data[115]`` carried 57.8 fF for an
  88 um crossing of ``u_slice0``: its route ran 81 um east along the strip, 87 um up the
  column channel and 82 um back west in the row channel. Of the 1,167 nets between the strip and
  the north row, 67 were routed in under 120 um. The same net alone on an empty die went round
  the slice too, with the top's blockages, the slices' obstructions, the power grid and the
  other slice pins all removed in turn, and went straight up M7 once the slice master was a
  CORE cell or M8 was in the router's layer range. The global router gives a BLOCK master no
  capacity on the top routing layer over its area.
* Extraction against estimate. With the placement estimate of the same routed placement,
  signal nets that were not detoured carry 10% to 21% more capacitance once extracted (7,915
  nets of 2 to 5 fF at 1.12, 4,648 of 5 to 10 fF at 1.10, 932 of 20 to 40 fF at 1.21). The
  estimate of the whole top gave -59.6 ps and 658 slew violations where the extraction gives
  -149.7 ps and 1,348.
* Row gates. The shadow's row clocks carry 16.2 fF on average once routed (13.3 fF estimated),
  and 234 gates were at ICGx5, the largest size offered, with up to 87.8 ps at SS.
* M8 and V8 markers. Where a slice's M8 pair met a channel strap end to end, the channel strap
  ended 0.031 um from it, with a V8 landing at the joint. A scan of the floorplan's M8 shapes
  finds 69 such end gaps under 0.04 um in top route 4.

Changes
-------

* M8 joins the global router's layer range at zero capacity, and the range is set back to M7
  before detailed routing (``flow/engine/pre_global_route.tcl``,
  ``flow/engine/post_global_route_layers.tcl``, which stops the flow on any guide on M8).
* The placement and clock-tree repairs estimate signal wires at 1.2 times the platform's
  capacitance per micron (``flow/engine/layer_rc.tcl``).
* Row gates may take ICGx5p33DC, ICGx6p67DC and ICGx8DC.
* The slice grid keeps the channel grid 0.5 um off each slice's west and east edges. The same
  scan finds no end gap under 0.04 um in this floorplan.

A trial that took the result registers out of the centre group was dropped before placement,
because the second revision's routes from them to the east end need them at the centre
(specification, Port budgets).

Placement and global route
--------------------------

Placement repair inserted 3,132 buffers in 1,287 nets (2,403 in top route 4), with the heavier
estimate. The row gates took 68 ICGx8DC, 106 ICGx6p67DC, 48 ICGx5p33DC, 28 ICGx5 and 6 smaller.
After the tree: setup +1.16 ps at SS and hold -12.0 ps at FF on placement parasitics.

Global routing ends with 0 overflow and 866,906 um of wire, M7 at 5.9% of its capacity (4.2%),
and no guide on M8. With the global routes' parasitics (``5_global_route.rpt``)::

    tns max -459.31
    wns max -24.46

against -5,050.08 and -78.27 ps in top route 4. The worst path is the counter read again,
``u_version_counters/read_select_q[1]`` through four BUFx2 from synthesis into an AND3x1 with a
370 ps edge. Of the 1,167 nets between the strip and the north row, 181 now take under 120 um
(67) and 290 cross a south slice on M7 (none).

Detailed routing
----------------

The first detailed route ran slower than in top route 4 beside a revision 2 ECO and a CI run:
37,041 violations after the first pass (32,147), 401 by the 12th iteration, and one M2 short
between two nets of the counter band (``u_version_counters/_05220_`` and ``_20595_`` at
(390.34, 30.08) um) from the 16th iteration on, which the router had not cleared at its 50th.
Both cells sit in one dense row pair of the band (``_27321_``, an OAI21x1, holds the short). That
run ended with the working session. The flow now stops the router after 20 iterations
(``DETAILED_ROUTE_END_ITERATION``), and the routed ECO stage routes the nets of its last
violations again (``make engine-eco-route ENGINE_ROUTE_ECO_REPAIR=0``).

The second detailed route (commit 6e43a97, the same inputs and 12 threads, stopping at 30) gave
the same 37,041 violations after its first pass, so the router repeats exactly at that thread
count. The kernel stopped it in its third iteration for lack of memory (21.6 GB), while two other
OpenROAD sessions of 15 and 8 GB ran beside it. It was started again alone with the limit of 20.

Routed ECO on the router's last violations
------------------------------------------

A trial of the routed ECO stage without repair on top route 4's swap database, naming the two
nets of the short above, stopped its incremental detailed route on the SE pins of two scan flops
of the bucket shadow (DRT-1231), with no cell moved. The same stop comes from an incremental
route of the unchanged database. The original route had split those scan-enable wires exactly on
an edge of the router's workers (seven gcells, shifted by 0, 2 and 5 gcells in the first passes)
within a few nanometres of the pin's V1 shape, so the worker beyond the edge takes the wire end
for a connection to the pin and finds none of its access points inside. Seven such nets were
found on the top and four on the slice. Both the routed ECO and the revision 2 ECO now open those
nets before they route (``flow/common/worker_edge_wires.tcl``). A router that stops this way has
also dropped the wires of every net from the block, so a second ``detailed_route`` in the same
session routes the whole die again; the routed ECO now stops instead.

Third detailed route and final report
-------------------------------------

The third detailed route (commit 63350ef, 12 threads, alone but for a 3-thread revision 2 ECO)
took 1 h 50 min of router time and ended at its 20th iteration with 18 violations, all in the
counter and version-control band: 7 M3 spacing markers against the supply rails, 6
end-of-line keep-outs, 2 cut spacings, 2 end-of-line spacings and 1 short. The final report of
variant ``r5`` (``6_finish.rpt``, extracted, slow corner)::

    tns max -1282.95
    wns max -142.04
    max slew violation count 1188
    max cap violation count 0

The routed database holds 37,423 cells of the top's own and 224,071 in all, with an SLVT share
of 24.3% at the top (``make check-cells``: CELL CHECK PASS).

The worst path is the counter read again, from ``u_version_counters/read_select_q[1]`` to
``read_count[22]``: an AND3x1 (``_21366_``) drives a routed net of 27.1 fF with a 432 ps edge,
204.7 ps of delay and 52.1 ps more of wire. No repair sees routed wires, so a weak gate left on a
long net after placement keeps its load. The worst slew is 1,230 ps at the input of the repair
buffer ``wire4011``. Both are the kind of miss that the routed ECO stage with repair is written
for, but it was not run on this route in this session. The global route's -24.46 ps was read
with the global router's parasitics, which do not see these detours and the slew they cause.

Sign-off
--------

``signoff run signoff/transit_engine.toml -D engine=r5 -j 11 --record`` (30 minutes, commit
63350ef) on the router's output, before any ECO::

    FAIL  routing      4 of 13 items passed
    FAIL  lvs          6 of 7 items passed
            fail shorts: 1 shorts: u_version_counters/_05220_ to u_version_counters/_20595_
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row transit_engine:clocks: remove the row
    OPEN  drc          3 of 7 items passed
            fail rule/V8.AUX.1: 51 of 'V8 must be inside M8 and M9' at (290.27, 108.70) ...
    OPEN  slack        29 of 30 items passed
            fail setup/func/SS: -0.14204 ns (at least 0), ...; 38 of 11458 endpoints miss, by 1.263 ns in all
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 1188 pins over; worst wire4011/A 1.23 ns (at most 0.32)
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL transit_engine (not signed off): 23 passed; failed: routing, lvs, clocks;
      open: drc, slack, electrical

Clock slew (58.4 ps at TT against 60) and port-register skew now pass, so the clocks row is
taken off the pending list: the larger row gates and the tree of this route meet both. Hold is
+2.7 ps at FF and +36.2 ps at SS. Routing and lvs fail on the router's 18 markers, which the
routed ECO stage without repair routes again in ``make signoff``; that stage, the swap ECO and
the repair on extracted wires were not run on this route for lack of time. The drc check no
longer finds the M8 end gaps of top route 4, but finds 51 V8.AUX.1 markers at x = 290.27 um in
the centre channel between the slice rows, whose cause is not found yet.

![Top route 5](images/engine_route_5.png)

The picture shows M7 (pink) running north over the south slices, which top route 4 did not
have, and the band of the top's own logic along the south edge.

================================= ============= =============
Figure                            Top route 4   Top route 5
================================= ============= =============
placement repair buffers          2,403         3,132
signoff setup at SS (ps)          -149.7        -142.0
signoff endpoints missing setup   117           38
clock slew at TT (ps)             74.8          58.4
setup after the tree (ps)         +2.33         +1.16
hold after the tree (ps)          -10.51        -12.01
global route wire (um)            861,863       866,906
M7 usage at global route          4.2%          5.9%
north-row nets under 120 um       67            181
global-route setup at SS (ps)     -78.27        -24.46
global-route TNS (ps)             -5,050        -459
channel M8 end gaps under 0.04 um 69            0
router violations (latest)        0             18
final report setup at SS (ps)     -149.65       -142.04
final report TNS (ps)             -4,063        -1,283
final report slew violations      1,348         1,188
================================= ============= =============

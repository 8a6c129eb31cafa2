Top routes 9 and 10
===================

Level ``transit_engine``, the first top of the RTL with the register file's reset changes (commit
bda10db), flow defaults of commit 72c635a (slice route 5's views, ``ENGINE_ROW_GATE_CENTRE=45``,
``ENGINE_CTS_SLEW_REPAIR=256``, ``ENGINE_GRT_ITERATIONS=60``), 12 threads, on a new machine from
an empty build folder. Both are judged at global route.

Top route 9
-----------

``make engine-grt`` (variant ``base``), synthesis to the clock tree in 20 minutes, then the global
route in 1 hour 50 minutes::

    Clock tree: 94 row gates with a flop over 45 um away centred in their rows and legalized
    Clock tree: slew repair on the 136 nets with a pin over 256 ps, 36455 nets held
    worst slack max 0.07            (after the clock tree, ps)
    worst slack min 6.03

    Layer    Resource    Demand    Usage (%)    Max H / Max V / Total Overflow
    M2       1153137     299621    25.98%       1 / 0 / 4
    M4       1064593     250723    23.55%       1 / 0 / 8
    M6        646925     136144    21.04%       1 / 0 / 11
    M7       3265932     227780     6.97%       1 / 0 / 1
    Total    8269686    1291518    15.62%       4 / 0 / 24
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow did not settle over the 60 extra iterations (gcells in the congestion reports at
iterations 35 to 55: 11, 33, 24, 16 and 43), and the demand is 5.7% over top trial 8's
(1,221,728). 17 of the 19 congested gcells of the final report lie in one column, x 357.39 to
357.96 um, from y 4.6 to 42.8 um, inside the counters' box (x 309.04 to 423.63 um), each one
track over (for example capacity 19, usage 20, horizontal, on the version counters' own nets and
the slice data and result nets that cross the box). That column holds a pair of M5 straps (VSS at
x 357.54 to 357.66 um, VDD at 357.73 to 357.85 um) with their via stacks to the M2 rails, which
take horizontal tracks of M2 and M4 at every rail. Such a pair lies every 5.4 um across the strip
and most of them fall inside one gcell column, so the column at 357.4 um overflows because the
counters' box is densest there, not because its straps differ. The routing marker of top reroute 3
(M3 against VDD beside the via stacks at x 341.6 um) lies in the same box. The other two gcells
are over ``u_slice4`` at x 420.1 um.

There is no slack or slew figure on global-route parasitics, because the stage stopped at the
overflow.

Top route 10
------------

The counters' box is sized at 58% in place of 64% (``ENGINE_COUNTER_UTILIZATION``, now the flow's
default), which widens it from 114.6 to 126.5 um (x 309.04 to 435.51 um) and spreads the demand
across the strap columns. ``make engine-grt ENGINE_VARIANT=c58 ENGINE_COUNTER_UTILIZATION=0.58``
(the same synthesis)::

    Clock tree: 101 row gates with a flop over 45 um away centred in their rows and legalized
    Clock tree: slew repair on the 152 nets with a pin over 256 ps, 36459 nets held
    worst slack max 0.42            (after the clock tree, ps)
    worst slack min 10.86

Congested gcells in the global router's reports, by extra iteration:

============ ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Iteration    5    10   15   20   25   30   35   40   45   50   55   60
============ ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
top route 9  102  83   52   51   19   17   11   33   24   16   43   22
top route 10 57   31   5    8    11   3    3    3    4    3    2    2
============ ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

From iteration 30 on, top route 10's congested gcells are no longer in the counters' box but over
the slices, where the top has no horizontal track: ``net2222`` and ``net2236`` (from the long-wire
buffers ``wire2223`` and ``wire2237`` in the strip at x 538 um to ``u_slice7``'s
``bcast_bucket_current[9]`` and ``[10]``) jog across one gcell over ``u_slice6`` at x 568.3 um,
and ``net2095`` (``wire2096`` at x 386.4 um to ``u_slice5``'s ``bcast_bucket_index[7]``) and
``event_version[31]`` over ``u_slice4`` at x 420.1 um, the places of top trial 6's overflow.

The global route took 1 hour 29 minutes and ended with 2 overflow, both on M6 over ``u_slice4``::

    M6        646925     136060    21.03%       1 / 0 / 2
    Total    8269677    1280326    15.48%       1 / 0 / 2
    [ERROR GRT-0116] Global routing finished with congestion.

The counters' box routes clean, and the demand is 0.9% under top route 9's. The two congested
gcells lie at x 420.09 to 420.66 um, y 102.6 to 103.7 um, one net each (``net2095`` to
``u_slice5``'s ``bcast_bucket_index[7]`` and ``event_version[31]``), capacity 0 and usage 1: each
net climbs M7 over ``u_slice4`` and jogs across one gcell there, where the top has no horizontal
track. Top route 9's final report has the same two nets at the same x. The flow stops at the
overflow, so top route 10 has no repair on global-route parasitics, no slack on them and no
detailed route. Where those two nets find their M7 column, and why the router jogs them over the
slice rather than in the strip, has not been read.

Not run: detailed routing, the ECO stages, sign-off, equivalence of the top's netlist to the
present RTL, the own checks and flat timing of the hierarchy on a top of the present RTL.

Pictures
--------

runs/images/engine_route_9.png and runs/images/engine_route_10.png are the placements of top routes
9 and 10 at global route (straps left out); the counters' box is the dense group east of the die's
centre in the strip, 12 um wider in top route 10.

Runs
====

Each run that decided something has a record beside this table. Slack is in ps at the slow
corner (setup) and the fast corner (hold), overflow is the global router's total, DRC counts
the router's markers after detailed routing, and area is the placed cell area without macros.
The top's first placement is given after the flow's repair, its second before it, with ideal
clocks, so that hold figure is the ``pclk`` domain's 300 ps uncertainty before any hold buffer.

===================== ======== ============== =========== ======== ========= ========= ========== ====== ===========
Run                   Level    Commit         Stage       WNS      TNS       Hold      Overflow   DRC    Area (um2)
===================== ======== ============== =========== ======== ========= ========= ========== ====== ===========
slice_place_1         slice    01af199        placement   +75.5    0         -1.5      0 (trial)  --     3,302
slice_route_1         slice    05d6f71        GDS         -0.79    -0.89     +4.9      0          0      3,719
engine_place_1        top      c37e3d8        placement   -93.8    -970      +0.4      147,907    --     5,305
slice_route_2         slice    807501a        GDS, ECO    +3.93    0         +8.9      0          0      3,572
engine_place_2        top      4a58762        placement   -226.8   -3,855    -270      0          --     4,838
===================== ======== ============== =========== ======== ========= ========= ========== ====== ===========

Runs
====

Each run that decided something has a record beside this table. Slack is in ps at the slow
corner (setup) and the fast corner (hold), overflow is the global router's total, DRC counts
the router's markers after detailed routing, and area is the placed cell area without macros.
The top's first placement is given after the flow's repair, its second before it, with ideal
clocks, so that hold figure is the ``pclk`` domain's 300 ps uncertainty before any hold buffer.
Slice route 3 is not used, because the chain reorder changed its hash logic. Top route 1 gives
slack after the clock tree, since its routed timing was not extracted. Top route 2 gives the
extracted slack of its ``signoff run`` (hold at SS; -45.6 ps at FF), and so do top routes 3 and 4 (hold
the worst of all corners). Slice revision 2 is the ECO on slice route 4's rebuilt database in mode
``func_r2``. Top swap ECO 1 gives the final report's extracted figures on top route 4. Further drc draws are
two more drc samples of the slice's release database. Top revision 2 run 1 gives its edit
session's estimate in mode ``func_r2`` and the router's count when it was stopped unfinished.
Top swap ECO 2 gives its ``signoff run`` (the release variant ``base_eco``), and top routed ECO 1
the final report's extracted figures, its incremental global route's overflow and the router's
markers at its 20th iteration. Top reroute 1 gives its ``signoff run`` (then the release variant,
``base_eco_drc``), and top swap ECO 3 its ``signoff run`` (the release variant ``base_eco_drc_eco``).
Top global-route probe 1 reads the global router's grid in top route 6's globally routed database
and gives no slack. Top revision 2 run 2 gives its ``signoff run`` in mode ``func_r2`` (TNS of
the result ports and the internal endpoints together). Top revision 2 probe 1 gives its edit
session's result-port slack in mode ``func_r2`` on the changed nets' global routes, with the
frozen nets extracted, and its incremental route's overflow, and so does top revision 2 probe 2. Top route 7 gives its global route's
estimate after the repair on global-route parasitics, and the router's markers after iteration 10
of its detailed route, which was stopped there without a database. Top slew trials 1 to 3 give
trial 3's global route after its hold repair (trial 2: -8.06 ps setup, +8.68 ps hold); trial 1
stopped on 4 overflowing gcells. Top route 8
gives the ``signoff run`` of its swap ECO database (``base_eco``, not the release variant), with
the router's markers of its detailed route. Top reroute 2 gives the ``signoff run`` of the release
variant ``base_eco_drc_eco`` (top route 8 after the routed ECO without repair and top swap ECO 4)
with the router's markers left by the routed ECO, and top reroute 3 the ``signoff run`` of the
release variant that replaced it (``base_eco_drc_eco_drc_eco``: the routed ECO on the last
violations and top swap ECO 5 on top reroute 2) with the router's markers left by that ECO. The drive trials give slice drive trial 2's
``signoff run`` on the slice row, and top trial 5's global route after its hold repair on the top
row (top trial 4 stopped on 33 overflow, top trial 6 on 2); their second top row gives top trial
8's global route after its hold repair (top trial 7 stopped on 5 overflow). Top revision 2 run 3
gives its edit session's result-port slack on the changed nets' global routes, its incremental
route's overflow and the router's count at its 15th iteration, where it was stopped unfinished.
Slice route 5 gives its ``signoff run`` in both revisions (its second row is its revision 2 ECO in
mode ``func_r2``). Top routes 9 and 10 give the slack after their clock trees, since their
global routes stopped on overflow. Top route 11 gives its global route's estimate after the hold
repair and the router's markers after its 20th iteration; its second row gives the partial
``signoff run`` of its swap ECO database (``base_eco``: slack, electrical and the timing setup
checks) with the router's 76 markers, and its third the swap ECO's extracted figures on the release
variant ``base_eco_drc_eco`` with the router's markers left by its routed ECO without repair; its
fourth gives the whole ``signoff run`` of that release variant (SIGNOFF FAIL: lvs, routing, drc
and electrical) with the routing check's 18 markers. Top revision 2 run 4 gives its ``signoff run``
in mode ``func_r2`` (TNS of the result ports and the internal endpoints together), its
incremental global route's overflow and the router's markers after its 20th iteration.

===================== ======== ============== =========== ======== ========= ========= ========== ====== ===========
Run                   Level    Commit         Stage       WNS      TNS       Hold      Overflow   DRC    Area (um2)
===================== ======== ============== =========== ======== ========= ========= ========== ====== ===========
slice_place_1         slice    01af199        placement   +75.5    0         -1.5      0 (trial)  --     3,302
slice_route_1         slice    05d6f71        GDS         -0.79    -0.89     +4.9      0          0      3,719
engine_place_1        top      c37e3d8        placement   -93.8    -970      +0.4      147,907    --     5,305
slice_route_2         slice    807501a        GDS, ECO    +3.93    0         +8.9      0          0      3,572
engine_place_2        top      4a58762        placement   -226.8   -3,855    -270      0          --     4,838
slice_route_3         slice    53f3e06        GDS, ECO    +4.4     0         +3.9      0          0      3,630
slice_route_4         slice    4bd30af        GDS, ECO    +4.18    0         +7.9      0          0      3,630
engine_route_1        top      a4d9482        route       +1.21    0         +10.03    0          1      --
engine_route_2        top      690d1ad        GDS         -147.8   -5,616    -56.1     0          1      5,205
slice_r2_1            slice    d153d87        ECO, rev. 2 +2.88    0         +7.9      0          0      3,630
engine_route_3        top      ad6f71c        GDS         -425.5   -13,900   +10.2     0          1      5,506
engine_route_4        top      384af99        GDS         -149.7   -3,970    +8.0      0          0      5,443
engine_eco_1          top      5f028d8        swap ECO    -55.84   -209      +8.0      --         --     5,443
engine_route_5        top      63350ef        GDS         -142.0   -1,263    +2.7      0          18     5,762
drc_draws             slice    6e43a97        drc seeds   --       --        --        --         0      --
engine_r2_1           top      9ed4a70        ECO, rev. 2 -86.2    -2,056    +3.4      --         ~240   --
engine_route_6        top      3910e1f        GDS         -73.9    -1,010    +3.15     0          19     --
engine_eco_2          top      b4f9936        swap ECO    -33.7    -108.9    +3.15     --         19     5,762
engine_reco_1         top      b4f9936        routed ECO  -700.19  -137,266  --        96         10     --
engine_reroute_1      top      dcdc5b5        reroute     -33.9    -109.2    +3.06     --         0      5,762
engine_grt_probe_1    top      af8510e        GRT probe   --       --        --        0          --     --
engine_eco_3          top      af8510e        swap ECO    -32.2    -51.1     +3.06     --         0      5,762
engine_r2_2           top      af8510e        ECO, rev. 2 -1564.9  -130,074  +6.07     --         1      5,919
engine_r2_probe_1     top      656dab7        GRT, rev. 2 -15.9    --        +185.8    0          --     --
engine_route_7        top      e914225        GRT; DRT    +2.05    0         +6.92     0          1,566  --
engine_r2_probe_2     top      a2dea8b        GRT, rev. 2 -10.9    --        +179.4    0          --     --
engine_slew_trials    top      525973c        GRT trials  +3.60    0         +6.20     0 (4 in 1) --     --
engine_route_8        top      b76c131        swap ECO    -93.76   -102.9    +4.95     0          23     5,763
engine_reroute_2      top      b76c131        reroute     -62.65   -62.6     +4.95     --         1      5,763
engine_reroute_3      top      a6488f3        reroute     +8.51    0         +4.95     --         1      5,763
engine_r2_3           top      a6488f3        ECO, rev. 2 +15.1    --        +175.3    3          94     --
drive_trials          slice    006ba65        GDS, ECO    +3.06    0         +7.6      0          0      3,651
drive_trials          top      006ba65        GRT trials  +0.51    0         +5.69     0 (33, 2)  --     --
drive_trials          top      a6488f3        GRT trials  +3.59    0         +9.68     0 (5 in 7) --     --
slice_route_5         slice    72c635a        GDS, ECO    +3.06    0         +7.6      0          0      3,651
slice_route_5         slice    72c635a        ECO, rev. 2 +2.87    0         +7.6      0          0      3,651
engine_route_9        top      665daef        GRT         +0.07    --        +6.03     24         --     --
engine_route_10       top      710d7cc        GRT         +0.42    --        +10.86    2          --     --
engine_route_11       top      4a175d1        GRT; DRT    -0.25    -0.38     +10.15    0          76     --
engine_route_11       top      3c57e99        swap ECO    +5.22    0         +7.0      --         76     --
engine_route_11       top      49af67a        reroute     +5.2     0         +7.1      --         18     --
engine_route_11       top      bbab4db        signoff     +5.19    0         +7.0      --         18     5,612
engine_r2_4           top      ff51031        ECO, rev. 2 -87.1    -732.8    +7.0      0          11     5,757
===================== ======== ============== =========== ======== ========= ========= ========== ====== ===========

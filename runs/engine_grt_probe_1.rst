Top global-route probe 1
========================

Level ``transit_engine``. A read of the global router's own grid in the globally routed database
of top route 6 (``base/5_1_grt.odb``, flow of commit 3910e1f), to find why most of the north
slices' request nets are routed round the south slices instead of over them. Command, with the
script of this commit::

    DB=build/transit_engine/results/asap7/transit_engine/base/5_1_grt.odb \
      openroad -python -no_splash -exit scripts/grt_capacity.py

The router stores, for each layer and gcell (0.57 um square), the capacity in tracks before
blockages and adjustments, and a usage that adds the routed demand to the tracks that blockages
and the layer adjustment took away. Excerpt of the output (means a gcell, in tracks)::

    over a south slice: 202 x 97 gcells
      M2 to M6: usage equal to capacity in every gcell (the top's blockages over the slices)
      M7: mean capacity 8.91 tracks, usage 6.56, full 3825 of 19594
    channel between the rows: 202 x 20 gcells
      M3: mean capacity 15.84 tracks, usage 4.15, full 0 of 4040
      M5: mean capacity 11.88 tracks, usage 3.83, full 0 of 4040
      M7: mean capacity 8.91 tracks, usage 3.60, full 85 of 4040
    strip along the south edge: 202 x 63 gcells
      M2: mean capacity 14.62 tracks, usage 10.70, full 679 of 12726
      M7: mean capacity 8.91 tracks, usage 3.75, full 304 of 12726
    u_slice2 at y = 48.1 um: M7 capacity 2120, usage 1321, free 799;
      columns by free tracks [(0, 35), (1, 18), (2, 30), (3, 54), (4, 9), (5, 29), (6, 63)];
      36 of 238 columns under a grid strap
    u_slice2 at y = 78.4 um: M7 capacity 2120, usage 1580, free 540;
      columns by free tracks [(0, 43), (1, 18), (2, 55), (3, 103), (4, 3), (5, 5), (6, 11)];
      36 of 238 columns under a grid strap
    (u_slice0, u_slice4 and u_slice6 alike: 514 to 820 free M7 tracks on each cut)
    u_slice0: 60 M7 guides cross its middle
    u_slice2: 78 M7 guides cross its middle
    u_slice4: 63 M7 guides cross its middle
    u_slice6: 99 M7 guides cross its middle
    north request nets: 516, with an M7 guide over a south slice 145, without 371

What this shows
---------------

- M7 over the south slices is not full. Each horizontal cut across a south slice leaves 514 to 820
  M7 tracks free, and the M7 guides of all nets together cross the middle of a south slice 60 to
  99 times. Capacity over the slices is not what sends the request nets round.
- Vertically over a slice, M7 is the only layer left: M3 and M5 are fully blocked there (the top's
  obstructions over the slices, ``flow/engine/pre_global_route.tcl``). A gcell column over a slice
  has 0 free tracks where the slice grid's M7 straps run (36 of 238 columns in ``u_slice2``), and
  mostly 3 elsewhere, against 9 tracks of M7 alone, and against about 25 free vertical tracks on
  M3, M5 and M7 together in the channel between the rows (the column channels were not read). The
  layer adjustment of 0.25 accounts for 2 to 3 of the 6 tracks used in a strap-free column over a
  slice; the rest is not accounted for by the routed guides (60 to 99 crossings a slice), and this
  probe does not show what takes it.
- The strip along the south edge, where every request net starts, is the congested region (M2 full
  in 679 of its gcells).

Diagnosis, with what is inferred and not shown
----------------------------------------------

The global router routes in two dimensions first, with each gcell edge's capacity the sum over the
layers, and its rip-up and reroute of nets in congested regions uses a cost that rises steeply as
an edge's free capacity falls. Over a slice the two-dimensional vertical edge has about 3 free
tracks where an edge in the channel between the rows has about 25. The inference is that the
request nets, which all start in the congested strip, are ripped up there and rerouted at a cost
that makes a run of 200 um through the west or column channels and along the row channel cheaper
than 76 um over a south slice. That would also explain the earlier probe (top route 6 without
resistance-aware layer assignment: 380 of 516 without an M7 guide over a south slice), since layer
assignment comes after the two-dimensional route. The rip-up is not traced net by net here; the
trial below tests the inference by changing the capacities alone.

Trial at global route
---------------------

``make engine-grt-channel-trial ENGINE_CORES=3 ENGINE_CHANNEL_TRIAL_MODE=...``
(``flow/engine/grt_channel_trial.tcl``) routes a copy of top route 6's built tree
(``base/4_cts.odb``) globally as the flow prepares it, without timing, and reports it with the
script above. Mode ``none`` changes nothing and is the reference; ``m7`` gives M7 its whole
capacity (the platform takes a quarter of every layer); ``channels`` takes 80% of M3, M5 and M7
away in the west, east and column channels above the strip; ``both`` does both. Three threads
each, about 10 minutes each, 0 overflow in every mode:

============ ============================= ==================== ==============================
Mode         Request nets of the north     Total wirelength     M7 guides across the middle
             slices with M7 over a south   (um)                 of the south slices
             slice (of 516)
============ ============================= ==================== ==============================
none         138                           916,498              60, 83, 35, 87
m7           415                           855,991              200, 245, 181, 249
both         485                           800,406              242, 280, 287, 290
============ ============================= ==================== ==============================

Top route 6 itself (with timing, resistance-aware layers and critical nets first) had 145 and
875,838 um. With both changes, 485 of the 516 request nets cross their south slice on M7, and the
global route is 12.7% shorter than the reference, with no overflow; M7 at its whole capacity alone
brings 415 of them over the slices. This supports the diagnosis at global route: the detours come
from the router's choice between the thin M7 over the slices and the wide channels, not from a
lack of tracks, and they go away when the channels cost more and M7 keeps its tracks.

What follows: the flow's global route of the top should take the trial's changes
(``flow/engine/pre_global_route.tcl``), after a check that the channels' own nets (the slices'
clocks and resets, scan and the shadow's rows) still fit. That needs a new global and detailed
route of the top and its ECO stages (about 4.5 hours here), which has not been run, so the release
database still has the detours. The M7 usage over the slices that the guides do not explain is
still not found.

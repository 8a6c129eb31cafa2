Top route 1
===========

Level ``transit_engine``, RTL of commit f730f68, flow of commit a4d9482, slice views from slice
route 4, 6 threads. Synthesis to the clock tree took about 25 minutes, global routing 8 minutes
and detailed routing 2 hours 19 minutes (partly beside other runs). Detailed routing ended with
one violation. Fill, GDS, the final report and ``signoff`` on the top were not run.

Causes and fixes
----------------

* Pin access (DRT-0073 on ``bcast_bucket_current[0]``) came from the slice origins, not from the
  abstract. The slices sat at x = 5.994 um and its multiples of the column pitch, off the top's
  M5 track grid (0.012 + k x 0.048 um), so every slice pin was off track and a few had no
  access point. The origins now lie on 0.432 um steps, the common multiple of the site width and
  the M5 pitch, and pin access completes. Channels are 11.826 um between columns.
* The APB request strobe missed its 1,000 ps bound by 32 ps because hold repair strung 23 BUFx2
  cells on the launching flop's own output, which it shares with the strobe. The crossing nets
  are now dont_touch during hold repair, their scan inputs get a buffer of their own, and shift
  hold is repaired in a second pass with the shift constraints. The strobe path then has
  +148 ps.
* Hold buffers fell from 5,666 to 1,380 once the top's chains were ordered by clock leaf after
  the tree and the HB delay cells were freed for hold repair.
* Global routing overflowed in the bucket shadow's box (95% full, 94,000 to 135,000 overflow
  edges, moving with the shadow). Two fifths of the box was clock buffers: the tree builder
  gave each of the 256 row gates three buffers for seven flops. The tree is now built on the
  ``clk`` and ``pclk`` roots only, each row gate drives its row, and global routing ends with
  0 overflow. The shadow sits at the west end, and its lookup result is registered.
* The repair after global routing stopped in the router's incremental update (GRT-0229, usage
  65535 at gcell 537,3) with or without the clock rules, so it is skipped.
* The slices get one leaf buffer each, balanced step by step at the mean of the slow and fast
  corners. Slice registers then lie between -31 and -8 ps of the register mean at SS and
  +13 to +38 ps at FF.

========================== ============== ================
Figure                     Placement 2    Route 1
========================== ============== ================
outline                    591.84 x 206.82 591.624 x 206.82
band utilization (placed)  53.3%          53.7%
setup at SS, after tree    -32.0 ps       +1.21 ps
hold at FF, after tree     --             +10.03 ps
hold buffers               5,819          1,380
global-route overflow      0 (placement)  0 (after tree)
wire length (global)       780,452 um     805,819 um
detailed-route violations  --             1
placed own cells           32,045         35,036 (after tree)
========================== ============== ================

Not run: fill, GDS, extraction, routed timing, ``signoff`` in either mode, flat timing and the
scan shift on the routed netlist. The one routing violation is not yet read.

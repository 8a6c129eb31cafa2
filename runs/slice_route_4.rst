Slice route 4
=============

Level ``transit_slice``, RTL of commit 1d49263 (logic unchanged since), flow of commit 4bd30af,
8 threads, variant ``release2``. Synthesis (with the memory-mapping hook), floorplan and
placement were taken from slice route 3, whose placement is clean. The clock tree, routing and
finish ran again with the corrected chain reorder, then the ECO stage (``make slice-finish
slice-eco SLICE_VARIANT=release2``). The run took 49 minutes 15 seconds, 39 minutes 46 seconds
of it in detailed routing. It is the slice that the top now uses, and the first whole run of
``signoff`` on it ends in SIGNOFF PASS.

Result
------

The reorder printed its own check after the tree::

    Scan chains: scan_in[0] has 952 flops, leaf changes 816 before and 139 after, last u_request.request_data\[34\]$_DFF_P_
    Scan chains: no functional input moved

Setup at SS was -21.26 ps after routing (TNS -56.9 ps), and 12 flavour swaps in the ECO stage
brought it to +4.0 ps with hold at FF at +7.9 ps. ``signoff run signoff/transit_slice.toml
--record``::

    PASS  rtl          7 of 7 items passed
            note: not a full proof: 69 of 12607 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS transit_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

The 69 points that rest on random cycles are the CRC hash registers, the way and bucket parity
flags and the parity bit written to the six tier macros, all wide XOR trees that the proof leaves
undecided.

========================== ============== ================
Figure                     Route 2        Route 4
========================== ============== ================
outline                    135.972 x 75.87 135.918 x 75.87
WNS at SS                  +3.93 ps       +4.18 ps
hold at FF                 +8.9 ps        +7.9 ps
clock slew                 51.41 ps       48.66 ps
clock skew                 --             35.7 ps
IR drop                    0.29% / 0.31%  0.28%
placed cells               23,268         23,331
utilization                56.8%          57.4%
wire length                193,726 um     230,161 um
power (workload)           60.0 mW        60.4 mW
rtl check                  fail           pass
========================== ============== ================

The outline is 0.054 um narrower than route 2's, because the floorplan hook sizes the core from
the synthesized cell area and the hook's synthesis came out 32 cells smaller. The drop rests on
the SRAM's typical-only model and the specification's 2 mW a macro, so it is an estimate.

Rebuild from a clean checkout
-----------------------------

The whole slice was built again on a new machine from a clean checkout of commit 46aa7fa
(``make slice-finish slice-eco SLICE_VARIANT=release2``, then ``make slice-views
SLICE_VARIANT=release2_eco SLICE_VIEWS_DEPS=``), 8 threads. Synthesis to GDS took 47 minutes and
the ECO stage 3 minutes. The chain reorder printed the same lines, the ECO made the same 12 swaps
(setup +4.0 ps, hold +7.9 ps), and ``signoff run signoff/transit_slice.toml`` ended in SIGNOFF
PASS again, its record check finding every figure within 2% of the recorded ones (23 minutes at
3 cores, beside the top's run).

.. image:: images/slice_route_4.png

Slice route 5
=============

Level ``transit_slice``, flow of commit 72c635a (slice RTL unchanged since slice route 4), 8
threads, variant ``release``, on a new machine from an empty build folder: ``make slice-finish
slice-eco SLICE_VARIANT=release``, then ``make slice-views SLICE_VARIANT=release_eco
SLICE_VIEWS_DEPS=``. The flow's defaults are now those of slice drive trial 2: every output port is
driven by a BUFx6f (``SLICE_OUTPUT_DRIVER``) and every repair keeps a 25% slew margin
(``SLEW_MARGIN``). Synthesis to GDS took 76 minutes, 59 of them in detailed routing, and the ECO
4 minutes. This is the slice release from this commit on, and the top reads its views.

Result
------

The run repeats slice drive trial 2 exactly (same marker count at every router iteration, same
figures)::

    detailed route markers by iteration: 11404 2177 1737 58 15 14 14 0
    Slice ECO: slew misses at the slow corner 0 before the slew swaps, 0 after
    Slice ECO: 10 cells swapped, worst setup 3.1 ps at the slow corner, worst hold 7.6 ps at the fast corner

``signoff run signoff/transit_slice.toml -j 4 --record`` at commit 665daef (the top's RTL with
the register file's reset changes, which the slice's bench and gate-level runs simulate around
the slice)::

    PASS  rtl          7 of 7 items passed
            note: not a full proof: 68 of 12607 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed   (36 of the die's 112 windows)
    SIGNOFF PASS transit_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

The first ``signoff run`` on this database, at commit ac0bc24, failed gatesim in all 24 runs: an
assertion in the top's front end compared two unknown history words at the first ``pclk`` edge
of each random start. The assertion now counts its history from the release of ``presetn``
(commit 665daef), and the whole run above passed.

========================== ================ ================
Figure                     Route 4          Route 5
========================== ================ ================
WNS at SS                  +4.18 ps         +3.06 ps
hold at FF                 +7.9 ps          +7.6 ps
cell area                  3,629.9 um2      3,651.4 um2
wire length                230,161 um       231,805 um
power (workload)           60.41 mW         60.43 mW
output drivers             BUFx2            BUFx6f
========================== ================ ================

Revision 2
----------

``make slice-eco-r2`` on this database (4 threads), then ``signoff run
signoff/transit_slice_r2.toml -j 4 --record``::

    Slice r2 ECO: 123 request endpoints under 3 ps at the slow corner
    Slice r2 ECO: 363 buffers swapped to a faster flavor, 0 endpoints still short
    Slice r2 ECO: 0 cells added, 363 resized, 0 moved, 0 removed, 0 nets routed again
    worst slack max 3.1
    worst slack min 7.6

    PASS  frozen       6 of 6 items passed
    SIGNOFF PASS transit_slice_r2: 29 passed; not applicable: antenna, rebuilt, levels, faults,
      record
    figures: ... setup_slack_ns=0.002872 hold_slack_ns=0.007619

363 of the slice's cells (1.55%, against the 3% that revision 2 allows) change flavor; slice
revision 2 on slice route 4 swapped 349. Setup in mode ``func_r2`` is +2.87 ps at SS.

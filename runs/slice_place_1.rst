Slice placement 1
=================

Level ``transit_slice``, RTL of commit 1d49263 with ``QUEUE_DEPTH`` 32, flow of commit 01af199,
``make slice-place`` with 8 threads. Synthesis, floorplan with the scan swap, global and detailed
placement took 5 minutes 6 seconds. It decided the queue depth and showed that the slice closes
at placement without RTL changes.

Result
------

Setup at the slow corner is met with 75.5 ps to spare, and a global-route trial on the placed
database has no overflow. Four endpoints miss hold at the fast corner by up to 1.5 ps with
ideal clocks (the bucket macro's ``wdata_in`` from ``u_scrubber.bucket_data`` against the
macro's 50 ps hold), which the repair after the clock tree takes.

::

    == design area
    Design area 5268 um^2 53% utilization.
    == setup all corners
    worst slack max 75.47
    tns max 0.00
    == hold all corners
    worst slack min -1.50
    tns min -3.16

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              208574         79075           37.91%             0 /  0 /  0
    M3              285789         87892           30.75%             0 /  0 /  0
    M4              221608         59401           26.80%             0 /  0 /  0
    M5              233245         14490            6.21%             0 /  0 /  0
    M6              167506         36967           22.07%             0 /  0 /  0
    Total          1116722        277825           24.88%             0 /  0 /  0

The worst path runs from the scrubber's held set number through the held-write compare of
``tier_match`` into the bucket version test (14 stages, 849.5 ps of 925 ps). The next ones run
from the broadcast O through the insert controller's retire test into the spill macros' write
address. Both can be registered one cycle earlier if the clock tree takes the margin.

======================================= ============ ============
Figure                                  Plan         Run
======================================= ============ ============
synthesized cells (macros included)     24,000       20,277
placed standard cells (taps excluded)   24,000       20,665
die (um)                                132 x 74     135.97 x 75.87
core aspect                             1.8          1.815
starting utilization                    52%          52.4%
SLVT share                              at most 35%  7.2%
scan flops, clock gates                              3,809, 49
======================================= ============ ============

The die is slightly larger than planned because the core is sized from the netlist's own area at
52% after the scan swap.

.. image:: images/slice_place_1.png

Not checked in this run: the clock tree, routing, and timing with extracted parasitics.

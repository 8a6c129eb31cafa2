Top placement 2
===============

Level ``transit_engine``, RTL of commit 41233c8, flow of commit 4a58762 (strip of
40.5 um, ABC with a Sklansky carry tree), slice views from slice route 2, 6 threads. Synthesis,
floorplan and placement took 10 minutes 41 seconds, global routing 5 minutes 41 seconds, and
the clock tree 4 minutes 45 seconds. It removed the strip's overflow and showed which top paths
limit timing.

Congestion
----------

Top placement 1 overflowed in the strip::

    Total 4834049 1644136 34.01% 49 / 31 / 147907      (M2 49,411, M3 36,424, M4 26,367)

The worst vertical cut of the strip crossed 2,388 nets, against about 1,080 horizontal tracks on
M2, M4 and M6 in 24 um, so demand was about 2.2 times capacity and the rest was pushed over
the slices, where the top has no horizontal capacity. Three changes followed. ABC with a
Sklansky carry tree in place of ``-noabc`` cut the own cells from 34,425 to 29,085 after
synthesis for the same slack. The strip grew to 40.5 um, derived from 4,838 um2 of placed own
cells at 56% (8,640 um2 of band) and the worst cut of about 1,500 nets at 45 tracks a um
(33 um). With the strip at 40.5 um and the counter group split around the core, 13,028 overflow
remained where the core group's box was 93 to 96% full, because placement holds a group to the
bounding box of its region. One box a group (west to east: shadow, core, counters, with the APB
front end at the west edge) cleared it::

    Total 6168007 1221782 19.81% 0 / 0 / 0        wire length 780,452 um

The die is now 591.84 x 206.82 um (2.86:1), with channels of 11.99 um between columns and
11.88 um between rows.

Timing
------

At placement the worst setup at SS is -226.8 ps (TNS -3.86 ns). The limiting paths are:

* the O-advance loop: ``oldest`` selects ``empty[oldest]`` of the counters through a 64-to-1 mux
  into the retire decision and back into ``oldest`` in one cycle (-227 ps at placement, +4.9 ps
  after the flow's repair),
* the counters' 26-bit additions in each of the 64 counters, which make 20,437 of the 29,085
  own cells,
* the APB request strobe from the front end at the west edge to the first synchronizer stage of
  the register file in the core group, about 290 um (985 ps against its 1,000 ps bound, -32 ps
  after the tree).

The clock tree takes the slices off ``clk``, reads their insertion delay from the views
(262 ps at SS, 150 ps at FF), and hangs them on a branch of their own with a buffer a column.
After it the flow reads -78 ps on ``scan_out`` and meets hold with 5,819 buffers, most on the
``pclk`` scan links, which carry that clock's 300 ps hold uncertainty, and on the 256 shadow
rows' scan links.

Routing stops before global routing at the router's pin access::

    [ERROR DRT-0073] No access point for u_slice0/bcast_bucket_current[0]

Shifting the slices by 6 to 64 dbu, removing the supply wiring, clearing cells within 10 um of
the pins and every via-access option did not clear it. The slice abstract had been written with
bloated obstructions, whose rectangles on M4, M5 and M6 start at y = 0 and so cover every pin
shape on the south edge (``bcast_bucket_current[0]`` is an M5 rectangle from y = 0 to
0.192 um). An abstract written without bloat leaves the pin free below y = 0.144 um on M5. The
view scripts now write it that way; the top has not been rerun with it.

Revision 2 trial
----------------

On the placement without overflow, revision 1 only: requests reach a south slice at 481 ps and
a north slice at 756 ps (slice budget 700 ps), the result path outside the slice takes 399 ps
(+221 ps), and the result register to pin has +89.2 ps. On a later repaired placement with 237
and 279 overflow:

================================================ ============= =============
Path                                             Revision 1    Revision 2
================================================ ============= =============
request arrival, south slice (budget 700 ps)     474 ps        574 ps
request arrival, north slice (budget 700 ps)     737 ps        849 ps
result register to pin, worst slack              -98.3 ps      -199.9 ps
================================================ ============= =============

So the north-row request route (DR-10) is over the slice budget by 37 to 56 ps in revision 1
and by about 150 ps in revision 2, and the revision 2 result path (DR-9) misses by about 200 ps
at placement. Both need the top's routing before they can be judged at sign-off.

.. image:: images/engine_place_2.png

Not run: routing, extraction and the top's sign-off.

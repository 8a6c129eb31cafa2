=============================
Transit-table engine
=============================

The transit-table engine keeps the stateful load balancer of the switch ASIC consistent while
a pool's bucket table changes. It serves the eight ingress pipelines with eight copies of one
hardened slice (``transit_slice``) under a shared top (``transit_engine``), on ASAP7 at 1.0 GHz.
Each slice accepts one 128-bit lookup per cycle and returns a 32-bit result exactly six cycles
later at the top's pins. When a bucket is remapped to a new backend, connections that were
already open on it keep their old backend until all versions under which they could have been
counted has drained. The slice holds the buckets, a four-way transit tier and a two-way spill
tier of flows that must keep the new backend, and a pending-insert queue. The top counts live
connections per version from the slices' count events and the close-event port, retires drained
versions, and holds the APB registers. The ports, formats, tier codes and registers are given in
the interface description.

Function
========

Requests and hashes
-------------------

A request carries the flow signature (bits 111:0), the pool (bits 119:112) and the TCP flags
(bits 127:120). A lookup is a new connection when SYN is set and ACK is clear. The key is
{pool, signature}, 120 bits with the pool in its upper byte. Four CRCs of the key give the
indices and the tag. Each is computed with the key fed from bit 119 down to bit 0, an initial
value of 0, a left-shifting register whose feedback is its top bit XOR the input bit, and no
reflection or final XOR.

=============== ====== ============================================ ==============
Hash            Width  Polynomial                                   Constant
=============== ====== ============================================ ==============
bucket index    8      x^8 + x^2 + x + 1                            0x07
transit set     7      x^7 + x^3 + 1                                0x09
spill set       7      x^7 + x^6 + x^5 + x^2 + 1                    0x65
tag             40     x^40 + x^26 + x^23 + x^17 + x^3 + 1          0x0004820009
=============== ====== ============================================ ==============

Versions
--------

Versions are 6-bit numbers on a ring. The top holds the current version V and the oldest live
version O and broadcasts both to every slice. Every comparison of versions in the design uses one
of two tests on a version v.

* v is *live* when (v - O) mod 64 <= (V - O) mod 64. Live versions are the ones that a close
  may name.
* v is *newer than O* when d = (v - O) mod 64 satisfies 1 <= d <= ((V - O) mod 64) + 1. The
  upper limit is computed in 7 bits and reaches 64 instead of wrapping to 0.

The newer range runs from O + 1 up to V + 1, because a remap stamps its bucket with V + 1
before that version is published. Version O itself is not newer. An entry stamped O is
therefore retired, which is the moment at which its bucket leaves transition.

A version number x is *free* when no slice can still hold a bucket stamp or an entry numbered x
from an earlier lap of the ring. The top takes x as free when x is not O and either of these
holds:

* x has not yet been V + 1 since the core reset (for x = V + 2 this holds while V has not
  wrapped from 63 to 0 and V is at most 62), or
* every slice has finished a scrub pass since the core reset, and x was not newer than O at the
  start of the slice's last finished pass, judged with the V and O that the pass latched (Vs and
  Os). In numbers, d = (x - Os) mod 64 is 0 or larger than ((Vs - Os) mod 64) + 1.

The top tests V + 2, the number that the next publish will bring into the newer range as the
new V + 1. It must be free before that publish, because a stamp counts as newer as soon as it
is V + 1, before any remap uses it. The result is shown as STATUS bit 1 (version free). Because
V + 2 must differ from O, at most 63 versions are live at a time.

Buckets and transition
----------------------

A slice holds 256 buckets. Each has a current backend, a previous backend, a version stamp, a
valid bit and parity. A bucket is *in transition* while its previous and current backends differ
and its stamp is newer than O. A connection that still uses the previous backend may then be
open, because the connections opened before the remap were counted under the stamp minus one
or older.

Remap and publish
-----------------

You remap a bucket with one write to the BUCKET register, which gives the bucket index and both
backends. You must give the bucket's present current backend as the new previous backend. The
write needs no read of the slices and completes at any lookup rate. The top checks it against
its shadow of the 256 bucket stamps and transition states and refuses it with PSLVERR when the
bucket is in transition, because a second remap would lose the backend of the oldest
connections. The ring condition needs no test here: the publish rule keeps V + 1 different
from O and clean, so the stamp V + 1 is always newer than O.

An accepted remap is stamped V + 1 and written into all eight slices on the same clock edge as
a masked half-word write.

You then publish V + 1 with a write to PUBLISH, which the top refuses with PSLVERR while V + 2
is not free. Because a connection opened before the remap is counted under V or older, the bucket leaves
transition only when all of those versions have drained and O has reached the stamp.

The shadow holds a stamp and a bit that says whether the two backends differ. The top walks
the shadow, one entry a cycle, and clears the difference bit of each entry whose stamp is no
longer newer than O, so that its view matches the aged buckets in the slices. The walk covers
all 256 entries in 256 cycles. With 63 versions live, a stamp that O has just passed can come
back into the newer range at the next publish, once every slice has finished a scrub pass
(at least 512 cycles) and two APB accesses have run. An entry that the walk has not yet reached
then still reads as in transition, so its bucket's remap is refused until the walk passes it.
The shadow never reads a bucket as stable that the slices hold in transition, because a stamp
re-enters the newer range only after every slice has aged it.

Lookup decision
---------------

A lookup reads the bucket word, the four transit ways at the transit set and the two spill ways
at the spill set in one cycle. A tier entry matches when it is valid, its parity is good, its
tag is equal and its version is newer than O. A queue entry matches when its tag, transit set
and spill set are equal and its version is newer than O. The first case that applies decides the
result.

========================================== ========== ================ ======== =========================
Case                                       Backend    Result version   Tier     Count event
========================================== ========== ================ ======== =========================
bucket invalid                             0          0                none     no
bucket parity bad                          0          0                error    no
pending-queue match                        entry      entry            pending  no
transit match (lowest way first)           entry      entry            transit  no
spill match (lowest way first)             entry      entry            spill    no
new connection, bucket in transition       current    V                tracked  yes, insert queued
new connection, in transition, queue full  current    V                dropped  yes
new connection, bucket stable              current    V                new      yes
other lookup, bucket in transition         previous   bucket stamp     previous no
other lookup, bucket stable                current    bucket stamp     bucket   no
========================================== ========== ================ ======== =========================

A new connection that matches an entry in the queue or in a tier is a reopened connection. It
returns the entry's backend with version V, keeps the entry's tier code, is counted and raises a
count event for V. The entry is left as it is. Without this rule a reopened flow would owe no
close, its version could drain while it is still open, and it would lose its backend.

The result also carries the bucket index, a transition bit (the bucket was in transition at the
lookup) and a counted bit. The ingress pipeline must return exactly one close, naming the
result's version, for each result with the counted bit set.

Count events and closes
-----------------------

Each counted result raises one count event from its slice, with the result's version. The top
keeps 64 counters of 24 bits. In a three-stage pipeline it registers the slices' events and the
accepted close lanes, counts them per version, and applies the sum. In a cycle a counter can
gain up to eight and lose up to four.

* A close for a version that is not live sets ERRORS bit 0 and is ignored.
* A close that would take a counter below 0 leaves it at 0 and sets ERRORS bit 1.
* A counter that would pass 2^24 - 1 stays at 2^24 - 1 and sets ERRORS bit 2. From then on it
  ignores closes until the next core reset, and its version cannot retire early. The ring
  then stops when it reaches that version.

O advances by one, at most once a cycle, when O is not V, the counter of O is 0 and at least 9
cycles have passed since the last publish. The retire decision reads registered drained flags of
O and O + 1, which trail the counters by two cycles. The 9-cycle drain interval covers the longest
path from the top's V to those flags (broadcast register, slice input register, decision and
event register, three update stages, the drained flag and its selection by O, eight edges in all),
so no count event can arrive for a version after it has retired.

The ingress pipelines are reset with ``rst_n``, so no close is owed across a core reset. A stale
close that still arrived after the reset would set the underflow error if its counter is 0.

Inserts
-------

A tracked new connection pushes an entry into the pending-insert queue of its slice. The entry
holds the tag, the transit and spill sets, the bucket's current backend, and the bucket's stamp
as its version, and it retires exactly when its bucket leaves transition. The queue has
``QUEUE_DEPTH`` entries (32). Queue match and the insert decision take one cycle, and each
lookup sees the push of the lookup just before it.

The insert-and-spill controller drains the queue in idle reads, which are cycles without a valid
lookup at the read stage. It reads the head's transit set and spill set, then writes the entry
into the lowest free transit way, or else the lowest free spill way, or else drops it and counts
an insert drop. A way is free when it is invalid, has bad parity or holds a version that is not
newer than O. Inserts are taken one at a time in queue order. Each holds the controller for at
least five cycles from its idle read. A second insert to the same set therefore sees the first
one's way as taken. A head whose version is no longer newer than O when its sets are read leaves
the queue without being written and without being counted, because a retired entry written after
the scrubber has passed its set could match again a lap later.

A queue entry stays searchable until its write has reached the macro and every lookup that read
the SRAM in or before the cycle of that write has passed the decision stage. An entry that is
dropped leaves the queue when the drop is decided.

Scrubber and ageing
-------------------

The scrubber uses the idle reads that the controller leaves, and runs while CONTROL bit 0 is set.
It reads set i of all seven macros in one idle read (bucket word i holds buckets 2i and 2i + 1)
and then writes back only the words that change:

* a tier entry that is valid and not newer than O, or that has bad parity, is overwritten with
  zero and counted as a scrub free, and bad parity is also counted as a parity error,
* a bucket whose parity is good, whose stamp is not newer than O and whose backends differ is
  aged by copying its current backend to its previous backend, with new parity, in a write
  masked to that bucket's half of the word,
* a bucket with bad parity is left unwritten and counted as a parity error, so it keeps
  returning tier error until it is rewritten through BUCKET.

Only one read-then-write is open on a set at a time. The scrubber waits while the controller
holds a set that it wants, and the controller waits while the scrubber holds the set of its
head. A remap that reaches a bucket word that the scrubber has read but not yet written cancels
the scrubber's bucket write, and the scrubber repeats that set before it can finish the pass.

After set 127 the slice pulses ``scrub_done`` with the V and O that it latched at the start of
the pass, and the next pass starts at set 0. While CONTROL bit 0 is clear no set is started, and
the pass in progress resumes where it stopped.

Initialization pass
-------------------

After a core reset each slice writes zero into all 128 words of its seven macros, one word of
each macro per cycle, through the write ports. The pass takes 128 cycles. During the pass the
read port serves no lookup, and lookups return tier none in the usual six cycles. Because
an all-zero word is a good invalid entry or a pair of good invalid buckets, lookups also return
tier none after the pass until buckets are written. The slice then raises ``init_done`` and
the scrubber starts at set 0.

Sustained full-rate operation
-----------------------------

A slice looks up one request every cycle without stalls. Inserts and scrubbing use only idle
reads, which gives these limits when a lookup arrives in every cycle:

* no insert and no scrub pass can happen,
* up to ``QUEUE_DEPTH`` tracked new connections are held in the queue and served from the
  pending tier for as long as the full rate lasts, and the next tracked new connection is
  returned as dropped,
* publishes are refused once V + 2 has been V + 1 before and has not been covered by
  a scrub pass, which happens at the latest 63 publishes after the core reset and otherwise
  once the passes already finished are used up.

As a user you see the following. A dropped connection gets the current backend on its first
packet and the previous backend on later ones, and the connection breaks (tier 6, STAT 8). A queued
connection that finds no free way is broken in the same way later (STAT 9). A refused PUBLISH
write ends with PSLVERR and STATUS bit 1 is low. You can retry once the load has allowed
scrub passes. Lookups, results and count events continue at full rate throughout.

Operation without losses needs idle reads in each slice for three things:

* one idle read per tracked new connection, coming at least five cycles after the idle read of
  the insert before it, with up to ``QUEUE_DEPTH`` of them waiting,
* 128 idle reads per scrub pass,
* enough passes for the ring. A retired version number is free again only after every slice
  has finished a pass that began after it retired. A pass that is running at retirement does
  not count. A version therefore needs up to two passes, or 256 idle reads, between its retirement and
  its return as V + 2.

With at most L live versions and one publish every T cycles, a version retires at the latest
when V has moved L - 1 past it and comes back as V + 2 when V has moved 62 past it. There are
therefore at least (63 - L) x T cycles between the two, and the idle share that each slice
needs is

   idle share >= n + 256 / ((63 - L) x T)

where n, the share of cycles that carry a tracked new connection, is at most 0.2. For example,
with L = 8 and a publish every 10 us (T = 10,000 cycles), the scrubber needs 256 / 550,000, or
about 0.05% of the cycles. Because the ring term is small, the idle share is set mainly by n.
The insert rate, however, is limited by the five cycles for which each insert holds the
controller. When more than one cycle in five carries a tracked new connection, the queue
therefore fills and further tracked new connections are returned as dropped, whatever the idle
share. Each tracked connection also holds a tier entry until its bucket leaves transition, and a
slice has 512 transit and 256 spill entries, of which a flow can use only the four transit ways
of its transit set and the two spill ways of its spill set.

Pipeline
========

The pipeline has a fixed length and never stalls. Edges are counted from the edge at which the
slice registers the request.

===== ===== ==============================================================================
Edge  Level Stage
===== ===== ==============================================================================
1     slice request register
2     slice hash registers (bucket index, sets, tag, flags), which drive the SRAM read addresses
3     slice SRAM read of the seven macros, data 218 ps after the edge (typical, plus 10% derate)
4     slice tier match registers (six tag compares, bucket decode, parity)
5     slice pending-queue match, insert decision, slice result register
6     top   top result register, which drives the result pins
===== ===== ==============================================================================

The result is at the slice's pins five cycles after its request and at the top's pins six
cycles after its request, within the bound of eight. Queue match and the insert decision share
edge 5, so that the next lookup sees the push. Whatever can be found one stage early (the
compare against the queue and against the previous lookup's key) is prepared at edge 4 to close
edge 5 at 1.0 GHz at the slow corner. The two spare cycles are kept for timing and are not used.

The read port serves the lookup at stage 2 when it is valid. Otherwise it is an idle read, given
first to the initialization pass, then to the insert-and-spill controller, then to the
scrubber. The write port of each macro takes a remap first, then the initialization pass, then
the controller, then the scrubber.

The top's version counters, drain and retire logic and the close port form their own
three-stage update pipeline.

Memories
========

Each slice holds seven ``fakeregfile_128x64`` macros, each 128 words of 64 bits with one read
and one write port, both clocked by ``clk``. The macro is 8.36 x 33.6 um and has its 210 signal
pins on one long edge on M4. The project has its own model, because the kit's model has the wrong
ports. Timing figures through the macros are estimates, because only a typical Liberty view
exists.

============== ============== =====================
Instance       Contents       Address
============== ============== =====================
``u_transit0`` transit way 0  transit set
``u_transit1`` transit way 1  transit set
``u_transit2`` transit way 2  transit set
``u_transit3`` transit way 3  transit set
``u_spill0``   spill way 0    spill set
``u_spill1``   spill way 1    spill set
``u_bucket``   two buckets    bucket index bits 7:1
============== ============== =====================

A tier word holds one entry (tag, backend, version, valid, parity). A bucket word holds bucket b
in bits 31:0 when b is even and in bits 63:32 when b is odd. The bit layouts are given in the
interface description, section Formats.

The design never reads and writes one word of a macro in the same cycle. The project's SRAM
model returns X on all 64 read bits if that happens, and a collision therefore cannot pass unseen
in simulation. Because lookups cannot be stalled, a write waits in its write register in each
cycle in which the read port reads the same word, and lands in the first cycle that does not. For the
bucket macro the waiting write also overrides the read data of a lookup that reads its word,
merged under its half-word mask, so that lookups see a remap or an ageing from the cycle after
the slice accepts it. Tier writes need no override, because the pending queue keeps an insert
visible until it has landed and all earlier lookups have passed the decision stage, and a scrub
write only frees entries that no lookup matches.

Clocks and resets
=================

======== ========================= ============================= ==========================
Clock    Period                    Uncertainty (hold, setup)     Reaches
======== ========================= ============================= ==========================
``clk``  1.0 ns                    10 ps, 30 ps                  slices, macros, top logic
``pclk`` 10 ns, asynchronous       0.3 ns, 0.3 ns                APB front end
======== ========================= ============================= ==========================

The APB front end in the ``pclk`` domain passes each access to the register file in the core
domain over a four-phase request and acknowledge handshake with two-flop synchronizers
(``sync_2ff``) on both lines. The address and data are held stable for the whole handshake.

``rst_n`` and ``presetn`` are asynchronous inputs, each synchronized by two flip-flops in its
own domain and then used as a synchronous reset, because the kit's scan flip-flops have no
asynchronous reset. Both clocks must run while their resets are asserted. Each reset must be
held low for at least two cycles of its own clock. The cycle counts below hold when the reset
pin changes at least a setup time before a clock edge, and they are one edge later when it
changes inside the synchronizer's sampling window.

Core reset
----------

The core reset passes from ``rst_n`` through the synchronizer, one register at the top and one
register in each slice. It clears the slices, the counters, V, O, the shadow and the register
file, and starts the initialization pass. Counting rising edges of ``clk`` after ``rst_n``
changes:

=================================================== ====================================
Event                                               Edge
=================================================== ====================================
``close_ready`` low (after ``rst_n`` falls)         after edge 3
top logic enters reset                              4
slice logic enters reset                            5
last result given leaves the top result register    5 (``res*_valid`` low from edge 6)
top logic leaves reset (after ``rst_n`` rises)      4
slice logic leaves reset                            5, first request that gets a result
initialization pass writes                          5 to 132
``init_done`` high at the slice pins                after edge 132
``close_ready`` high                                after edge 133, first close on edge 134
=================================================== ====================================

Requests sampled while the slice is in reset get no result. Every request sampled on edge 5
after ``rst_n`` rises, or later, gets exactly one result six cycles after it. The first result
therefore leaves the top's result register on edge 10.

The core-ready level (``close_ready``) is synchronized into the ``pclk`` domain. While the front
end sees it low, it ends each access with PSLVERR and PRDATA 0 by itself. An access whose setup
phase is sampled at least 40 ns after ``close_ready`` rises is served, and one sampled less than
10 ns after it is refused.

An access that is open when a core reset begins ends with its correct answer if the front end
has received the register file's acknowledge by the time its copy of core ready falls.
Otherwise the front end ends the access with PSLVERR and PRDATA 0 when its copy falls. A core
reset clears the register file's acknowledge but keeps its response word and error bit. These
change only when the register file executes the next access, before it raises the acknowledge,
and are therefore stable while the front end captures them. The register file takes a request
only after it has seen the request line low while the core is ready, and it clears this arming
while the core is not ready. Because the front end raises its request on a copy of core ready
that is two to three ``pclk`` edges old, a request can arrive during a core reset or the
initialization pass, and the register file never takes it. An access that was open at the reset
is never performed late either. The effect of a write that was open at the reset is lost with
the rest of the core state.

APB reset
---------

An APB reset resets only the front end. It has no effect on lookups, results, counters, V, O or
the registers. Counting rising edges of ``pclk`` after ``presetn`` changes, the front end enters
reset on edge 3 after the fall. An access is served from the first ``pclk`` edge after
``presetn`` rises. PREADY stays low until the front end has left reset, and no access completes
during the reset. An access cut by the reset is abandoned. The register file sees its request
fall, drops its acknowledge and any answer it had not yet returned. A write cut this way has
taken effect if the register file had already received it, and not otherwise. The front end
raises no new request until it has seen the old acknowledge fall. The first access after the
reset is served correctly but can take a few more ``pclk`` cycles.

Modes
=====

===================== ============================================================================
Mode                  Use
===================== ============================================================================
``func``              functional timing with the first revision's port delays
``func_r2``           functional timing with the second revision's port delays
``shift``             scan shift, ``scan_en`` at 1 and both clocks at 5 ns (200 MHz)
===================== ============================================================================

Each slice has four scan chains in the ``clk`` domain. The top threads slice chain k through
the slices of a row, south row for chains 0 to 3 (``u_slice0``, ``u_slice2``, ``u_slice4``,
``u_slice6``) and north row for chains 4 to 7 (``u_slice1``, ``u_slice3``, ``u_slice5``,
``u_slice7``). Chains 8 and 9 hold the top's own ``clk`` flip-flops and chain 10 its ``pclk``
flip-flops, so that no chain mixes clocks. Clock gates are ``ICGx*`` cells whose test enable is
tied to ``scan_en``. The kit's scan flip-flops (``SDFH``) have only an inverted output. Each
cell inverts the shifted data, and the polarity at ``scan_out`` depends on the chain's length.

Floorplan and clocking
======================

Slice
-----

The slice is about 132 x 74 um. The seven macros stand upright along the north edge in mirrored
pairs whose pin edges face a shared channel of about 8 um. From west to east they are
``u_transit0`` and ``u_transit1``, ``u_transit2`` and ``u_transit3``, ``u_bucket`` with a
channel of its own on its pin side, and ``u_spill0`` and ``u_spill1``. Tier match sits under the
macro row, the hash logic beside the request pins, and the queue and decision logic between them
and the result pins.

All ports are on the south edge, from west to east in the order of the slice port table in the
interface description (request, result, broadcast, event, scrub, statistics, clock, reset,
scan). Signals use M1 to M6. The power grid has M1 and M2 rails, M5 straps that also cross the
macros' M4 power stripes, and M6 straps that are the slice's supply pins.

The slice builds its own clock tree from its ``clk`` pin, with the macros' clock pins on the
register tree. RVT is the primary threshold, and LVT and SLVT are used for repair.

Each output pin is driven by a port buffer at the pin. The slice is closed for a 5 fF load at its
outputs, and the flow's smallest buffer, BUFx2, serves that load, but at the top a north slice's
result pin drives the M7 run over the south slice to its repeater (12.3 fF routed straight, 47.4
fF where the route went round, top route 8) and a south slice's scrub, statistics and event pins
drive 113 to 130 um of top wire. At 46 fF a BUFx2 at the slow corner gives a 270 ps edge and a
BUFx6f 116 ps, so the output drivers are BUFx6f, and the repairs keep 25% slew margin, because
with 15% three high-fanout placement buffers were routed up to 14 ps over the 320 ps limit (slice
drive trials 1 and 2). Slice route 4, the present release, still has BUFx2 drivers and 15%; the
change takes effect with the next top route, since the top's placement reads the slice's views.

Top
---

The top is 591.624 x 206.82 um (2.86:1) and holds two rows of four slices, all in R0 so that their ports
face south. The slice origins lie on a 0.432 um step, the common multiple of the site width and
the M5 track pitch, so that every slice pin is on a top M5 track. That leaves 11.826 um channels
between columns and 11.88 um between rows. Column c holds pipeline 2c in the south row and
pipeline 2c + 1 in the north row. A 40.5 um strip along the south edge holds the top's own logic
in bands. The broadcast registers, the capture registers for the slices' outputs, the 264 result
registers, the version control, the close port and the register file form one group at the
centre beside the clock root, and the counters lie east of it. The bucket shadow sits at the west
end beside the APB front end, away from the buses between the west slices and the centre, because
its 256-to-1 read mux needs wiring of its own. It reaches the register file over about forty
nets, and its lookup result is registered. The shadow's box is placed at 45%, the counters' at
64% and the rest at 56%. The handshake's held words cross about 290 um from the front end to the
register file. The rest of the strip is kept for pin escapes and for the second revision's
result bundle.

From west to east the south edge carries columns 0 and 1 (pipelines 0 to 3), then ``clk``,
``rst_n`` and the close port, then columns 2 and 3 (pipelines 4 to 7). Each pipeline's pins are
``reqN_valid``, ``reqN_data``, ``resN_valid`` and ``resN_data`` in that order, and the pins of
column c lie under that column, each right under the slice pin that it feeds or is fed by:
pipeline 2c on M5 and pipeline 2c + 1 on M7 at the same place, so that the two pipelines'
buses interleave along the column. Every bus net then crosses the strip straight up. With each
column's two bundles side by side in its halves instead (top routes 1 to 3), every bus net
jogged along the strip by up to half a slice, the strip's horizontal tracks ran out, and the
router sent the north-row nets up to 445 um round through the row channel (top route 3).
APB enters on the west edge and the scan pins are on the north edge. In the second revision the
eight result buses move to the east end of the south edge, under column 3, pipelines 0 to 7 from
west to east (Second revision). All other pins stay where they are.

North-row buses cross the south row on M7, which is vertical, straight up from their ports. The north slices' other signals run in the channel between
the rows and down the channel at the centre of the top. The global router gives a macro no capacity
on the top routing layer over its area, so with M7 as that layer every north-row net of top
routes 1 to 4 went round a slice through the channels, about 200 um for an 88 um crossing. The
router therefore runs with M8 in its layer range at zero capacity, which opens M7 over the
slices and leaves no guide on M8, and detailed routing stops at M7 as before. That alone still
left 371 of the 516 north-row request nets going round (top route 6): over a south slice M7 is the
only vertical layer, and with the platform's quarter taken away it kept about 3 free tracks a
gcell column there, against about 25 in a channel, where M3, M5 and M7 are all open (top
global-route probe 1). Every global route of the top, the ECOs' incremental ones included,
therefore gives M7 its whole capacity and keeps 20% of M3, M5 and M7 in the channels between the
slice columns, from the south slices' south edge to the die's north edge; 507 of the 516 then cross
a south slice on M7, with no overflow (top route 7). Horizontal top routing exists only in
the strip and the channels. Top signals use M1 to M7. Power comes down from M9 (vertical) and M8
(horizontal) straps, which are the top's supply pins, through M7 straps to the slices' M6 pins.

The top's clock tree is built on the ``clk`` and ``pclk`` roots only, so each of the shadow's 256
row gates drives its seven flops directly. A row's gated clock carries about 16 fF once routed,
so each gate takes the smallest size from ICGx2 to ICGx8DC whose estimated gated-clock slew at
the slow corner is under 45 ps. The eight slice ``clk`` pins hang on a branch of their
own, with a leaf buffer beside each pin, balanced against the slices' insertion delay read from
their timing views at the mean of the slow and fast corners. The top's wires stay off the slices
on M1 to M6, except in a 0.5 um margin at the pin edge, so that the top neither depends on nor
couples into a slice's own routing.

Second revision
---------------

The second revision is an ECO on the routed slice and top databases. It moves the result pins,
raises the request input delay to 500 ps and the result output delay to 550 ps, and may resize,
buffer or move up to 3% of a slice's instances and 12% of the top's, with no new flip-flops.
Clock trees, macros, outlines and the other pins stay frozen, and the ECO is proved equivalent to
the unchanged RTL. The central result registers and the slice port budgets below are sized for
it, and the ECO does not need to move a register. Its sign-off configurations name the functional
mode ``func_r2``, so that their own port budgets bind ahead of the first revision's.

The result buses keep their first-revision order: pipelines 0 to 7 from west to east, each bus
``resN_valid`` first and then ``resN_data[0]`` to ``resN_data[31]``, west to east. All 264 result
registers sit in the centre group, so no order brings one pipeline's registers nearer its pins
than another's: the bus at the east end is at most 132 um further from the centre than the one at
the west end, whatever pipeline it carries. The ascending order is the one that the chip's result
wiring already follows in the first revision, so that wiring moves east as one bundle with no bus
crossing another, and a bit's place is found from its pipeline and index alone.

Sizes and margins
=================

Slice outline
-------------

The slice's cells are estimated at 24,000, or 3,100 um2. One macro is 8.36 x 33.6 = 280.9 um2,
and seven make 1,966 um2. At 52% starting utilization the core needs
(3,100 + 1,966) / 0.52 = 9,743 um2. An aspect of about 1.8:1 gives 132 x 74 um = 9,768 um2, or
51.9% utilization.

Macro row and pin channels
--------------------------

The row is 7 x 8.36 + 4 x 8 = 90.5 um wide (seven macros and four pin channels) and 33.6 um deep.
That leaves about 41 um of the north edge for halos and cells beside the row and 40 um of depth
under it for tier match and the rest of the logic. With the channels kept free of cells, the
cells sit at 3,100 / (9,768 - 90.5 x 33.6) = 46% density.

A macro's 210 signal pins sit on its long edge at a pitch of 0.144 um. A tier macro's write mask
is tied to all ones and the bucket macro's takes two half-word enables. Each macro therefore has
146 routed nets (read and write data, two addresses, two enables, two clocks), and a pair puts 292
nets into its channel. The nets leave the channel southwards on vertical tracks. An 8 um channel
has 8 / 0.036 = 222 M3 tracks and 8 / 0.048 = 166 M5 tracks, 388 in all, of which the pair uses
75%. A 6 um channel would have 291 tracks and be full. M5 over the macro bodies is free of
obstructions and takes the overflow where a channel is locally crowded.

Top outline
-----------

Four slice columns and three channels are 4 x 132 + 3 x 12 = 564 um wide, which with a 6 um
margin at each end gives 576 um. Two slice rows, the channel between them and the strip are
74 + 12 + 74 + 24 = 184 um deep, which with an 8 um margin on the north edge gives 192 um.
The aspect is 576 / 192 = 3.0.

The outline was drawn for the first estimate of the top's own logic, 17,000 cells, which the
built top doubled (Top's own logic); the strip was deepened for it below. At the slice's mean of 0.13 um2 per cell that is
about 2,200 um2, and at 56% it needs about 3,900 um2. The strip is 576 x 24 = 13,824 um2, so
the logic bands take about 28% of it, or about 160 um of its length at full height.

The strip's 24 um give 500 horizontal tracks on M4 and 375 on M6 (M2 is left to the cells). The
busiest cut is just east of the centre in the second revision. It carries the 264-bit result
bundle to the east end, the results of the south slices 4 and 6 (66), their other outputs
(2 x 53 = 106) and the broadcast (60), about 500 wires or 57% of the 875 tracks. The 12 um row
channel has 437 tracks on M4 and M6 and carries the same traffic for the north slices 5 and 7
without the bundle, about 232 wires or 53%.

As built, the top's own logic is 29,085 cells after synthesis and 4,838 um2 after placement,
and the worst vertical cut of the strip carries about 1,500 nets, counting the band's own
wiring. At 56% the band needs about 8,640 um2, and at about 45 horizontal tracks a um on M2, M4
and M6 the cut needs 33 um of strip. The strip is therefore 40.5 um (150 rows), which puts that
cut at about 81% of its tracks. With the slice outline of 135.918 x 75.87 um the die is
591.624 x 206.82 um (2.86:1): four columns at a pitch of 147.744 um (a whole number of 0.432 um steps), rows at a pitch of 87.75 um,
and a north margin of 2.7 um, because the north edge carries only the scan pins. A 24 um strip
overflowed at global routing by about 148,000 edges (top placement 1).

Pins
----

The south edge carries 8 x (1 + 128 + 1 + 32) = 1,296 pipeline pins, 34 close-port pins, ``clk``
and ``rst_n``, or 1,332 pins. Pins on the south edges are placed on M5 tracks (0.048 um).

============================ ======= ============ =================================
Edge                          Pins    Span (um)    Pitch
============================ ======= ============ =================================
top south, under a column     324     124          0.432 um on M5 and on M7, under the slice pins
top south, centre             36      12           0.288 um (6 tracks)
top south, column 3, rev. 2   522     132          0.192 um (4 tracks) at the closest
top west (APB)                83      192          0.48 um on M4 over the south 40 um
top north (scan)              23      576          about 25 um
slice south                   286     132          0.432 um (9 tracks), 124 um used
============================ ======= ============ =================================

In the second revision the 264 result pins take the 66 places under column 3 that the result
pins of pipelines 6 and 7 leave and the places halfway between the frozen request pins of those
pipelines. No frozen pin moves. That count holds for the bundles side by side in the column's
halves (top route 3). With both pipelines' pins at the same places (top route 4), M5 offers only
the 33 places that pipeline 6's result pins leave and the 128 halfway between its request pins,
161 in all, so the rest must take M7 places of pipeline 7's; the revision 2 ECO script does not
do that yet.

Port budgets
------------

The slice's port budgets are counted from the mean clock arrival at its pins. They are the same
in both revisions except for the request inputs, whose budget is 700 ps in the first revision and
750 ps in the second (below). An input budget is the latest arrival that the slice accepts at its pin. An
output budget is the share of the cycle that the top takes after the slice's pin. Buffered wire
delay at the slow corner is taken as about 0.6 ps/um on M7, 0.8 ps/um on M6 and 1.0 ps/um on M4,
and a register's clock-to-output delay as about 60 ps. The top's placement and clock tree repairs
estimate signal wires at 1.2 times the platform's capacitance per micron, because the extraction
of top route 4 gave nets that were not detoured 10% to 21% more capacitance than the placement
estimate of the same placement (7,915 nets of 2 to 5 fF at 1.12, 932 nets of 20 to 40 fF at 1.21).

Requests go from the top's pins straight to the slice's request register. The route to a south
slice is about 30 um. The route to a north slice is 110 um up (strip, south slice and channel)
plus a jog of up to 62 um, because both slices of a column have their request pins at the same
place while the top's pins of pipeline 2c + 1 lie east of those of pipeline 2c, about 172 um in
all. With the ports right under the slice pins (top route 4 on) the jog is gone and the
route is about 110 um; the table keeps the longer route of the first floorplan as a bound.

The table gives the arrival at the slice's pin for inputs, and the top's need after the slice's
pin (wire, register setup of about 30 ps, 30 ps uncertainty) for outputs.

============================================== ============= ============= ======== ==============
Path                                           Revision 1    Revision 2    Budget   Margin (1, 2)
============================================== ============= ============= ======== ==============
request to a north slice, 172 um on M7         510 ps        610 ps        700 ps   190, 90 ps
same route at 1.0 ps/um                        572 ps        672 ps        700 ps   128, 28 ps
request to a south slice, 30 um                430 ps        530 ps        700 ps   270, 170 ps
slice result to top result register, 330 um    390 ps        390 ps        600 ps   210, 210 ps
broadcast from the centre group, 330 um        390 ps        390 ps        500 ps   110, 110 ps
slice output to the centre group, 330 um       390 ps        390 ps        500 ps   110, 110 ps
============================================== ============= ============= ======== ==============

The request arrivals are the input delay (400 ps, then 500 ps) plus the wire. The 330 um routes
join a north slice of column 0 or 3 to the centre group (110 um up and about 220 um across).
The slice therefore has 1,000 - 700 - 30 = 270 ps from its request pin to its request
register, and 1,000 - 600 - 30 = 370 ps from its result register to its result pin. The result budget does
not change with the revision, because the result registers and the slice pins stay where they
are. The second revision's higher output delay falls on the run from the top's result register
to its pin. The close port's pins lie beside the centre group, and its 450 ps input and output
delays leave more than 400 ps for a route of a few tens of um.

The second revision's request budget at the slice follows from both sides of the pin. On the
top's side the later input delay leaves a north slice only 28 ps at 1.0 ps/um (table above), and
the placement trial of the second revision put the north-row requests at 849 ps at the slice pin
(design review, DR-10), so every picosecond that the slice can give goes to the top. On the
slice's side the request register sits at the pins, and its input path is the hold delay that the
top's fast corner needs: in the routed slice (slice route 4) it is 266 ps from the pin at the slow
corner, 4 ps inside the 700 ps budget. At 750 ps, 123 request endpoints of the routed slice miss
by up to 46 ps. Swapping 349 of the hold buffers on those paths to a faster threshold flavor,
each kept only while the endpoint's hold at the fast corner stays above 8 ps, gains 48 ps at the
slow corner and moves no cell or wire (the slice's revision 2 ECO: setup +2.3 ps, hold +7.9 ps).
A later budget would need hold buffers taken out, which the top's fast-corner hold at the north
slices does not allow, so the second revision's request budget is 750 ps, and the top gains
50 ps on each request route. The result budget stays at 600 ps, since neither the result
register nor its route inside the slice changes.

================================= ============ ============
Slice budget                      Revision 1   Revision 2
================================= ============ ============
request inputs                    700 ps       750 ps
result outputs                    600 ps       600 ps
every other input and output      500 ps       500 ps
================================= ============ ============

The slice's timing views give each input pin one setup and one hold value, measured with a sharp
edge at the pin, and a maximum transition of 80 ps. They hold only while the top drives every slice
pin within that limit: a slower edge delays the slice's first buffer behind the pin by more than
the view counts, and the top's own timing with the views then reads better than the routed
hierarchy. In top route 6 the request net to ``u_slice1``'s ``req_data[97]`` ran 298 um for 98 um
between its ends and brought a 0.65 ns edge to the pin. The top's sign-off timing with the views
read -53.4 ps on that path and flat timing of the hierarchy -166.3 ps; the 113 ps between them is
what the slow edge adds in the slice's first buffer behind the pin (about 120 ps where a sharp edge
takes 30 to 40 ps), which the view's single value does not count. The 80 ps limit at the slice pins
is therefore part of the top's timing closure, as a design rule that the top's repairs serve, and
flat timing of the routed hierarchy is the check that it holds.

============================================ ============ ============
Top result register to pin                   Revision 1   Revision 2
============================================ ============ ============
available (1,000 - output delay - 30)        520 ps       420 ps
longest run from the centre group            265 um       290 um
clock-to-output plus wire at 1.0 ps/um       325 ps       350 ps
margin at 1.0 ps/um                          195 ps       70 ps
margin at 0.8 ps/um (M6)                     248 ps       128 ps
============================================ ============ ============

A result register placed under column 0 would be 440 to 500 um from its second-revision pin,
about 385 ps on M6 and 480 ps on M4 against 420 ps, and the frozen clock tree keeps the ECO from
moving it. The registers therefore sit at the centre from the start. All broadcast signals
leave from registers of the centre group and all slice outputs are captured there, because a
route from the west end to a north slice of column 3 is about 600 um and would not fit in the
500 ps budget.

IR drop
-------

The static drops of the slice's grid and of the top's grid add, so the 2% a rail is shared
between the levels. The slice takes 0.5% of the supply (3.5 mV at 0.7 V), from its M6 supply
pins to its cells and macro pins, and the top takes 1.5% (10.5 mV), from its M9 supply pins
through M8 and M7 to the slices' M6 pins. The macros count at 2 mW each, or 14 mW a slice.

The top takes the larger share because its grid carries the current of all eight slices, while
a slice's grid carries only its own. At the workload each slice draws about 60 mW (60.4 mW in
slice route 4), or 86 mA at 0.7 V, and the engine about 0.5 W (497 mW in top route 2), so about
0.7 A enters at the top's M9 pins and passes down to the slices' M6 pins. The slice's own grid,
M1 to M6, dropped 0.28% in slice route 4, which is an estimate because it rests on the SRAM's
typical-only model. Its share of 0.5% leaves it about 0.2% of margin, and the rest of the 2% goes
to the grid that carries eight times the current.

Top power grid
--------------

Each slice's supply pins are its own M6 straps, 0.288 um wide, in 14 pairs of VSS and VDD
0.384 um apart and 5.4 um from pair to pair, across the slice's width. The sign-off's drop
analysis feeds a hardened block's current in at the block's centre, on each of its supply
straps, so each strap takes 86 mA / 14 = 6.1 mA a rail at that one point. The top's grid must
take that current from the centre of every slice to its M9 pins within 10.5 mV.

The first grid had M7 pairs every 10.8 um, M8 straps 1.6 um wide every 24 um and M9 straps
1.6 um wide every 32 um. Its drop was 45.7 mV (6.53%) inside ``u_slice2`` and ``u_slice3`` in top
route 2. The run's current file shows three parts. The current of a strap ran 2.6 um along the
slice's M6 (1.32 ohm/um at the kit's 0.38 ohm a square) to the nearest M7 strap, about 17 mV.
The M7 strap then carried the column's current up to 12 um to an M8 crossing (0.74 ohm/um),
about 20 mV. M8 and the vias down from M9 gave the rest. ``u_slice2`` and ``u_slice3`` were
worst because their centres lay farthest from an M7 strap, since the 10.8 um pitch does not
divide the 147.744 um column pitch.

The grid is therefore built around the slice centres, and the current of each strap goes
straight up through stacked vias.

============ ================================================ ============================
Layer        Over each slice                                  Elsewhere
============ ================================================ ============================
M7           8 pairs 0.544 um wide, 0.096 um apart, every     pairs 0.544 um wide every
             1.28 um, with the VDD strap on the centre;       10.8 um
             pairs every 10.8 um over the rest
M8           pairs 0.46 um wide, 0.08 um apart, every         pairs 0.46 um wide, 0.62 um
             1.08 um, with a VSS and a VDD strap over each    apart, every 2.16 um
             M6 pair
M9           pairs 0.46 um wide, 0.62 um apart, every 2.16 um     the same, over the whole die
============ ================================================ ============================

Straps under 0.5 um wide keep the 0.04 um spacing of narrow M8 and M9, so the two layers, which
carry no signals, become near planes. The grid over the channels keeps 0.5 um clear of each
slice's west and east edges. Where a slice pair met a channel strap end to end, the V8 landing
widened the channel strap to 0.031 um from the slice's strap, which broke the M8 spacing and the
V8 enclosure rules. The VDD strap of the comb stands on the centre, so its
V6 array takes each strap's current with no run along M6. The VSS straps on either side begin
0.36 um from the centre, and the current splits between them. At the centre of ``u_slice2`` the
V6 array has 28 cuts (0.29 ohm at 8.2 ohm a cut), and the V7 array of 42 cuts and the V8 array
of 16 cuts stand right above it. The comb blocks 10 um of M7 over
each slice's centre, which leaves the rest of M7 to the north-row buses.

The flow's own drop analysis sizes the grid at the floorplan (``make engine-grid``), with each
slice at the power of its own sign-off run and the top's unplaced cells left out. It gives 0.39%
on VDD and 0.61% on VSS for this grid, and 4.86% and 4.79% for the first grid, whose drop the
sign-off read as 6.53%. Scaled by the same ratio, the grid is expected at about 0.8% in the
sign-off, within the 1.5% share.

Threshold mix
-------------

At most 35% of the cells of each level are SLVT, which is 8,400 of the estimated 24,000 in a
slice and 12,250 of the 35,000 planned in the top's own logic (Size).

Size
====

The counts come from the flow's synthesis (Yosys without its generic ABC pass, then the flow's
ABC speed script) and from the placed and routed databases, with taps, fill and macros left
out. The slice's figures are those of slice route 4 and the top's those of top route 2, whose
synthesis maps with ABC and a Sklansky carry tree. A count of placed or routed cells must lie
within 25% of its plan.

============================= ======================== =========== =========== ===========
Item                          Plan                     Synthesis   Placement   Routed
============================= ======================== =========== =========== ===========
``QUEUE_DEPTH``               16 (8 to 32 accepted)    32          32          32
cells per ``transit_slice``   24,000                   20,238      20,508      23,331
cells of ``transit_engine``   35,000                   29,853      32,930      35,036
cells of the whole engine     209,000                  191,757     196,994     221,684
============================= ======================== =========== =========== ===========

At the first synthesis of the slice a quick mapping gave 10,050 cells at a depth of 8, 12,689 at
16, 15,130 at 24 and 17,527 at 32, so the largest accepted depth is the one nearest 24,000 cells
and was chosen. Nothing was added to reach the estimate.

Top's own logic
---------------

The first estimate of the top's own logic was 17,000 cells. The built top has about twice that,
because each of the 64 version counters takes up to twelve updates a cycle (eight count events
and four close lanes) and needs an adder tree of its own. The plan is therefore 35,000 cells,
derived below.

Each counter holds 31 flip-flops: 24 count bits, the saturated bit, the 5-bit registered change
and the drained flag. Its logic matches the twelve update inputs against its own version, adds
them up in a tree of full adders (four sums of three bits, two of two 2-bit values and one of two
3-bit values), and adds the signed change to the count in a 26-bit adder that clamps at 0 and at
full scale. In the synthesized netlist 201 to 255 cells (230 on average) feed the flip-flops of
one counter and of no other, so a counter takes about 261 cells.

================================================== =======
Part of ``u_version_counters``                     Cells
================================================== =======
64 counters of 31 flip-flops and about 230 gates   16,712
read of one 24-bit counter (64 to 1)               2,934
event and close registers, live check, drained     1,454
flags of O and O + 1, error flags
total                                              21,100
================================================== =======

The rest of the top's synthesized logic is given by module.

============================================ =======
Module                                       Cells
============================================ =======
``u_bucket_shadow``, with its 256 row gates  4,437
``u_version_control``                        1,580
``u_register_file``                          1,526
``u_result_registers``                       528
``u_apb_frontend``                           430
``u_broadcast_registers``                    170
``u_close_port``                             62
``u_core_reset``                             16
``transit_engine`` itself                    4
total                                        8,753
============================================ =======

With the counters the synthesized top has 29,853 cells, or about 30,000. Placement adds 3,077
(10%), of which 1,425 are port buffers and 1,652 come from design repair. The clock tree and
hold repair add 2,106 more (7%), among them 1,231 hold buffers and 672 clock buffers. The top
therefore grows by about 17% from synthesis to the built tree, and its plan is
30,000 x 1.17 = 35,100, or 35,000 cells after the tree. The limit of 34,000 cells on the top's
synthesized netlist is unchanged, and the synthesized 29,853 cells are within it.

Whole engine
------------

The whole engine stays planned at 209,000 cells. Eight slices at their plan and the top at its
corrected plan make 8 x 24,000 + 35,000 = 227,000 cells, 8.6% above it, because the top's plan
has grown by 18,000. The built engine has 8 x 23,331 + 35,036 = 221,684 cells, 6.1% above
209,000, since each slice came out 669 cells under its plan. Both lie within the 25% by which a
count may differ from its plan.

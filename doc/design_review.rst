=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each finding
below has a failing case that was shown against the plan, and the plan was then fixed. Findings
DR-1 to DR-10 come from that review, and R2-1 to R2-6 from a second review of the plan. The last
column names the testbench run (by its plusargs) or the layout run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - O = 10 is held by a live connection and V = 9. A publish is refused, but a remap is
       accepted and stamped 10, which equals O. The bucket reads as stable at once and every
       open connection on it moves to the new backend.
     - high
     - One ring rule decides whether a stamp is newer than O. A publish is refused unless V + 2
       is free and differs from O, so V + 1 never equals O and at most 63 versions are live. A
       remap is then always stamped with a number newer than O, and is refused only for a
       bucket in transition.
     - ``+test=ring``
   * - DR-2
     - Bucket 17 is stamped 10 and never touched again. A lap later 10 is V + 1 once more, the
       bucket is back in transition, and its established connections get a backend from a lap
       ago.
     - high
     - The scrubber ages every bucket whose stamp has retired by copying current to previous.
       A version number comes back only after every slice has finished a scrub pass that began
       after it retired.
     - ``+test=wrap``
   * - DR-3
     - In two idle cycles the controller reads set 9 and picks retired way 1, then the scrubber
       reads set 9, still sees way 1 retired and writes it invalid after the insert. The flow
       misses and gets the previous backend.
     - high
     - Only one read-then-write is open on a set at a time, between controller and scrubber.
     - ``+test=scrub_insert``, and an assertion in the slice that the controller and the
       scrubber never hold one set
   * - DR-4
     - A lookup that reads set 9 in the cycle of the insert's write gets the old word, while the
       entry has already left the queue, so neither matches.
     - medium
     - A queue entry stays until every lookup that read in or before its write cycle has passed
       the decision stage.
     - ``+test=tiers``
   * - DR-5
     - Results were held invalid for about 130 cycles after a core reset. The request port has
       no ready, so those lookups were lost.
     - medium
     - Lookups during the initialization pass return tier none within six cycles, and only
       ``close_ready`` waits.
     - ``+test=reset_core``
   * - DR-6
     - A remap read the bucket to copy current to previous and check the stamp. At one lookup
       per cycle there is no idle read, so the remap waits forever with PREADY low, and slices
       that read at different times can disagree.
     - high
     - The BUCKET write gives both backends, the top decides refusal once from its stamp
       shadow, and each slice does a masked half-word write. Inserts and scrubbing stay on idle
       reads, and the specification states the limits without them. Choosing the way at lookup
       time was declined, because it would leave most of the queue unused.
     - ``+test=workload``
   * - DR-7
     - A connection counted before a core reset closes after it and clears the counter of a new
       connection with the same version number, which then retires early.
     - medium
     - The ingress pipelines are reset with ``rst_n``. A close that would go below 0 leaves the
       counter at 0 and sets a sticky error.
     - ``+test=reset_core``, ``+test=connections``
   * - DR-8
     - A 1 ns acknowledge pulse cut by a core reset can complete an OKAY read of zero, and an
       access during the reset waits with PREADY low.
     - medium
     - A core-ready level is synchronized into the ``pclk`` domain. The front end ends every
       access with PSLVERR while its copy is low, and ends an access that has seen no
       acknowledge when its copy falls. A core reset clears only the register file's
       acknowledge. The response word and error bit change only when the next access is
       executed, and the register file takes a request only after it has seen the request line
       low while the core is ready.
     - ``+test=reset_core``, ``+test=reset_apb``
   * - DR-9
     - A result register under column 0 is 440 to 500 um from its revision 2 pin, about 385 ps
       on M6 and 480 ps on M4 against 420 ps. The ECO cannot move the register, because the
       clock tree is frozen.
     - high
     - The 264 result registers sit as one group at the centre of the strip beside the clock
       root, which keeps every run to a pin under about 300 um in both revisions.
     - top placement and global-route trial of the revision 2 pins
   * - DR-10
     - The route to a north slice's request pins is about 176 um. With the revision 2 input
       delay the data arrive at about 610 ps against a 600 ps slice budget.
     - medium
     - The slice request budget is 0.70 ns.
     - top placement and global-route trial of the revision 2 pins
   * - R2-1
     - After versions 1 to 63 are published with version 0 still live, V = 63 and O = 0. The
       6-bit upper limit (V + 1 - O) mod 64 is 0, so nothing is newer. A bucket remapped from A
       to B sends version 0's open connection to B, entries stop matching, and the scrubber
       then makes the loss permanent.
     - high
     - The upper limit is ((V - O) mod 64) + 1, computed in 7 bits. The publish test on V + 2
       now also stops the ring at 63 live versions, so the state with all 64 live cannot be
       reached.
     - ``+test=ring``
   * - R2-2
     - The scrubber of one slice reads bucket word 3, a remap then writes bucket 6 in all slices,
       and the scrubber writes back its aged copy. That slice has lost the remap, and the shadow
       refuses a repeat. Both writes can also meet on the single write port.
     - high
     - A remap has first priority on the write port. It cancels a scrubber write to a word read
       before it, and the scrubber repeats the set before it reports the pass.
     - ``+test=scrub_remap``
   * - R2-3
     - A lookup reads a bucket word in the cycle in which the scrubber's ageing or a remap
       writes it. The read data are undefined, so an open connection gets a wrong backend or
       tier error. Ageing rewrites buckets on every pass, which makes this happen in normal traffic.
     - high
     - A write waits while the read port reads its word. A waiting bucket write overrides the
       read data of lookups of that word. The SRAM model returns X on a collision.
     - ``+test=bucket_collision``
   * - R2-4
     - Flow F opens on a remapped bucket, gets a transit entry and closes. The client reuses the
       ports, and the new SYN matches the entry, so no count event is raised and no close is
       owed. The version drains with F open, the bucket leaves transition, and F moves to the
       next backend.
     - high
     - A new connection that matches an entry returns the entry's backend with version V, is
       counted and raises a count event for V.
     - ``+test=connections``, ``+test=tiers``
   * - R2-5
     - Eight slices add up to eight connections a cycle and the close port removes at most
       four, so a SYN flood passes 2^24 in about 4.2 ms. The wrapped counter reaches 0 early,
       and the version retires with connections open.
     - medium
     - A counter at full scale stays there, sets a sticky error and ignores closes until the
       core reset, and its version cannot retire early. Widening the counters to 32 bits was not
       needed for that.
     - ``+test=connections`` at small counts; full scale (2^24 - 1) is out of the bench's reach
   * - R2-6
     - A bit flips in a stable bucket's current backend and lookups return tier error. The
       scrubber then ages the bucket, copies the bad value to previous and writes new parity, so
       the bucket returns the wrong backend as a normal hit and no error is seen.
     - medium
     - The scrubber leaves a bucket with bad parity unwritten, so it keeps returning tier error
       until it is rewritten through BUCKET.
     - ``+test=inject``, a lookup after a full scrub pass that follows the injection

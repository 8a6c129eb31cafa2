==================================
Transit-table engine interface
==================================

The engine (``transit_engine``) has eight request and result pipelines, one close-event port
and an APB register port. Requests have no ready signal, and each request sampled outside reset
gets exactly one result six cycles later on the result bus of the same pipeline. The close port
is a valid and ready port. The APB port follows APB with PREADY and PSLVERR, without PSTRB or
PPROT. The function behind the ports is given in the specification, and the timing of each reset
in the specification, section Clocks and resets.

Top ports
=========

N runs from 0 to 7. Data outputs that are marked "not reset" are meaningful only while their
valid signal is high.

=================== ===== ====== ============ =========== ===========================================
Port                Dir   Width  Clock        Reset value Description
=================== ===== ====== ============ =========== ===========================================
``clk``             in    1                               core clock, 1.0 GHz
``rst_n``           in    1      async                    core reset, active low
``reqN_valid``      in    1      ``clk``                  lookup request of pipeline N
``reqN_data``       in    128    ``clk``                  request, see Formats
``resN_valid``      out   1      ``clk``      0           result of pipeline N, six cycles after its
                                                          request
``resN_data``       out   32     ``clk``      not reset   result, see Formats
``close_valid``     in    1      ``clk``                  close transfer offered
``close_data``      in    32     ``clk``                  four close lanes, see Formats
``close_ready``     out   1      ``clk``      0           core ready, a transfer happens on an edge at
                                                          which ``close_valid`` and ``close_ready``
                                                          are both high
``pclk``            in    1                               APB clock, 100 MHz, asynchronous to ``clk``
``presetn``         in    1      async                    APB reset, active low
``apb_psel``        in    1      ``pclk``                 select
``apb_penable``     in    1      ``pclk``                 access phase
``apb_pwrite``      in    1      ``pclk``                 write
``apb_paddr``       in    12     ``pclk``                 byte address
``apb_pwdata``      in    32     ``pclk``                 write data
``apb_prdata``      out   32     ``pclk``     0           read data, 0 with PSLVERR
``apb_pready``      out   1      ``pclk``     0           access complete
``apb_pslverr``     out   1      ``pclk``     0           access refused
``scan_en``         in    1                               scan shift enable, 0 in functional use
``scan_in``         in    11     see Scan                 scan chain inputs
``scan_out``        out   11     see Scan     not reset   scan chain outputs
=================== ===== ====== ============ =========== ===========================================

Slice ports
===========

The slice (``transit_slice``) has all its ports on its south edge, from west to east in the
order of this table. Every input except ``clk``, ``rst`` and the scan ports is registered on its
first edge inside the slice, and each output comes straight from a register.

========================== ===== ====== ======= =========== =========================================
Port                       Dir   Width  Clock   Reset value Description
========================== ===== ====== ======= =========== =========================================
``req_valid``              in    1      ``clk``             lookup request
``req_data``               in    128    ``clk``             request, see Formats
``res_valid``              out   1      ``clk`` 0           result, five cycles after its request
``res_data``               out   32     ``clk`` not reset   result, see Formats
``bcast_version``          in    6      ``clk``             V
``bcast_oldest``           in    6      ``clk``             O
``bcast_bucket_valid``     in    1      ``clk``             one-cycle pulse, write one bucket
``bcast_bucket_index``     in    8      ``clk``             bucket to write
``bcast_bucket_current``   in    12     ``clk``             current backend
``bcast_bucket_previous``  in    12     ``clk``             previous backend
``bcast_bucket_stamp``     in    6      ``clk``             stamp, V + 1 at the time of the write
``bcast_stat_select``      in    4      ``clk``             statistic shown on ``stat_data``
``bcast_inject``           in    4      ``clk``             bit 3 enable, bits 2:0 target macro
                                                            (0 to 3 transit ways, 4 and 5 spill
                                                            ways, 6 bucket)
``bcast_scrub_enable``     in    1      ``clk``             scrubber may start sets
``event_valid``            out   1      ``clk`` 0           count event, one per counted result
``event_version``          out   6      ``clk`` not reset   version of the count event
``scrub_done``             out   1      ``clk`` 0           one-cycle pulse, a scrub pass finished
``scrub_version``          out   6      ``clk`` 0           V at the start of that pass
``scrub_oldest``           out   6      ``clk`` 0           O at the start of that pass
``init_done``              out   1      ``clk`` 0           initialization pass over (level)
``stat_data``              out   32     ``clk`` 0           selected statistic, one cycle after the
                                                            select
``clk``                    in    1                          core clock
``rst``                    in    1      ``clk``             reset, synchronous, active high,
                                                            registered once more in the slice
``scan_en``                in    1                          scan shift enable
``scan_in``                in    4      ``clk``             chain inputs
``scan_out``               out   4      ``clk`` not reset   chain outputs, tied 0 in the RTL and
                                                            stitched by the flow
========================== ===== ====== ======= =========== =========================================

While ``bcast_inject`` is enabled, each write into the target macro has its parity bit
inverted. The slice statistics selected by ``bcast_stat_select`` are 32-bit wrapping counters,
cleared by the core reset.

====== ==================================================================================
Select Statistic
====== ==================================================================================
0      lookups
1      pending hits (tier 2)
2      transit hits (tier 3)
3      spill hits (tier 4)
4      previous (tier 8)
5      bucket (tier 9)
6      count events
7      tracked (tier 5)
8      drops (tier 6)
9      insert drops (no free way)
10     scrub frees
11     parity errors (lookups with tier error, and entries or buckets that the scrubber found
       with bad parity)
12-15  read 0
====== ==================================================================================

Formats
=======

Request
-------

========= =========== ===================================================
Bits      Field       Description
========= =========== ===================================================
111:0     signature   flow signature
119:112   pool        pool number
120       FIN         TCP FIN
121       SYN         TCP SYN
124       ACK         TCP ACK
127:120   flags       TCP flags, other bits not used
========= =========== ===================================================

A lookup is a new connection when SYN is 1 and ACK is 0. The key hashed by the slice is
bits 119:0.

Result
------

========= ============ =====================================================================
Bits      Field        Description
========= ============ =====================================================================
11:0      backend      backend to use
17:12     version      version of the connection
21:18     tier         tier code
29:22     bucket       bucket index
30        transition   the bucket was in transition at the lookup
31        counted      a count event was raised, and exactly one close naming ``version`` is
                       owed
========= ============ =====================================================================

Tier codes
----------

==== ========= ============================================================ ======== ===========
Code Name      Returned for                                                 Backend  Version
==== ========= ============================================================ ======== ===========
0    none      bucket invalid, or lookup during the initialization pass     0        0
1    error     bucket parity bad                                            0        0
2    pending   pending-queue match                                          entry    entry
3    transit   transit match                                                entry    entry
4    spill     spill match                                                  entry    entry
5    tracked   new connection, bucket in transition, insert queued          current  V
6    dropped   new connection, bucket in transition, queue full             current  V
7    new       new connection, bucket stable                                current  V
8    previous  other lookup, bucket in transition                           previous stamp
9    bucket    other lookup, bucket stable                                  current  stamp
==== ========= ============================================================ ======== ===========

Codes 10 to 15 are never returned. A new connection that matches an entry (tiers 2, 3 and 4) is
a reopened connection. It returns the entry's backend with version V and counted 1. The counted
bit is 1 for tiers 5, 6 and 7 and for reopened connections, and 0 otherwise.
Entries are made only for buckets in transition and retire with their stamp, so the transition
bit is 1 for tiers 2 to 6 and 8, and 0 for tiers 0, 1, 7 and 9.

Close lanes
-----------

``close_data`` holds four lanes, lane k in bits 8k + 7 to 8k.

===== ========= =========================================================
Bits  Field     Description
===== ========= =========================================================
7     valid     the lane closes one connection
6     reserved  ignored, write 0
5:0   version   version of the closed connection
===== ========= =========================================================

A transfer may carry from zero to four valid lanes, and several lanes may name one version.

Tier entry
----------

One 64-bit word of a transit or spill macro holds one entry.

====== ========= ===============================================================
Bits   Field     Description
====== ========= ===============================================================
39:0   tag       tag hash of the key
51:40  backend   backend of the connection
57:52  version   stamp of the bucket when the entry was queued
58     valid     entry in use
59     parity    even parity, the XOR of bits 59:0 is 0 in a good entry
63:60  zero      always 0
====== ========= ===============================================================

An all-zero word is a good invalid entry.

Bucket
------

A bucket word holds bucket b in bits 31:0 when b is even and in bits 63:32 when b is odd, at
word b[7:1] of ``u_bucket``.

====== ========== ===============================================================
Bits   Field      Description
====== ========== ===============================================================
11:0   current    current backend
23:12  previous   previous backend
29:24  stamp      version stamp, V + 1 at the last remap
30     valid      bucket written
31     parity     even parity over the 32 bits
====== ========== ===============================================================

An all-zero half is an invalid bucket with good parity.

Registers
=========

The registers sit in the core domain. Addresses are byte addresses of 32-bit registers. Reserved
bits read 0 and are ignored on writes.

=================== ======== ====== =========== ==============================================
Address             Name     Access Reset       Fields
=================== ======== ====== =========== ==============================================
0x000               ID       RO     0x54450100  identification
0x004               CONTROL  RW     0x00000001  [0] scrub enable
0x008               STATUS   RO     0x00000000  [0] core ready, [1] version free, [2] V has
                                                wrapped from 63 to 0 since the core reset
0x00C               VERSION  RO     0x00000000  [5:0] V, [13:8] O
0x010               PUBLISH  WO                 any data, V becomes V + 1
0x014               BUCKET   WO                 [11:0] current, [23:12] previous, [31:24]
                                                bucket index
0x018               ERRORS   RW1C   0x00000000  [0] close for a version that is not live,
                                                [1] counter underflow, [2] counter
                                                saturated, [3] parity error seen by a slice
0x01C               INJECT   RW     0x00000000  [7:0] slice mask, [10:8] target macro,
                                                [16] enable
0x100 + 4v          COUNT    RO     0x00000000  [23:0] live connections of version v,
                                                v = 0 to 63
0x400 + 0x40s + 4k  STAT     RO     0x00000000  statistic k of slice s, s = 0 to 7,
                                                k = 0 to 11
=================== ======== ====== =========== ==============================================

* A PUBLISH write ends with PSLVERR and changes nothing while STATUS bit 1 is 0.
* A BUCKET write ends with PSLVERR and changes nothing while the bucket is in transition.
  Otherwise it is written into all eight slices with stamp V + 1, valid 1 and parity. You must
  give the bucket's present current backend as the previous backend. A bucket that is not valid
  has no present backend, so its first write may give any previous backend, and one equal to the
  current backend writes it stable.
* STATUS bit 1 is 1 when V + 2 is free, as defined in the specification, section Versions.
* Writing 1 to an ERRORS bit clears it. An error in the cycle of the clear sets the bit again.
  Bit 3 is set when the parity-error statistic of any slice changes. The top watches that
  statistic whenever no STAT read holds the select. The bit is therefore set a few cycles after the
  error, or after such a read has ended.
* INJECT enables parity inversion in slice s when bits 16 and s are set, for the macro in bits
  10:8 (0 to 3 transit ways, 4 and 5 spill ways, 6 bucket; 7 selects none).
* A read returns the register's value at some cycle of the access.
* An access to any other address (a misaligned one included), a write to an RO register and a
  read of a WO register end with PSLVERR and PRDATA 0.
* While the core is not ready (core reset or initialization pass), the front end ends each
  access with PSLVERR and PRDATA 0.

Scan
====

In ``shift`` mode ``scan_en`` is 1 and ``clk`` and ``pclk`` run at 5 ns. Chains 0 to 9 are in
the ``clk`` domain and chain 10 in the ``pclk`` domain.

========= ===================================================================
Chain     Contents
========= ===================================================================
0 to 3    slice chain k through ``u_slice0``, ``u_slice2``, ``u_slice4``,
          ``u_slice6``
4 to 7    slice chain k - 4 through ``u_slice1``, ``u_slice3``, ``u_slice5``,
          ``u_slice7``
8, 9      top flip-flops on ``clk``
10        top flip-flops on ``pclk``
========= ===================================================================

Each scan cell inverts the shifted data, and the polarity at ``scan_out`` follows the chain's
length.

Requests that meet
==================

The outcome below holds wherever two requests meet on one address or resource. "Free" means
that either order can occur and both are correct.

Lookups and tables
------------------

=============================================== =================================================
Case                                            Outcome
=============================================== =================================================
one new flow in two consecutive cycles          The first is tracked and queued. The second sees
                                                the push, matches the queue and returns tier 2
                                                as a reopened connection, counted again.
two inserts to one set                          Inserts are taken one at a time in queue order.
                                                The older one gets the lower free way, and the
                                                second treats that way as taken. The one that
                                                finds no free way is an insert drop.
insert and scrub on one set                     The one that reads the set first holds it until
                                                its write lands, and the other waits. The
                                                scrubber keeps the inserted entry, which is
                                                newer than O. The order is free.
insert of a retired entry                       A head whose version is not newer than O when
                                                its sets are read leaves the queue unwritten and
                                                uncounted.
lookup reads a tier word in its write cycle     The write waits until a cycle in which its word
                                                is not read. The lookup reads the old word and
                                                matches the queue entry (tier 2). Lookups that
                                                read after the write match the tier (tier 3
                                                or 4).
lookup reads a bucket word while a write waits  The lookup sees the written bucket, from the
                                                cycle after the slice accepts the write.
remap against lookup                            All eight slices accept the remap on one edge.
                                                A lookup sees the bucket either before or after
                                                the remap. A request sampled before the BUCKET
                                                access starts sees the old bucket, and one
                                                sampled after it completes sees the new one.
remap against scrub on one bucket word          The remap is written. A scrubber write to that
                                                word that was read before the remap is
                                                cancelled, and the scrubber repeats the set
                                                before it finishes the pass, which ages the
                                                other bucket of the word if it needs it.
remap of the other bucket of a waiting word     Both halves are written, because each bucket
                                                write is masked to its own half.
remap of a bucket with bad parity               Accepted unless the bucket is in transition. The
                                                write gives it good parity again.
lookup during the initialization pass           Tier none, backend 0, version 0, one result.
request during core reset                       No result.
reopened connection                             The entry's backend with version V, tier 2, 3 or
                                                4, counted 1 and one count event for V. The
                                                entry is left as it is.
=============================================== =================================================

Versions and counters
---------------------

=============================================== =================================================
Case                                            Outcome
=============================================== =================================================
publish against in-flight count events          A result decided within a few cycles of the
                                                publish can carry the old or the new V. Its count
                                                event carries the same version as the result, and
                                                its close must name that version. O cannot pass
                                                the old V within 9 cycles of the publish, so the
                                                event is counted before its version can retire.
remap against publish                           The APB port serializes them. A remap before the
                                                publish is stamped with the version that the
                                                publish makes current.
second remap of one bucket                      Refused with PSLVERR while the bucket is in
                                                transition after the first.
count events and closes on one counter          The net change of the cycle is applied and
in one cycle                                    judged for underflow and saturation. A close may
                                                transfer from the edge at which its result is
                                                sampled at the pins, and it is never applied
                                                before that result's count event.
several lanes naming one version                Each valid lane counts one close.
close of a version that is not live             Ignored, ERRORS bit 0 set. This covers retired
                                                versions and versions not yet published.
close that underflows                           The counter stays at 0, ERRORS bit 1 set.
counter at full scale                           The counter stays at 2^24 - 1, ERRORS bit 2 set,
                                                and closes of that version are ignored until the
                                                core reset. The version never retires, and
                                                publishes stop when V + 2 reaches it.
close offered while ``close_ready`` is low      No transfer. The lanes must be held until a
                                                transfer happens.
ERRORS clear and a new error in one cycle       The bit stays set.
INJECT change against a write in flight         Free. A write is inverted if enabled when it
                                                enters the macro.
=============================================== =================================================

APB and resets
--------------

=============================================== =================================================
Case                                            Outcome
=============================================== =================================================
access while the core reset or the              PSLVERR and PRDATA 0 from the front end. The
initialization pass runs                        register file never performs the access, even
                                                when the front end has already raised its
                                                request.
core reset during an access                     The access ends with its correct answer if the
                                                front end has received the register file's
                                                acknowledge by the time its copy of core ready
                                                falls, and otherwise with PSLVERR and PRDATA 0
                                                from the front end. It is never performed after
                                                the reset. A write's effect is cleared by the
                                                reset in either case.
first access after the core reset               Served normally when its setup phase is sampled
                                                at least 40 ns after ``close_ready`` rises, and
                                                refused when less than 10 ns after. Between the
                                                two either outcome can occur.
access during an APB reset                      Not completed, PREADY stays low.
APB reset during an access                      The access is abandoned. A write has taken effect
                                                if the register file had received it, and not
                                                otherwise. Reads have no side effect. Core state
                                                is unchanged.
first access after the APB reset                An access is served from the first ``pclk``
                                                edge after ``presetn`` rises. PREADY stays low
                                                until the front end has left reset. The access
                                                can take a few more cycles while the old
                                                acknowledge falls.
APB reset and core reset together               Each acts as alone. Accesses end with PSLVERR
                                                until the front end sees the core ready.
=============================================== =================================================

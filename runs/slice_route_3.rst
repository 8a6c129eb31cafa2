Slice route 3
=============

Level ``transit_slice``, RTL of commit 1d49263 (logic unchanged since), flow of commit 53f3e06,
8 threads, variant ``release`` from synthesis to GDS, then the ECO stage (``make slice-finish
slice-eco SLICE_VARIANT=release``). The run took 53 minutes 31 seconds, 38 minutes 19 seconds of
it in detailed routing. Its layout is not used: the flow changed the logic of the hash registers, and
sign-off caught it. The top keeps slice route 2.

Cause and fix of the rtl miss
-----------------------------

The ``rtl`` check of slice route 2 reported 2,773 of 3,816 register next states as different.
Synthesis widened the only inferred memory of the slice, the twelve 4-bit statistics steps, into
16-bit words, so the step flops took names of other RTL registers. With those names the checker
paired ``step[1][0]`` with the RTL's ``step[4][0]`` and could not pair the rest by behaviour. The
synthesis hook ``flow/slice/synth_canonicalize.tcl`` maps memories to flops before synthesis,
which changes only those 17 names. On the synthesized netlist the check then passes (0 unmatched,
0 different, 62 CRC registers undecided and judged on random runs), and so does a copy of the
route 2 database with only those 17 instances renamed.

Result
------

Setup at SS was -11.41 ps after routing and +4.4 ps after 16 flavour swaps in the ECO, hold at FF
+3.9 ps. ``signoff run signoff/transit_slice.toml`` on ``release_eco``::

    FAIL  equiv        13 of 3809 registers' next states differ from the synthesised netlist:
                       u_hash.lookup_bucket[0], u_hash.lookup_bucket[3], u_hash.lookup_tag[0], ...
    FAIL  gatesim      final/test=workload: ... slice 3: result 1a400000 (... bucket 105 ...),
                       expected ... bucket 96
    ERROR power, ir    the workload fails on the final netlist
    OPEN  rtl          17 of 3834 registers differ (the same hash registers)

The synthesized netlist passes every gatesim run, the final one none. A random simulation of
each stage's netlist against synthesis (8,192 vectors on every flop, clock-gate enable, macro
input and port, with ``scan_en`` at 0) is clean up to detailed placement and shows the same 13
registers from the clock-tree stage on. The cause is the project's own chain reorder after the
tree. It took as the chain's tail the first buffer on the old last flop's output that leads to
``scan_out[0]``, without checking that the buffer fed nothing else. Placement repair had put a
repeater (``wire3869``) on ``u_request.request_data[23]``, whose output fed three XNOR gates of
the hash as well as the scan output, so moving the tail to the new last flop
(``request_data[34]``) moved those three gates to bit 34::

    Scan chains: scan_in[0] has 952 flops, leaf changes 816 before and 139 after,
      last u_request.request_data\[34\]$_DFF_P_

In route 2 the repeaters behind the old tail fed only the scan output, so the same move was
harmless. The reorder now takes the tail from the port side, as the input of the farthest buffer
that feeds the scan output alone, and compares every input pin other than the scan inputs and the
tails before and after, stopping the flow if one moved (FLW-925). The layout is not used.

.. image:: images/slice_route_3.png

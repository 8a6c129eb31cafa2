Slice route 2
=============

Level ``transit_slice``, RTL of commit 1d49263 (logic unchanged since), flow of commit 807501a,
8 threads. Synthesis, floorplan, macros and taps were taken from route 1; the grid, placement,
clock tree, routing and finish ran again, then the ECO stage (``make slice-eco
SLICE_VARIANT=run10``). Detailed routing took 54 minutes 36 seconds, the ECO with its report
and GDS 2 minutes 12 seconds. The routed, ECO'd slice passes every timing and layout check of
sign-off.

Causes and fixes
----------------

The drop of route 1 peaked at the macro clock buffer beside ``u_spill1``, whose current ran
4.5 um along the M1 and M2 rails from the nearest M5 strap, while each register file draws
about 7.5 mW under a single M5 strap. The register files now get their own M5 straps at
1.35 um pitch, joined to M4 and M6, and each macro a full-height M5 pair beside its pin edge.

The slew misses on ``scan_en`` came from placement repairing it while the functional SDC held it
at 0. The flow now repairs slew once more after the flow SDC has freed ``scan_en``. A fanout
limit of 24 was tried first and dropped, because its 236 extra buffers left setup at -18.4 ps on
a queue slot's clock-gate enable.

The clock slew at one queue slot came from a leaf that spread 10 flops over 81 um, because the
tree behind a clock gate stops at 15 sinks a leaf whatever their spread. Leaves wider than 50 um
now give their far half to a second buffer of the same size (5 leaves split).

Scan chains were stitched by location before the tree existed, so neighbours sat on different
leaves and hold repair inserted 3,693 buffers. The chains are now reordered by clock leaf after
the tree (leaf changes along chain 0: 718 before, 111 after), which cut the buffers to 1,622.

After routing, setup missed by 3.11 ps on ``u_controller.state[2]`` to
``u_queue.head_backend[2]``. The ECO stage swaps threshold flavours on failing paths while fast
hold stays at 3 ps or more, which needs no placement or routing change::

    Slice ECO: _23534_ AND3x1_ASAP7_75t_R to AND3x1_ASAP7_75t_L, setup -2.2 ps, hold 8.6 ps
    Slice ECO: _23562_ AND3x1_ASAP7_75t_R to AND3x1_ASAP7_75t_L, setup -0.0 ps, hold 8.6 ps
    Slice ECO: _30615_ NAND2x1_ASAP7_75t_R to NAND2x1_ASAP7_75t_L, setup 2.6 ps, hold 8.6 ps
    Slice ECO: _23506_ AND3x1_ASAP7_75t_R to AND3x1_ASAP7_75t_L, setup 3.9 ps, hold 8.6 ps

Sign-off
--------

``signoff run signoff/transit_slice.toml``: 26 checks pass, among them slack, clocks,
electrical, ir, routing, drc, lvs, equiv, structure, crossings, bench, coverage and mutants.
Three fail::

    gatesim fail  synth/test=workload | fails from seed3: %Error: fakeregfile_128x64.sv:29:
                  Assertion failed in transit_engine_tb.dut.u_slice3.u_u_bucket.u_macro
    rtl fail      registers | 2773 of 3816 registers' next states differ from the RTL
    record error  run | runs/signoff.csv has no row for transit_slice

The SRAM model raised its collision error at the first clock edge from a random start, before
the reset had reached the enables. The model now reports collisions only after its first 31
clock edges. The rtl check leaves the CRC registers undecided and cannot match registers that
synthesis merged (``u_decision.res_data``, ``u_statistics`` steps); the equivalence of the final
netlist with the synthesized one passes. That item is open.

========================== ============== ================
Figure                     Route 1        Route 2 and ECO
========================== ============== ================
WNS at SS                  -0.79 ps       +3.93 ps
TNS at SS                  -0.89 ps       0
hold at FF                 +4.9 ps        +8.9 ps
clock slew at TT           60.97 ps       51.41 ps
IR drop VDD / VSS          1.10% / 1.20%  0.29% / 0.31%
placed cells               25,326         23,268
hold buffers               3,693          1,622
utilization                58.3%          56.8%
wire length                180,639 um     193,726 um
power (workload)           60.0 mW        60.0 mW
========================== ============== ================

.. image:: images/slice_route_2.png

The drop rests on the SRAM's typical-only model and the specification's 2 mW a macro, so it is
an estimate. The new guards in the chain reorder and the ECO stage have not been seen to fail
on a bad input.

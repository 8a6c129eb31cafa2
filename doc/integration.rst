==================================
Transit-table engine integration
==================================

The transit-table engine (``transit_engine``) is a hard block for ASAP7 at 1.0 GHz, 591.624 x
206.82 um, that serves the switch's eight ingress pipelines. Inside it eight copies of one
hardened partition, ``transit_slice`` (135.918 x 75.87 um), stand in two rows of four, with the
top's own logic in a strip along the south edge. You place the engine as one macro and connect
its request, result and close-event buses on the south edge, its APB port on the west edge,
its scan ports on the north edge and its supplies on M8 and M9. What is seen at the ports is
given in the interface description, and the function and the reset timing in the
specification.

The engine is delivered in two revisions. Revision 1 has the pins below. Revision 2, an ECO on
the routed databases of revision 1, moves the result pins and takes later request and result
delays. The outline, the clock tree and every other pin stay as they are. The README's status
section tells which levels are signed off.

Views
=====

``make handoff`` writes the views of each level (``transit_slice`` and ``transit_engine``) and
revision (``r1`` and ``r2``) into ``build/handoff/LEVEL_REVISION``, for example
``build/handoff/transit_engine_r1``. The sources of revision 1 are the databases that the
levels' sign-off configurations name, and those of revision 2 the ECO databases that the
revision 2 configurations name. The target first checks that every source exists and stops with
a list of the missing ones otherwise. ``make handoff-transit_slice_r1`` and its like make one
level and revision alone.

================================ =================================================================
File                             Contents
================================ =================================================================
``LEVEL.gds``                    layout of the routed database
``LEVEL.lef``                    abstract with pins, supply straps and the level's own
                                 obstructions
``LEVEL_SS.lib``,                timing model at each corner, written from the routed database
``LEVEL_TT.lib``,                with its extracted parasitics, a propagated clock and the
``LEVEL_FF.lib``                 functional mode's constraints, each corner in an OpenROAD
                                 session of its own
``LEVEL.v``                      netlist, without taps, fill, decap, endcaps and antenna cells
``LEVEL.spef``                   parasitics, extracted with the kit's OpenRCX rules
``LEVEL_MODE.sdc``               constraints of each mode (``func`` and ``shift``, and
                                 ``func_r2`` in revision 2) as OpenSTA writes them once the budgets
                                 are resolved
``sources.txt``                  sign-off configuration, commit, checksums of every source, and
                                 the views that rest on a typical-only model
================================ =================================================================

The corners are the kit's.

======== ========================= ========= ============ ==========================
Corner   Liberty                   Supply    Temperature  Used for
======== ========================= ========= ============ ==========================
SS       slow                      0.63 V    100 C        timing sign-off
TT       typical                   0.7 V     25 C         power and static drop
FF       fast                      0.77 V    0 C          timing sign-off
======== ========================= ========= ============ ==========================

The views are hierarchical. The top's netlist, parasitics and timing models treat each slice as
a block, and the top's timing models take the slices from the slice views of the same revision.
The top's GDS contains the slices' layout.

Pins
====

Revision 1
----------

All wide interfaces are on the south edge. From west to east the edge carries columns 0 and 1
(pipelines 0 to 3), then the clock, core reset and close port, then columns 2 and 3 (pipelines 4
to 7). Column c of slices holds pipeline 2c in the south row and pipeline 2c + 1 in the north
row. Each pin stands right under the slice pin that it feeds or is fed by, pipeline 2c on M5 and
pipeline 2c + 1 on M7 at the same place, so the two pipelines' buses interleave along the
column, each in the order of the slice port table (request valid, request data from bit 0,
result valid, result data from bit 0, west to east). The exact positions are in the abstract.

========================================== ======== ===== =============================================
Pins, west to east                         Edge     Layer Place
========================================== ======== ===== =============================================
``req0_valid``, ``req0_data[0:127]``,      south    M5    column 0, under u_slice0's pins
``res0_valid``, ``res0_data[0:31]``
the same of pipeline 1                     south    M7    column 0, beside pipeline 0's
pipelines 2 and 3                          south    M5,   column 1, as column 0
                                                    M7
``clk``, ``rst_n``, ``close_valid``,       south    M5    channel between columns 1 and 2
``close_data[0:31]``, ``close_ready``
pipelines 4 and 5                          south    M5,   column 2, as column 0
                                                    M7
pipelines 6 and 7                          south    M5,   column 3, as column 0
                                                    M7
``pclk``, ``presetn``, ``apb_psel``,       west     M4    south 40 um, from south to north
``apb_penable``, ``apb_pwrite``,
``apb_paddr[0:11]``, ``apb_pwdata[0:31]``,
``apb_prdata[0:31]``, ``apb_pready``,
``apb_pslverr``
``scan_in[0:7]``                           north    M5    over column 0
``scan_in[8]``, ``scan_in[9]``,            north    M5    centre of the edge
``scan_in[10]``, ``scan_en``,
``scan_out[8]``, ``scan_out[9]``,
``scan_out[10]``
``scan_out[0:7]``                          north    M5    over column 3
========================================== ======== ===== =============================================

A slice has all its ports on its south edge on M5, from west to east in the order of the slice
port table in the interface description.

Revision 2
----------

In revision 2 the eight result buses (``resN_valid`` and ``resN_data``) move to the east end of
the south edge, under column 3, between the request pins of pipelines 6 and 7 and in the places
that the result pins of those pipelines leave. The buses keep their first-revision order there:
pipelines 0 to 7 from west to east, each as ``resN_valid`` and then ``resN_data[0]`` to
``resN_data[31]`` from west to east. Every other pin stays where it is. The specification
gives the reason for the order (Second revision). The exact places are not final: with the first
revision's bus pins right under the slice pins, M5 offers 161 of the 264 places there, and the
rest will be on M7.

Budgets
=======

The port budgets are counted from the mean clock arrival at the engine's registers. The
constraints set each delay against ``at_mean_arrival``, which picks the register whose clock
arrives nearest the mean of all registers at every corner and refers the delay to its clock
pin. A budget therefore does not depend on the engine's clock insertion delay. The written
constraints name that pin in ``-reference_pin``.

An input budget is the latest arrival at the pin, after the clock edge at the registers, that
the engine accepts. An output budget is the part of the cycle, before the next edge at the
registers, that you keep after the pin. Every minimum delay is 0, so an input must not change
before the clock edge at the registers, and an output does not change before it either.

=================================================== ======== ============ ============
Ports                                               Clock    Revision 1   Revision 2
=================================================== ======== ============ ============
``reqN_valid``, ``reqN_data`` (input)               ``clk``  400 ps       500 ps
``resN_valid``, ``resN_data`` (output)              ``clk``  450 ps       550 ps
``close_valid``, ``close_data`` (input)             ``clk``  450 ps       450 ps
``close_ready`` (output)                            ``clk``  450 ps       450 ps
APB inputs and outputs                              ``pclk`` 4 ns         4 ns
``scan_in[9:0]``, ``scan_out[9:0]``, mode ``func``  ``clk``  300 ps       300 ps
``scan_in[10]``, ``scan_out[10]``, mode ``func``    ``pclk`` 4 ns         4 ns
every port, mode ``shift``                          both     2.5 ns       2.5 ns
=================================================== ======== ============ ============

The budgets hold with a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output,
with 5% on-chip variation on cells and wires. Inside the engine ``rst_n`` and ``presetn`` reach
the first stage of their synchronizers within 1 ns and have no hold check, so you may change
them at any time.

The slice's budgets count in the same way from the slice's own registers. In revision 1 they
are 0.70 ns for the request inputs, 0.60 ns for the result outputs and 0.50 ns for every other
port. In revision 2 the request inputs' budget is 0.75 ns and the others are unchanged; the
slice's ``func_r2`` constraints give them.

Clocks and resets
=================

=========== ================================== ================================ ===========================
Clock       Period                             Uncertainty (setup, hold)        Pin
=========== ================================== ================================ ===========================
``clk``     1.0 ns, 5 ns in mode ``shift``     30 ps, 10 ps                     south edge, centre
``pclk``    10 ns, 5 ns in mode ``shift``      0.3 ns, 0.3 ns (shift 30, 10 ps) west edge, south end
=========== ================================== ================================ ===========================

``pclk`` is asynchronous to ``clk`` and reaches only the APB front end. The top's clock tree
drives its own registers and the eight slices' clock pins from the centre of the strip. The
insertion delay and the internal arcs are in the timing models.

``rst_n`` and ``presetn`` are asynchronous, active low, and synchronized inside by two
flip-flops each. Hold each low for at least two cycles of its own clock, with the clock running.
A core reset clears the slices, counters, versions and registers and starts the initialization
pass. Requests sampled during the core reset get no result, and every request from the fifth
``clk`` edge after ``rst_n`` rises gets one. ``close_ready`` stays low until the initialization
pass has ended, and APB accesses end with PSLVERR meanwhile. You must reset your ingress
pipelines with ``rst_n``, because the engine owes no close across a core reset. An APB reset
resets the APB front end alone. The edge-by-edge timing of both resets is given in the
specification, section Clocks and resets.

Power
=====

The supply nets are ``VDD`` and ``VSS``. The top's supply pins are its M8 straps (horizontal)
and M9 straps (vertical), and its signals use M1 to M7. You should land your grid on the M9
straps, where the sign-off's drop analysis feeds the engine. Inside, the top's M7 straps take
the current down to each slice's supply pins, which are the slice's M6 straps. A slice's signals
use M1 to M6, so M7 and above are free over it for its parent.

The engine takes the 2% static drop a rail for itself, from its M9 pins to the cells and macro
pins, shared as 1.5% in the top and 0.5% in each slice. The drop of your grid up to the M9 pins
comes on top of it. The power at the workload and the drop of the latest run of each level are
given in the run records (top swap ECO 3 and slice route 4 at present) and in the table of runs.

Scan
====

The engine has 11 scan chains, with ports ``scan_in[10:0]``, ``scan_out[10:0]`` and
``scan_en`` on the north edge. In mode ``shift`` you hold ``scan_en`` at 1 and run both clocks
at 5 ns. In functional use ``scan_en`` must stay at 0, because the functional constraints hold
it there.

========= ======== ===================================================================
Chain     Clock    Contents
========= ======== ===================================================================
0 to 3    ``clk``  slice chain k through ``u_slice0``, ``u_slice2``, ``u_slice4``,
                   ``u_slice6`` (south row)
4 to 7    ``clk``  slice chain k - 4 through ``u_slice1``, ``u_slice3``, ``u_slice5``,
                   ``u_slice7`` (north row)
8, 9      ``clk``  the top's own flip-flops, west and east halves
10        ``pclk`` the top's own flip-flops on the APB clock
========= ======== ===================================================================

No chain mixes clocks, so none needs a lockup latch. The kit's scan flip-flops have only an
inverted output, so each cell inverts the shifted data and the polarity at ``scan_out`` follows
the chain's length. ``make check-scan-shift`` shifts every chain of the routed netlists and
prints each chain's length and its polarity at ``scan_out``, and the run record of top route 2
gives the totals of the present top. Clock gates take their test enable from ``scan_en``.

A slice has four chains in the ``clk`` domain, with ports ``scan_in[3:0]``, ``scan_out[3:0]``
and ``scan_en``.

Estimates
=========

The register file ``fakeregfile_128x64`` has a typical Liberty view only. Every SS and FF view
of both levels therefore uses its typical model, which the slice's constraints derate by 10%
either way. Timing through the 56 macros at SS and FF, and the slice's power and static drop,
are estimates for that reason. The kit has no layout of the register file either, so the GDS
of each level holds its instances as empty cells.

The top's views model each slice by its timing views. A flat analysis of the whole hierarchy
can give other figures, and the run record of top route 2 compares the two.

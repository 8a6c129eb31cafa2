# Transit-table engine

The transit-table engine is the stateful load-balancer lookup of the switch ASIC. It serves the
eight ingress pipelines with eight copies of one hardened partition, `transit_slice`, under the
top `transit_engine`, on ASAP7 at 1.0 GHz. Each slice takes one 128-bit lookup per cycle and
returns a 32-bit result (backend, version, tier) six cycles later at the top's pins, so that
connections open on a remapped bucket keep their old backend until every version under which
they could have been counted has drained. A slice holds its buckets, a four-way transit tier and
a two-way spill tier in seven 128x64 SRAM macros, and a 32-entry pending-insert queue. The top
counts live connections per version, retires drained versions and holds the APB registers.

![Routed top, top route 11 after its detailed route (variant base; the release variant routes 58 of its nets again and swaps flavors)](runs/images/engine_route_11_routed.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review findings with their fixes in `doc/design_review.rst`, and the
integration notes for the chip team in `doc/integration.rst`. The runs that decided something
are recorded in `runs/`.

## Status

The engine is not signed off, and release 1.0 is not declared.

The RTL at this commit carries the register file's reset changes of commit bda10db: the register
file arms for an APB request only while the core is ready, and a core reset clears its
acknowledge but keeps its response word, so that a write cut by a short core reset is never
performed in the initialization pass and the response holds while the front end captures it.
The flow's defaults are those of slice drive trial 2 and top trial 8 (commit 72c635a), with the
counters' box at 58% and M4 and M6 derated by 10% for the top's global route. The flow at this
commit builds slice route 5 and, at the top, top route 11:

- Slice route 5 (the slice's RTL is unchanged) was rebuilt from an empty build folder and its
  whole `signoff run` ends in SIGNOFF PASS in both revisions (runs/slice_route_5.rst).
- Top routes 9 and 10, the first tops of the present RTL, were taken to global route and stopped
  there on overflow (runs/engine_route_9.rst). Top route 9 overflowed along one gcell column of
  the counters' box, which is now sized at 58% (`ENGINE_COUNTER_UTILIZATION`); top route 10 then
  ended with 2 overflow, two nets that jog on M6 over `u_slice4`, where the strip's horizontal
  layers under that slice had 0 to 6 free tracks a gcell.
- Top route 11 (runs/engine_route_11.rst), top route 10's tree with M4 and M6 derated by 10% in
  place of the platform's 25%, routes globally with no overflow in 3 minutes (setup -0.25 ps and
  hold +10.15 ps on global-route parasitics). Its detailed route ran its 20 iterations in
  5 h 8 min and left 76 markers, 53 in the bucket shadow and 23 in the counters' box. Its
  extracted setup (-45.6 ps, on the version counters' read registers) is met after 8 flavor swaps
  (`base_eco`: setup +5.2 ps, hold +7.0 ps in every mode and corner of a partial `signoff run`,
  which fails electrical on 548 slew pins at SS). The routed ECO without repair on its 76 markers
  (`base_eco_drc`) routed 58 nets again; its router went from 1,774 markers after the first pass
  to 18 after its 20 iterations (3 h 13 min): 16 in the bucket shadow (x 33 to 37 um, y 23 to
  27 um) and 2 in the counters' box. The swap ECO after it (`base_eco_drc_eco`, the release
  variant, built with its final report and GDS) swaps nothing: setup +5.2 ps and hold +7.1 ps on
  the extracted database. Its whole `signoff run` (commit bbab4db) ends in SIGNOFF FAIL: 25
  checks pass, equivalence to the present RTL, slack (setup +5.2 ps, hold +7.0 ps), gate-level
  simulation and mutants among them; lvs fails on the router's 3 shorts, and routing (the
  router's 18 markers), drc (2 M4.S.1 and 1 V1.S.2 in 252 of 1,260 windows) and electrical (542
  slew pins at SS) are open. The own checks pass on it but flat timing, which misses setup in
  mode func at SS by 18.3 ps on two input-port paths (`scan_in[7]` into `u_slice1`, and
  `close_data[31]` by 0.5 ps). The routed ECO's whole repair, which would take the slew misses,
  was stopped at 14,317 markers after its first pass. Top trial p1, with both boxes
  widened (counters 50%, shadow 40%), routes globally with no overflow, setup +9.84 ps and hold
  +5.47 ps on global-route parasitics.
- Top reroute 3, the top before top route 11 with a whole `signoff run` (SIGNOFF OPEN on
  electrical, routing and drc), was built from the RTL before the reset changes (flow and ECO scripts of commit
  a6488f3). The machine that held its database has been replaced, so it is not rebuilt here and
  its figures stand in its own record. `signoff/pending` gives its misses.

Figures below are from the runs named: slice route 5 (commit 72c635a, its `signoff run` at
commit 665daef), top routes 9 and 10 (commits 665daef and 710d7cc), top route 11 and top trial p1 (commit 4a175d1;
the final report, swap ECO and partial `signoff run` of top route 11 at commit 3c57e99, its routed
ECOs at commit 49af67a, the `signoff run` of its release variant, its own checks and flat timing
at commit bbab4db), top revision 2 run 4 (its ECO at commit bbab4db, its GDS and `signoff run` at
commit ff51031), top reroute 3 (commit a6488f3 for its ECO scripts,
its `signoff run` and own checks at the commit that adds its record), top trials 7 and 8 and top
revision 2 run 3 (commit a6488f3), top reroute 2 (commit 006ba65), slice drive trials 1 and 2 and
top trials 4 to 6 (commit 006ba65 and the flow changes of the commit that records them), top
route 8 (commit b76c131), top slew trials 1 to 3 (commits 37da67b and 525973c), top revision 2
probe 2 (commit a2dea8b) and top revision 2 run 2 (on an earlier release database, commit
af8510e); each run record names its own commit.

RTL freeze was declared at commit f730f68, and the register file's reset changes (commit bda10db)
are the one change since, from a report of two faults in APB accesses across a core reset. The
die outlines are `transit_slice` 135.918 x 75.87 um and `transit_engine` 591.624 x 206.82 um.

Closed:

- Specification, interface and review table; reference model, RTL of both levels at full size,
  testbench with mutants and coverage over the bars, and the counter saturation run. The
  function sign-off of the top's present RTL (lock, design, bench, coverage, mutants) passes.
- The slice in both revisions (slice route 5): a whole `signoff run` ends in SIGNOFF PASS for
  revision 1 (setup +3.06 ps, hold +7.6 ps) and for revision 2 (its ECO swaps 363 cell flavors,
  1.55%, setup +2.87 ps in mode `func_r2`, the frozen table passing). Flat timing of the slice
  passes in every mode and corner of revision 1.
- At the top of the present RTL, in the whole `signoff run` of top route 11's release variant
  `base_eco_drc_eco` (commit bbab4db): equivalence to the present RTL, setup at SS (+5.2 ps) and
  hold (+7.0 ps) in every mode and corner, clocks (clock slew and port-register skew), crossings,
  static IR drop within the top's 1.5% share, gate-level simulation, mutants, bench and coverage,
  placement, grid, macros, parasitics, corners, the constraint checks, the levels' budgets and
  the die-area goals. The own checks pass on it: cell counts (36,769 at the top, 224,137 in all,
  SLVT 22.6% at the top), scan shift through all 11 chains, the floorplan checks, the reset,
  latency and saturation runs.
- Each own check is seen to fail on a planted fault. Flat timing fails on negative setup or hold
  slack in any mode and corner, and on its planted fault (a 300 ps clock on the placed slice).

Open, each in `signoff/pending` with its figure, cause and attempts:

- The top of the present RTL (top route 11, `base_eco_drc_eco`) is not signed off: SIGNOFF FAIL
  on lvs (the router's 3 shorts, two in the bucket shadow and one against VDD in the counters'
  box), with routing (the router's 18 markers, 16 of them in the bucket shadow at x 33 to 37 um,
  y 23 to 27 um), drc (two M4.S.1 at the router's M4 marker and one V1.S.2 on a row gate's CLK
  pin, a rule that the technology LEF does not give the router) and electrical (542 slew pins at
  SS: 327 scan-enable pins of the bucket shadow's row flops, 213 north-slice inputs over the
  views' 80 ps, 2 register-file wire buffers) open. Flat timing misses setup in mode func at SS
  by 18.3 ps on `scan_in[7]` into `u_slice1` and by 0.5 ps on `close_data[31]`, so the
  flat-timing check fails. The second routed ECO and swap ECO of top reroute 3's chain are no
  longer in `make signoff`; they run at commit a6488f3.
- Revision 2 of the top (top revision 2 run 4, runs/engine_r2_4.rst: the ECO on the release
  variant's database, within the change limits, 3.34% of the top's cells) is not signed off:
  SIGNOFF FAIL on lvs (the router's 3 shorts, in the bucket shadow and the version counters), with
  slack (setup in mode `func_r2` at SS -87.1 ps on the result ports and -18.1 ps on a version
  counter path; flat -81.1 ps), routing (11 markers, none on the ECO's nets), drc (the
  first revision's three markers), electrical (556 slew pins at SS) and macros (the threshold-implant obstructions of the slice
  abstract) open. Equivalence, the frozen-table check, hold, gate-level simulation and mutants
  pass.
- The routed ECO's whole repair (`ENGINE_ROUTE_ECO_REPAIR=1`) took setup from -35.6 to -700.2 ps
  the one time it ran to its end (top routed ECO 1); its two causes are corrected in the script.
  On top route 11 its edit session, after two more stops mended in the script (EST-0104 after
  the gate sizes, GRT-0703 on a buffer removal), repaired 245 slew nets with 253 buffers at
  -1.8 ps setup on estimates, but its detailed route stood at 14,317 markers after the first pass
  and was stopped unfinished, so the slew misses stay.
- `make signoff` has not run as one command: it takes about fourteen hours on this machine,
  longer than a working session. The hand-off views of the first revision were written from the
  present databases (`make handoff-transit_slice_r1 handoff-transit_engine_r1`, 10 minutes, at
  commit bbab4db); `make handoff` as a whole, which needs both revisions' databases, has not run.

Known weaknesses of the bench:

- The reset cases with `rst_n` falling 0 to 5 `clk` cycles after a write's setup phase pass on
  the RTL before the reset changes as well: the request reaches the register file before the
  reset takes hold, and the access is aborted. Only the writes sampled 11 to 22 ns after `rst_n`
  falls fail there.
- A response word that changes behind the acknowledge is caught only by the front end's RTL
  assertion; at the pins both outcomes (the answer or PSLVERR) are allowed, and the gate-level
  runs of the top carry no assertion.
- The first access after an APB reset may end with PSLVERR in the bench (`check_first_access`),
  though the specification says that it is served.

Next: the router's last markers in both revisions (and with them the 3 shorts of each and the
drc sample's M4.S.1 markers) need a routed ECO without repair on each database's own routing
report (about three and a half hours each at this die size), or a region opened wide enough round
them in the bucket shadow for the router to move neighbours (the held-wire probe in
runs/engine_route_11.rst); revision 2's result ports need a flavor swap ECO after its detailed
route, or a larger margin in its repair. The slew misses need either the routed ECO's whole
repair on a layout whose detailed route it disturbs less, or top trial p1's wider boxes (74 slew
misses at global route against top route 11's 151) made the default and routed again (about
seven hours from synthesis), which would also ease the bucket shadow's crowding behind the
markers. A rebuild from an empty build folder takes longer than one working session (slice 80
minutes, the top to its release variant about ten hours, revision 2 about four and a half more),
so the next top run needs a build folder that is kept.

## Targets and results

| Target | Specification | Revision 1 | Revision 2 | Run |
|---|---|---|---|---|
| Core clock, slice | 1.0 GHz at SS, 5% OCV, 30/10 ps uncertainty | setup +3.06 ps, hold +7.6 ps (FF) | setup +2.87 ps, hold +7.6 ps (FF), `func_r2` | slice route 5 in both revisions, `signoff run` |
| Core clock, top | 1.0 GHz at SS | setup +5.2 ps at SS, hold +7.0 ps, extracted; flat -18.3 ps in mode func at SS (two input-port paths: `scan_in[7]` into `u_slice1`, `close_data[31]` -0.5 ps), met elsewhere | setup -18.1 ps at SS inside the top and -87.1 ps on the result ports, `func_r2`; flat -81.1 ps | top route 11 (`base_eco_drc_eco`) and top revision 2 run 4, `signoff run` and `make flat-timing` |
| Port budgets, top | requests 400 ps, results 450 ps (revision 2: 500, 550 ps) | met with the slice views; flat -18.3 ps into the slices at SS, +48.2 ps out | result ports -87.1 ps at SS (20 of 310 endpoints); -31.4 ps on global-route parasitics in the ECO | top route 11; top revision 2 run 4 |
| Port budgets, slice | requests 700 ps, results 600 ps (revision 2: requests 750 ps) | met | met | slice route 5 |
| APB clock | 100 MHz, asynchronous | crossings pass | -- | top route 4 |
| Result latency | at most 8 cycles | 6 cycles on every pipeline | unchanged (no register added) | `make check-latency` |
| Lookups per cycle | 1.0 | 1.000 | 1.000 | bench `+test=workload` |
| Slice outline | about 1.8:1, 52% starting utilization, M1 to M6 | 135.918 x 75.87 um, 1.79:1 | frozen | slice route 4 |
| Top outline | about 3:1, own logic at 56%, channels at most 12 um, M1 to M7 | 591.624 x 206.82 um, 2.86:1, channels 11.826 and 11.88 um | frozen | top route 4 |
| Static IR drop | 0.5% in the slice, 1.5% in the top | slice 0.31% (VDD); top 0.61% (VSS; VDD 0.41%) | slice passes | slice route 5; top route 11, `signoff run` |
| Clock slew | 60 ps | slice met; top 53.2 ps at TT | -- | slice route 5; top route 11, `signoff run` |
| SLVT share | at most 35% a level | slice 6.7%, top 22.6%, 9.3% in all | slice 1.55% of cells swapped | `make check-cells` on slice route 5 and top route 11; slice route 5's ECO |
| Cells | 24,000 a slice, 35,000 top, 209,000 in all | 23,421 a slice, 36,769 top, 224,137 in all | slice 363 resized (1.55%, limit 3%); top 1,229 of 36,777 (3.34%, limit 12%) | `make check-cells` on slice route 5 and top route 11, slice route 5's ECO, `make check-eco-r2` on top revision 2 run 4 |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% lines and branches | top 29/30, 20/20, lines 98.0%, branches 97.4%; slice 30/30, 20/20 | same RTL | `make function` (top at commit 07f9e97, slice at commit 665daef) |

## Verification

The top-level testbench (`tb/transit_engine_tb.sv`) takes its expected results from the
reference model (`model/transit_model_pkg.sv`). Sign-off runs its twelve runs (about 26 s of
simulation in all on a shared machine), and the slice is tested where it stands through `u_slice0` to `u_slice7`.
Mutants: 29 of 30 and 20 of 20 caught at the top, 30 of 30 and 20 of 20 at the slice.

Directed cases in three runs catch mutants that used to survive, or faults that were found in the RTL:

| Run | Case | What it catches |
|---|---|---|
| `+test=bucket_collision` | two remaps held behind lookups, the second moved to the other write entry, then an APB read that changes the broadcast bucket data | a held bucket write that takes the bus data after it was accepted |
| `+test=scrub_insert` | scrub writes to all six ways of set 0 while lookups read set 0 in both tiers | a scrub tier write that does not wait for a lookup of its set |
| `+test=scrub_insert` | an insert for set 1 in the idle read right after a scrub read of set 1 that needs no write | a scrubber that holds a set for a bucket write with an empty mask |
| `+test=reset_core` | PUBLISH, CONTROL, INJECT and BUCKET writes sampled 11 to 22 ns after `rst_n` falls (held 3 cycles), at stepped `pclk` phases, then the reset state, a lookup of bucket 9 and the `close_ready` edge | a register file that arms for a request during the initialization pass |
| `+test=reset_core` | ID reads cut by a core reset 0.7 to 21.6 ns after their setup phase, with the front end's assertion that the response word holds while the synchronized acknowledge is high | a core reset that changes the response word behind the acknowledge |
| `+test=reset_core` | closes of a version that is not live offered before `rst_n` falls and taken on the edges after it until `close_ready` falls, then ERRORS and the version's counter read after the reset | a core reset that leaves the counters' not-live flag set, which sets ERRORS bit 0 after the reset |

The case of closes across `rst_n` falling was added after the last whole `signoff run` of the top
(commit bbab4db), so it has run in the RTL bench, its mutants and coverage, but not yet at gate
level on the top's netlists.

The held-remap case depends on the delay from an APB write to the slices (about 31 cycles), and
the scrub cases on the scrubber waiting at set 0 after reset. A latency change of a few cycles
would leave them passing without covering their case, which is a weakness of the bench.

Counter saturation has its own run, `make check-saturation` (`+test=saturation`), outside
sign-off. Full scale takes 2^24 count events, so the bench preloads the counter of version 0 to
2^24 - 16 just after the core reset (`tests/counter_preload.sv`, bound into the counters), and
real count events then reach full scale, with eight more in one cycle passing it. The run checks
ERRORS bit 2, that closes leave the counter at 2^24 - 1, that O stays at version 0 through 62
publishes while a bucket stamped 1 stays in transition, that the next publish is refused, and
that a core reset clears the counter. The preload reaches inside the design, which a sign-off
bench may not do. Events after software clears ERRORS bit 2 on a counter that stays saturated are
not tested, because the specification does not say whether they set the bit again.

Each directed case fails on its planted fault in `tests/cases/` (`make check-saturation-fails`).
The one surviving mutant at the top cannot be caught within the specification: it changes the
core-ready flop only in the cycle after a synchronized reset that was low for exactly one cycle,
and `rst_n` must be held low for at least two cycles of `clk`.

The project's own checks: a four-state Icarus run after reset (`make check-reset-unknown`), the
result latency (`make check-latency`, 6 cycles against the bound of 8), cell counts and SLVT share
(`make check-cells`), the floorplan checks of both levels, a scan shift through every chain
(`make check-scan-shift`) and flat timing across the hierarchy (`make flat-timing`). Each is
seen to fail on a planted fault (`make check-own-fails`, `make slice-check-floorplan-fault`,
`make engine-check-floorplan-fails`, `make check-scan-shift-fails`). Flat timing fails on negative
setup or hold slack in any mode and corner; its planted fault times a netlist and
placement-estimated parasitics written from the slice database with ideal clocks under a 300 ps
core clock.

## Tools

The project needs these tools on the machine: OpenROAD and OpenROAD-flow-scripts (in
`$FLOW_HOME`, default `/opt/orfs/flow`) with the ASAP7 platform, Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog, KLayout, and the sign-off command `signoff`. Only
SIGNOFF PASS from `signoff` counts as signed off.

## Test command

    make ci

It runs the function sign-off (lock, design, bench, mutants and coverage) of both levels, the
slice flow through placement with its floorplan check and `signoff run --early`, the top's
`signoff run --early` on its synthesized netlist, and the own checks with their planted faults.
It takes about 22 minutes on 15 cores. `.ci/run` installs what the checks use and calls it.

Other targets: `make signoff` (both levels to GDS, every sign-off check, revision 2 and the
hand-off views), `make signoff-r2` (revision 2 ECOs of both levels and their sign-off),
`make slice-place`, `make slice-route`, `make slice-eco`, `make slice-views`, `make engine-place`,
`make engine-finish` (`ENGINE_PORT_PLACEMENT=under_pins` for the ports of top route 4),
`make engine-eco-route` (routed ECO of the top; `make signoff` runs it without repair), `make engine-grt-trial` (global route
with the repair steps of `ENGINE_GRT_TRIAL_REPAIR` on a copy of the tree), `make engine-grt-channel-trial` (global route with the channels'
vertical capacity taken down, on a copy of the tree), `make slice-eco-r2`, `make engine-eco-r2`, `make check-eco-r2`,
`make flat-timing FLAT_REVISION=r2`, `make handoff` and `make handoff-LEVEL_rN`. Flow switches, at their defaults the values of slice route 5 and top route 11:
`SLICE_OUTPUT_DRIVER` and `SLEW_MARGIN` (slice), `ENGINE_CTS_SLEW_REPAIR`,
`ENGINE_ROW_GATE_CENTRE`, `ENGINE_GRT_ITERATIONS`, `ENGINE_COUNTER_UTILIZATION` and
`ENGINE_GRT_M4_M6_ADJUSTMENT` (top); slice
views can be written to a folder of their own with `SLICE_VIEWS`, which the top's flow reads too.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL: `common/` (package and wrappers), `slice/`, `top/`; `sim/` holds the SRAM's behavioural model |
| `model/` | reference model that the bench takes its expected results from |
| `tb/` | top-level testbench and its pending list |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and Tcl hooks of each level |
| `eco/` | revision 2 ECO scripts of both levels and their make targets |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design descriptions of both levels for `signoff` |
| `doc/` | specification, interface and design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | benches of the own checks; `cases/` holds the inputs they are seen to fail on |

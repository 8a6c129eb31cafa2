# Transit-table engine

The transit-table engine is the stateful load-balancer lookup of the switch ASIC. It serves the
eight ingress pipelines with eight copies of one hardened partition, `transit_slice`, under the
top `transit_engine`, on ASAP7 at 1.0 GHz. Each slice takes one 128-bit lookup per cycle and
returns a 32-bit result (backend, version, tier) six cycles later at the top's pins, so that
connections open on a remapped bucket keep their old backend until every version under which
they could have been counted has drained. A slice holds its buckets, a four-way transit tier and
a two-way spill tier in seven 128x64 SRAM macros, and a 32-entry pending-insert queue. The top
counts live connections per version, retires drained versions and holds the APB registers.

![Routed top, top route 6 (the layout of the release variant, top swap ECO 3, but for the 25 nets that top reroute 1 routed again; the ECOs' flavor swaps change no shape)](runs/images/engine_route_6.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review findings with their fixes in `doc/design_review.rst`, and the
integration notes for the chip team in `doc/integration.rst`. The runs that decided something
are recorded in `runs/`.

## Status

The engine is not signed off, and release 1.0 is not declared. The flow at this commit builds
top route 8 (flow of commit b76c131: the global route's channel capacities, with hold repaired on
global-route parasitics). Top route 8 is routed to GDS with its swap ECO and that database has
run `signoff run` (FAIL: the router's 23 markers, 5 of them shorts, and 5 row clocks at 69.8 ps
at TT), but the routed ECO stage that routes such markers again, and with it the release variant
`base_eco_drc_eco`, has not run on it. So the release databases and the top's sign-off figures in
the table below still come from the flow of commit af8510e. Figures below are from the runs named:
top route 8 (commit b76c131, its `signoff run` at commit 37da67b), top slew trials 1 to 3
(commits 37da67b and 525973c), top revision 2 probe 2 (commit a2dea8b), top route 7 and top revision 2 probe 1
(commits e914225 and 656dab7), top swap ECO 3 (the release variant of the top, `base_eco_drc_eco`:
top route 6 with 43 flavor swaps in top swap ECO 2, the nets of the router's last markers routed
again in top reroute 1, and 7 more flavor swaps, 4 of them on hold buffers; its `signoff run` and
own checks at commit af8510e), top revision 2 run 2 (ECO scripts of commit af8510e on that
release database, its `signoff run` at commit e3d5a7e), top global-route probe 1 (commit
af8510e), top reroute 1 (scripts of commit dcdc5b5, signed off at commit 0943df8), top swap ECO 2
and top routed ECO 1 (commit b4f9936), top route 6 (flow of commit 3910e1f), top route 5 (commit
63350ef), top route 4 (flow of commit 384af99), slice revision 2 and slice route 4, both rebuilt
from an empty build folder in the session of top route 6 and passed again; each run record names
its own commit.

RTL freeze is declared at commit f730f68. The die outlines are `transit_slice` 135.918 x 75.87 um
and `transit_engine` 591.624 x 206.82 um. Later RTL changes need a reason from a report, a
review or a failing test.

Closed:

- Specification, interface and review table; reference model, RTL of both levels at full size,
  testbench with mutants and coverage over the bars, and the counter saturation run.
- The slice in both revisions: a whole `signoff run` ends in SIGNOFF PASS for revision 1 (slice
  route 4, rebuilt and passed again) and for revision 2 (slice revision 2, an ECO of 349 flavor
  swaps for the later request budget, with the frozen table passing).
- At the top (top swap ECO 3): routing with 0 router markers, lvs (traced, no shorts or opens),
  hold in every mode and corner (+3.06 ps), clock slew and port-register skew, static IR drop
  within the top's 1.5% share, equivalence, gate-level simulation, mutants, placement, grid,
  macros, the levels' budgets and the die-area goals. The V8.AUX.1 markers of top route 5 are
  gone from the drc check.
- The bucket shadow's lookup result, the worst path of top reroute 1 (-33.9 ps): its three
  hold buffers had 56 to 155 ps of hold to spare on the routed top, and the swap ECO now steps
  such cells to a faster flavor (top swap ECO 3); its three endpoints pass by 17.6 to 21.0 ps.
- The own checks on the release databases: cell counts (37,423 at the top, 224,071 in all, SLVT
  24.5% at the top), scan shift through all 11 chains, the floorplan check, and flat timing in
  every mode and corner but func at SS. Each own check is seen to fail on a planted fault.
- Two further drc draws (seeds 2 and 3) on the slice's release database: 0 violations in 36
  windows each (further drc draws).
- Hand-off views of both levels and both revisions, built by `make handoff` from the present
  databases (the top's with their open items).

Open, each in `signoff/pending` with its figure and cause:

- Top setup at SS: -32.2 ps on the request net to `u_slice1/req_data[97]`, 3 endpoints and 51.1
  ps in all (top swap ECO 3; -33.9 ps in top reroute 1, -73.9 ps in top route 6).
- Top slew over 0.32 ns on 1,160 pins (worst 1.41 ns) and one load over its limit (top swap ECO
  3). The long nets came from the global route: 371 of the 516 request nets to the north slices
  ran round the south slices through the channels instead of over them on M7 (top global-route
  probe 1). The flow now gives M7 its whole capacity and keeps 20% of the channels' vertical
  layers for every global route of the top. A slew repair on global-route parasitics with an
  incremental route of its nets filled the strip's centre band, and that detailed route did not
  converge (top route 7), so the flow repairs hold alone there. Top route 8, built so, routed to
  23 markers in 3 h 28 min; its swap ECO database has 600 slew pins at SS (worst 0.87 ns), setup
  -93.8 ps on 2 endpoints (the version counters' read-select tree in the centre band, an INVx1
  driving 28 fF), hold +4.9 ps, IR drop passing, and flat timing across the slice boundary at
  -11.0 ps in and +39.7 ps out (release: -140.7 and -19.0 ps). Its remaining slew misses are the
  slices' own outputs into the top (`u_slice4` and `u_slice5`, 113 to 130 um of top wire) and the
  request buses' long-wire buffers; a repair after the clock tree does not reach them (top slew
  trials 1 and 2: with the slice views' 80 ps input limit it overflows M6, held to the nets over
  320 ps it changes 24 nets and leaves the global route's misses). Held to the nets over 256 ps
  (top slew trial 3, behind `ENGINE_CTS_SLEW_REPAIR`, off) it takes in the read-select tree with
  setup +3.60 ps at global route and the centre band no fuller; not yet routed in detail. It fails `clocks` on 5 row
  clocks of the bucket shadow at 69.8 ps at TT. Its 23 markers need the routed ECO stage (about
  two and a half hours), which has not run.
- Flat timing of the hierarchy at SS in mode func: -140.7 ps into the north slices and -19.0 ps
  out of `u_slice7` (release). The gap to the top's own run is the slow edges at slice pins whose
  views hold for 80 ps (specification, Port budgets), from the same detours; on top route 8's
  swap ECO database it is -93.8 ps, the top's own read-select path, with -11.0 ps into and +39.7
  ps out of the slices.
- The routed ECO with repair (`make engine-eco-route`) ran to its end for the first time and took
  setup from -35.6 to -700.2 ps (top routed ECO 1): it repaired without the flow's don't-use list,
  so 742 of its 900 repeaters were HB1xp67 delay cells, and with no parasitics on its new nets.
  Both are corrected in its script and not run again, and `make signoff` runs the stage only
  without repair (top reroute 1, which cleared the router's 19 markers and both shorts).
- Top drc: one V1.S.2 marker in the bucket shadow in the drc check's 252 windows (top swap ECO
  3, as in top reroute 1): the router's via to the CLK pin of a row gate (ICGx5p33DC) stands 18.4
  nm corner to corner from a V1 cut of the pin's own port, against the deck's 23 nm, a rule that
  the technology LEF does not give the router. Not fixed; top route 8 has it at the same place in
  a new route, so it follows the gate's place. Two further draws of the release database (seeds 2 and 3) found that
  marker and nothing else; the three draws cover 499 of the die's 1,260 windows (further drc
  draws).
- Revision 2 of the top (top revision 2 run 2, on the release database): the ECO changes 1,190 of
  37,431 top cells (3.18%, limit 12%), the change check passes, and the route ends with one M6
  short at `u_slice2`'s east edge. Its `signoff run` misses setup in mode `func_r2` by 1,564.9 ps
  on the result ports and 106.1 ps on the north-row requests, with 1,390 slew pins: the ECO's
  incremental global route sends 66 of its 550 new nets round through the channels (up to 780 um
  for 81 um), and its repair judged them on placement estimates (+10.2 ps). The `macros` check
  fails too, because the top database keeps the first revision's slice abstract, whose
  threshold-implant obstructions differ from the revision 2 slice's. The ECO script now routes
  with the flow's capacities, judges the changed nets on their global routes and gives the slices
  the revision 2 abstract: its edit session on the same release database (top revision 2 probe 1)
  puts the result ports at -15.9 ps on global-route parasitics with 16 detours left, 3.19% of the
  top's cells changed; repaired at a 40 ps margin for that loss they read -10.9 ps (top revision 2
  probe 2), the worst path a frozen result register about 300 um from its new pin. It has not
  been routed in detail nor signed off, and it has to run again on the top's next release
  database.
- `make signoff` has not run as one command: it takes about twelve hours on this machine,
  longer than a working session; its steps were run one by one. `make handoff` has built both
  revisions of both levels from the present databases.

## Targets and results

| Target | Specification | Revision 1 | Revision 2 | Run |
|---|---|---|---|---|
| Core clock, slice | 1.0 GHz at SS, 5% OCV, 30/10 ps uncertainty | setup +4.18 ps, hold +7.9 ps (FF) | setup +2.88 ps, hold +7.9 ps (FF), `func_r2` | slice route 4 (rebuilt), slice revision 2, `signoff run` |
| Core clock, top | 1.0 GHz at SS | setup -32.2 ps at SS (3 endpoints, 51.1 ps in all), hold +3.06 ps, extracted; flat -140.7 ps in mode func at SS, met elsewhere | setup -106.1 ps at SS on the requests, `func_r2` | top swap ECO 3, top revision 2 run 2, `signoff run` and `make flat-timing` |
| Port budgets, top | requests 400 ps, results 450 ps (revision 2: 500, 550 ps) | results met; requests to `u_slice1` -32.2 ps with the slice views (top swap ECO 3), -140.7 ps flat at SS | result ports -1,564.9 ps at SS routed (+10.2 ps on the ECO's own estimate) | top swap ECO 3; top revision 2 run 2 |
| Port budgets, slice | requests 700 ps, results 600 ps (revision 2: requests 750 ps) | met | met | slice route 4, slice revision 2 |
| APB clock | 100 MHz, asynchronous | crossings pass | -- | top route 4 |
| Result latency | at most 8 cycles | 6 cycles on every pipeline | unchanged (no register added) | `make check-latency` |
| Lookups per cycle | 1.0 | 1.000 | 1.000 | bench `+test=workload` |
| Slice outline | about 1.8:1, 52% starting utilization, M1 to M6 | 135.918 x 75.87 um, 1.79:1 | frozen | slice route 4 |
| Top outline | about 3:1, own logic at 56%, channels at most 12 um, M1 to M7 | 591.624 x 206.82 um, 2.86:1, channels 11.826 and 11.88 um | frozen | top route 4 |
| Static IR drop | 0.5% in the slice, 1.5% in the top | slice 0.28%; top 0.61% (VSS; VDD 0.46%) | slice passes | slice route 4; top swap ECO 3, `signoff run` |
| Clock slew | 60 ps | slice met; top met | -- | slice route 4; top swap ECO 3, `signoff run` (top route 5: 58.4 ps at TT) |
| SLVT share | at most 35% a level | slice 6.6%, top 24.5%, 9.6% in all | slice 1.5% of cells swapped | `make check-cells`, top swap ECO 3 |
| Cells | 24,000 a slice, 35,000 top, 209,000 in all | 23,331 a slice, 37,423 top, 224,071 in all | slice 349 resized of 23,338 (1.50%, limit 3%); top 1,190 of 37,431 (3.18%, limit 12%) | `make check-cells` on top swap ECO 3, `make check-eco-r2` on top revision 2 run 2 |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% lines and branches | top 29/30, 20/20; slice 30/30, 20/20 | same RTL | `make function` |

## Verification

The top-level testbench (`tb/transit_engine_tb.sv`) takes its expected results from the
reference model (`model/transit_model_pkg.sv`). Sign-off runs its twelve runs (15.4 s of
simulation in all), and the slice is tested where it stands through `u_slice0` to `u_slice7`.
Mutants: 29 of 30 and 20 of 20 caught at the top, 30 of 30 and 20 of 20 at the slice.

Directed cases in two runs catch mutants that used to survive:

| Run | Case | What it catches |
|---|---|---|
| `+test=bucket_collision` | two remaps held behind lookups, the second moved to the other write entry, then an APB read that changes the broadcast bucket data | a held bucket write that takes the bus data after it was accepted |
| `+test=scrub_insert` | scrub writes to all six ways of set 0 while lookups read set 0 in both tiers | a scrub tier write that does not wait for a lookup of its set |
| `+test=scrub_insert` | an insert for set 1 in the idle read right after a scrub read of set 1 that needs no write | a scrubber that holds a set for a bucket write with an empty mask |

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
`make engine-check-floorplan-fails`, `make check-scan-shift-fails`).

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
`make flat-timing FLAT_REVISION=r2`, `make handoff` and `make handoff-LEVEL_rN`.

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

# Transit-table engine

The transit-table engine is the stateful load-balancer lookup of the switch ASIC. It serves the
eight ingress pipelines with eight copies of one hardened partition, `transit_slice`, under the
top `transit_engine`, on ASAP7 at 1.0 GHz. Each slice takes one 128-bit lookup per cycle and
returns a 32-bit result (backend, version, tier) six cycles later at the top's pins, so that
connections open on a remapped bucket keep their old backend until every version under which
they could have been counted has drained. A slice holds its buckets, a four-way transit tier and
a two-way spill tier in seven 128x64 SRAM macros, and a 32-entry pending-insert queue. The top
counts live connections per version, retires drained versions and holds the APB registers.

![Routed slice](runs/images/slice_route_2.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the review findings with their fixes in `doc/design_review.rst`.
The runs that decided something are recorded in `runs/`.

## Status

The engine is not signed off. Figures below are from commit 4a58762 and the runs named.

Closed: specification, interface and review table; reference model, RTL of both levels at full
size, testbench (twelve runs, all passing) with mutants and coverage over the bars; the slice
routed to GDS and ECO'd, where a whole `signoff run` passes 27 checks and fails only `rtl`
(slice route 2);
the top placed with no global-route overflow and its clock tree built (top placement 2); the
own checks (reset X, latency, cells and SLVT, floorplans, scan shift, flat timing of the slice).

Open, each in `signoff/pending` with its figure:

- The slice's `rtl` check reports 2,773 of 3,816 register next states as different from the
  RTL, while equivalence with the synthesized netlist and gate-level simulation pass. The cause
  is not settled.
- The top is not routed: detailed routing stopped at pin access (DRT-0073) on the slices'
  pins, so none of the top's layout, timing or deck checks run, and no flat timing of the
  hierarchy exists. The slice abstract's bloated obstructions covered those pins; the views
  are now written without bloat, and the top has not been rerun with them.
- The top's placed setup at SS is -226.8 ps before repair. The O-advance loop (`oldest`
  through the 64-to-1 `empty` mux and back), the counters' adders and the 290 um APB request
  strobe limit it, and these call for RTL changes at the top, so RTL freeze is not declared yet.
  The die outlines are `transit_slice` 135.972 x 75.87 um and `transit_engine` 591.84 x 206.82 um.
- The top's own logic is 32,045 placed cells against 17,000 planned.
- The revision 2 trial (DR-9, DR-10) shows the north-row request and the result paths over
  budget at placement; the revision 2 ECO is not started.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 1.0 GHz at SS, 5% OCV, 30/10 ps uncertainty | setup +3.93 ps, hold +8.9 ps (FF), all modes and corners | slice route 2, `signoff run` |
| Core clock, top | 1.0 GHz at SS | -226.8 ps placed, before repair; not routed | top placement 2 |
| APB clock | 100 MHz, asynchronous | crossings bounded (1.0 ns strobes, 1.5 ns held words); -32 ps on the request strobe after the tree | top placement 2 |
| Result latency | at most 8 cycles | 6 cycles on every pipeline | `make check-latency` |
| Lookups per cycle | 1.0 | 1.000 | bench `+test=workload` |
| Slice outline | about 1.8:1, 52% starting utilization, M1 to M6 | 135.97 x 75.87 um, 1.815:1, 52.4%, signals M2 to M6 | slice placement 1 |
| Top outline | about 3:1, own logic at 56%, channels at most 12 um, M1 to M7 | 591.84 x 206.82 um, 2.86:1, band 53.3%, channels 11.99 and 11.88 um | top placement 2 |
| Static IR drop | 2% a rail, 1.0% in the slice | slice 0.29% VDD, 0.31% VSS (estimate: typical-only SRAM view); top not run | slice route 2 |
| SLVT share | at most 35% a level | slice 8.3% placed; top 26.6% | `make check-cells`, top placement 1 |
| Cells | 24,000 a slice, 17,000 top, 209,000 in all | 20,665 placed a slice (23,268 routed), 32,045 top, 218,189 in all with routed slices | slice placement 1, slice route 2, top placement 2 |
| Queue depth | 16 planned, 8 to 32 | 32, the depth nearest 24,000 cells a slice | slice placement 1 |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% lines and branches | top 29/30, 19/20, 98.0%, 97.3%; slice 29/30, 20/20, 98.5%, 97.7% | `make function` |

## Verification

The top-level testbench (`tb/transit_engine_tb.sv`) takes its expected results from the
reference model (`model/transit_model_pkg.sv`). It has twelve runs, 31 s in all, and the slice
is tested where it stands through `u_slice0` to `u_slice7`. Mutants: 29 of 30 and 19 of 20 caught
at the top, 29 of 30 and 20 of 20 at the slice. Coverage: 98.0% of lines and 97.3% of branches
at the top, 98.5% and 97.7% at the slice. Surviving mutants are weaknesses of the bench: a core
reset of one cycle (below the specified two), the clock gate of the second held bucket write in
one slice (the write data is stable long before it is taken), an ageing write with an empty
mask, which changes no bit, and, in the last CI run of the top, the inverted compare that makes a
scrubber's tier write wait for a lookup of its set in one slice (no run made that lookup meet
that write in that slice). Counter saturation at 2^24 - 1 is not reached by any run.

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
It takes about 15 minutes on 15 cores. `.ci/run` installs what the checks use and calls it.

Other targets: `make slice-place`, `make slice-route`, `make slice-eco`, `make slice-views`,
`make engine-place`, `make engine-r2-trial`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL: `common/` (package and wrappers), `slice/`, `top/`; `sim/` holds the SRAM's behavioural model |
| `model/` | reference model that the bench takes its expected results from |
| `tb/` | top-level testbench and its pending list |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and Tcl hooks of each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design descriptions of both levels for `signoff` |
| `doc/` | specification, interface and design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | benches of the own checks; `cases/` holds the inputs they are seen to fail on |

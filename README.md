# Transit-table engine

The transit-table engine is the stateful load-balancer lookup of the switch ASIC. It serves the
eight ingress pipelines with eight copies of one hardened partition, `transit_slice`, under the
top `transit_engine`, on ASAP7 at 1.0 GHz. Each slice takes one 128-bit lookup per cycle and
returns a 32-bit result (backend, version, tier) six cycles later at the top's pins, so that
connections open on a remapped bucket keep their old backend until every version under which
they could have been counted has drained. A slice holds its buckets, a four-way transit tier and
a two-way spill tier in seven 128x64 SRAM macros, and a 32-entry pending-insert queue. The top
counts live connections per version, retires drained versions and holds the APB registers.

![Placed slice](runs/images/slice_place_1.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the review findings with their fixes in `doc/design_review.rst`.

## Status

STATUS_TABLE

## Targets and results

RESULTS_TABLE

## Tools

The project needs these tools on the machine: OpenROAD and OpenROAD-flow-scripts (in
`$FLOW_HOME`, default `/opt/orfs/flow`) with the ASAP7 platform, Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog, KLayout, and the sign-off command `signoff`. Only
SIGNOFF PASS from `signoff` counts as signed off.

## Test command

    make ci

It runs the function sign-off (lock, design, bench and mutants) at both levels, the slice flow
through placement with its floorplan check and `signoff run --early`, and `signoff run --early`
on the top's synthesized netlist. `.ci/run` installs what the checks use and calls it.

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
| `tests/cases/` | inputs that the own checks are seen to fail on |

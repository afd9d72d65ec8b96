# Kinglet-DPD

Kinglet-DPD is the digital predistortion block of a Doherty base-station
transmitter, in ASAP7 at a 1.0 GHz core clock. It takes two antenna streams,
predistorts each for its carrier and its peaking amplifier with a
two-dimensional lookup table with three memory taps, and drives four on-die
DACs over forwarded-clock DDR links. A capture buffer and a correlation engine
give firmware what it needs to solve the table update. The block is four
hardened branch partitions (`dpd_branch`) inside a top (`dpd_top`).

![Placed top level](doc/images/dpd_top_placed.png)

The design is **not signed off**. It is at the trial-netlist stage: RTL,
bench, model, constraints and both levels through global placement. No level
has been routed, so no timing, power or layout figure below is final.

## Targets

TARGETS_TABLE

## Layout

| folder | contents |
|---|---|
| `doc/` | specification, interface description, integration notes, design review |
| `rtl/` | SystemVerilog of both levels (`common`, `branch`, `top`) and the SRAM models |
| `tb/` | top-level testbench and its runs |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/` | model tests and the generated vectors (`tests/cases/`) |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | floorplan, power grid, placement and view scripts, by stage |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run table and records of the runs that decided something |

## Building and testing

The test command, which CI runs, is:

    make check

It runs the model tests, the function checks of both levels (lock, design
description, bench), the partition's flow through global placement with its
checks and equivalence proof, and the constraint checks before routing of
both levels, and ends with a count of passed and failed steps. Stages are
redone when the content of their inputs changes.

Other targets: `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`,
`picture-LEVEL`, `views-dpd_branch`, `vectors`, `model-test`.

Required tools: the `signoff` command (the project's sign-off, configured in
`signoff/`), and the tools named in `tools/README.rst`, with OpenROAD,
Verilator, Python 3 with NumPy and pytest, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

## Open items

OPEN_ITEMS

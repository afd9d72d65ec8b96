# Kinglet-DPD

Kinglet-DPD is the digital predistortion block of a Doherty base-station
transmitter, in ASAP7 at a 1.0 GHz core clock. It takes two antenna streams,
predistorts each for its carrier and its peaking amplifier with a
two-dimensional lookup table with three memory taps, and drives four on-die
DACs over forwarded-clock DDR links. A capture buffer and a correlation engine
give firmware what it needs to solve the table update. The block is four
hardened branch partitions (`dpd_branch`) inside a top (`dpd_top`).

![Routed top level: four branch partitions along the east edge, capture and correlation memories in the south-west](doc/images/dpd_top_routed.png)

The design is **not signed off**. Both levels are routed to GDS and had a
whole sign-off run at RTL freeze; each ends SIGNOFF OPEN, with the DAC lane
windows at the slow corner as the only timing miss. The outline is 1.6:1
instead of about 2:1. The open items are listed below and in
`signoff/pending`.

The RTL is frozen with the layouts of runs flow-042 (partition) and flow-043
(top). A later RTL change needs a reason from a report, a review or a failing
test. The outline is a 387 x 240 um die with the four partitions at x =
140.4 um (specification, Floorplan).

## Targets

Sign-off figures are from the whole runs of the `signoff` command on those
layouts (commit 75e2595, excerpts in `runs/signoff/`). Figures marked "own"
are from the project's own checks (`doc/own_checks.rst`) on the same layouts.

| target | limit | measured | status |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 30/10 ps uncertainty | every core_clk, hclk and fb_clk path meets in both modes at both corners, in sign-off and in flat timing across the hierarchy (own); the DAC pins are the next row | met |
| DAC lane window | every bit within 25 ps of tx_fclkN at the pins, SS and FF | 29.1 to 30.9 ps at SS, 15.7 to 17.1 ps at FF (own, flat); sign-off, which deducts 10 ps of uncertainty, misses by 13.8 ps (setup) and 12.9 ps (hold) at SS and 0.5 ps at FF | open |
| observation capture | 150 ps before and after each fb_clk edge, SS and FF | met, at least 59 ps to spare at SS (own) | met |
| core_clk skew | 100 ps | 45.8 ps at SS, 27.0 ps at FF, flat to every flop (own) | met |
| core_clk insertion | 600 ps | 418.8 ps at SS, 257.0 ps at FF (own) | met |
| SLVT share | 25% of cells | 18.8% partition, 9.4% top, 16.5% block (own) | met |
| partition utilization | 52% | 52.7% | met |
| top channels | 12 um | 10.5 um between partitions; east strip 11.6 um (own) | met |
| outline | about twice as wide as tall | 387 x 240 um, 1.6:1 | open |
| layers | partitions M5, top M7, M8 and M9 power | sign-off routing passes at both levels, no router marker | met |
| static IR drop | 3% a rail: 0.5% partition, 2.5% top | 0.48% partition, 2.31% top (sign-off) | met |
| latency | at most 24 cycles, equal on all lanes | 23 on every lane (bench; RTL and routed netlist, own) | met |
| throughput | 1 sample a cycle a branch | 1.0 (bench workload) | met |
| correlation | one captured sample per two cycles | 2.0 cycles a sample | met |
| page swap | same sample in both branches of an antenna | bench `commit` run | met |
| cells | about 132,000 placed, plus macros | 4 x 23,929 + 31,165 = 126,881 routed, 37 macros (three taps) | reported |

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

It runs the model tests, every bench run in the four-state simulator, the
function checks of both levels by the sign-off command (lock, design
description, bench, coverage and mutants), the partition's flow through global
placement with its floorplan checks and equivalence proof, and the constraint
checks before routing of both levels, and ends with a count of passed and
failed steps. It took 12 to 15 minutes on 15 cores from a clean clone. Stages are redone when
the content of their inputs changes.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on each, partition first, and then the project's own checks
(`own-checks-dpd_branch`, `own-checks-dpd_top`), which measure what the
command does not: flat timing across the hierarchy, clock skew and insertion
to every flop, the DAC lane skew, the observation window, the SLVT share,
utilization and channels, scan shift through every chain, a four-state reset
simulation and the latency on the routed netlist. From a clean clone at commit
97c97d9 it took 72 minutes on 15 cores; both levels ended SIGNOFF OPEN on the
DAC windows, with the same figures as the runs in the targets table, and of
the own checks only flat timing and the DAC skew failed, on the same windows.

Other targets: `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`,
`picture-LEVEL`, `views-dpd_branch`, `vectors`, `model-test`.

Required tools: the `signoff` command (the project's sign-off, configured in
`signoff/`), and the tools named in `tools/README.rst`, with OpenROAD,
Verilator, Python 3 with NumPy and pytest, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

## Open items

The rows of `signoff/pending` give each miss with its figure and cause. In
short:

- DAC pin windows at both levels. In the partition's worst path at SS, data
  and tx_fclk differ by 15.5 ps before derating, 9 ps of it from the XOR pin
  gate's arcs (its other input high or low) and 5 ps from the flops' rise and
  fall clock-to-output, and 5% OCV on the 100 ps of unshared path adds 10 ps;
  tx_fclk takes the same arcs, so each side of the window sees the whole
  spread. Three lane layouts have missed the
  partition's share (run records flow-017 and flow-038, and flow-030 in the
  run table), so the window stays listed with its best figures. The ECO
  stage was not tried on it, since no repairable path causes it.
- The outline is 1.6:1, not about 2:1: the partition had to grow to 50 um for
  the nets across its 33.6 um row of table macros.
- The partition's sign-off ends OPEN on the DAC window, so the top's levels
  check is open too.

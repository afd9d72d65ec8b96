# Kinglet-DPD

Kinglet-DPD is the digital predistortion block of a Doherty base-station
transmitter, in ASAP7 at a 1.0 GHz core clock. It takes two antenna streams,
predistorts each for its carrier and its peaking amplifier with a
two-dimensional lookup table with three memory taps, and drives four on-die
DACs over forwarded-clock DDR links. A capture buffer and a correlation engine
give firmware what it needs to solve the table update. The block is four
hardened branch partitions (`dpd_branch`) inside a top (`dpd_top`).

![Placed top level](doc/images/dpd_top_placed.png)

The design is **not signed off**. Both levels are routed to GDS and have had
a whole sign-off run. The DAC lane window and the observation capture window
still miss at the slow corner, and the other open items are listed below and
in `signoff/pending`. The RTL is not frozen yet.

## Targets

Figures are from the routed layouts at commit fe40e96 (flow-030 partition,
flow-031 top), measured by the `signoff` command and by the project's own
checks (`doc/own_checks.rst`), unless another run is named.

| target | limit | measured | status |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 30/10 ps uncertainty | every path inside the partitions and between the levels meets; flat func SS -18.9 ps setup, -16.8 ps hold, all at the DAC and observation pins | open (lanes) |
| DAC lane window | every bit within 25 ps of tx_fclkN at the pins, SS and FF | 31.5 to 33.9 ps at SS, 16.3 to 18.2 ps at FF (own check); sign-off window -20 ps at SS | open |
| observation capture | 150 ps before and after each fb_clk edge, SS and FF | -2.5 ps at SS, +45 ps at FF (own check) | open |
| core_clk skew | 100 ps | 39.6 ps at SS, 30.9 ps at FF, flat to every flop | met |
| core_clk insertion | 600 ps | 404.6 ps at SS, 252.9 ps at FF | met |
| SLVT share | 25% of cells | 16.6% partition, 12.0% top, 15.4% block | met |
| partition utilization | 52% | 52.6% | met |
| top channels | 12 um | 10.5 um between partitions; east strip 12.03 um | open (east strip) |
| outline | about twice as wide as tall | 386 x 240 um (1.6:1) | open |
| layers | partitions M5, top M7, M8 and M9 power | held by sign-off's routing check at the partition | met at the partition |
| static IR drop | 3% a rail: 0.5% partition, 2.5% top | partition within 0.5% (sign-off ir passes, flow-030) | partition met, top in its whole run |
| latency | at most 24 cycles, equal on all lanes | 23 on every lane (bench, RTL and routed netlist) | met |
| throughput | 1 sample a cycle a branch | 1.0 (bench workload) | met |
| correlation | one captured sample per two cycles | 2.0 cycles a sample | met |
| page swap | same sample in both branches of an antenna | bench `commit` run | met |
| cells | about 132,000 placed, plus macros | 4 x 23,064 + 30,490 = 122,746 routed, 37 macros (three taps) | reported |

The partition's whole sign-off run (flow-030) ends SIGNOFF OPEN with the DAC
pin window as its only open check; the top's whole run is recorded in
`runs/`.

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
failed steps. It takes about 17 minutes on 15 cores. Stages are redone when
the content of their inputs changes.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on each, partition first, and then the project's own checks
(`own-checks-dpd_branch`, `own-checks-dpd_top`), which measure what the
command does not: flat timing across the hierarchy, clock skew and insertion
to every flop, the DAC lane skew, the observation window, the SLVT share,
utilization and channels, scan shift through every chain, a four-state reset
simulation and the latency on the routed netlist.

Other targets: `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`,
`picture-LEVEL`, `views-dpd_branch`, `vectors`, `model-test`.

Required tools: the `signoff` command (the project's sign-off, configured in
`signoff/`), and the tools named in `tools/README.rst`, with OpenROAD,
Verilator, Python 3 with NumPy and pytest, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

## Open items

OPEN_ITEMS

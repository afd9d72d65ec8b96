# Kinglet-DPD

Kinglet-DPD is the digital predistortion block of a Doherty base-station
transmitter, in ASAP7 at a 1.0 GHz core clock. It takes two antenna streams,
predistorts each for its carrier and its peaking amplifier with a
two-dimensional lookup table with three memory taps, and drives four on-die
DACs over forwarded-clock DDR links. A capture buffer and a correlation engine
give firmware what it needs to solve the table update. The block is four
hardened branch partitions (`dpd_branch`) inside a top (`dpd_top`).

![Routed top level: four branch partitions along the east edge, capture and correlation memories in the south-west](doc/images/dpd_top_routed.png)

The design is **not signed off**. Both levels are routed to GDS and have had
a whole sign-off run. The DAC lane windows still miss at the slow corner, and
the other open items are listed below and in `signoff/pending`. The RTL is not
frozen yet.

## Targets

Sign-off figures are from the last whole runs of the `signoff` command on the
routed layouts at commit 000c77c (run flow-033 for the partition, flow-034 for
the top, excerpts in `runs/signoff/`). Figures marked "own" are from the
project's own checks (`doc/own_checks.rst`) on the routed layouts at commit
fe40e96, one build earlier.

| target | limit | measured | status |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 30/10 ps uncertainty | every functional path inside the partitions and between the levels meets; setup WNS -20.7 ps (partition) and -21.3 ps (top) at SS, at the DAC pins only, plus one scan link at -1.5 ps | open |
| DAC lane window | every bit within 25 ps of tx_fclkN at the pins, SS and FF | 31.5 to 33.9 ps at SS, 16.3 to 18.2 ps at FF (own); sign-off window, which deducts 10 ps of uncertainty, missed by 21.3 ps at SS | open |
| observation capture | 150 ps before and after each fb_clk edge, SS and FF | met at SS and FF (flow-034) | met |
| core_clk skew | 100 ps | 39.6 ps at SS, 30.9 ps at FF, flat to every flop (own) | met |
| core_clk insertion | 600 ps | 404.6 ps at SS, 252.9 ps at FF (own) | met |
| SLVT share | 25% of cells | 16.6% partition, 12.0% top, 15.4% block (own) | met |
| partition utilization | 52% | 52.9% | met |
| top channels | 12 um | 10.5 um between partitions; east strip 12.03 um (own) | open (east strip) |
| outline | about twice as wide as tall | 386 x 240 um, 1.6:1 | open |
| layers | partitions M5, top M7, M8 and M9 power | sign-off routing check passes at the top; three M5 spacing markers at the partition's clock pin | open (markers) |
| static IR drop | 3% a rail: 0.5% partition, 2.5% top | sign-off ir passes at both levels | met |
| latency | at most 24 cycles, equal on all lanes | 23 on every lane (bench; RTL and routed netlist, own) | met |
| throughput | 1 sample a cycle a branch | 1.0 (bench workload) | met |
| correlation | one captured sample per two cycles | 2.0 cycles a sample | met |
| page swap | same sample in both branches of an antenna | bench `commit` run | met |
| cells | about 132,000 placed, plus macros | 4 x 24,020 + 30,987 = 127,067 routed, 37 macros (three taps) | reported |

The partition's last whole run ends SIGNOFF OPEN (open: routing, slack); the
top's ends SIGNOFF FAIL on one stale pending row, since removed, with equiv,
rtl, crossings, slack and levels open.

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
failed steps. It took 12 minutes on 15 cores from a clean clone. Stages are redone when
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

The rows of `signoff/pending` give each miss with its figure and cause. In
short:

- DAC pin windows at both levels. 5% OCV on the lane's unshared flop, XOR and
  buffer paths, and the XOR's rise and fall spread, take about 20 ps against
  the partition's 10 ps share, and the partition's timing model credits no
  clock path that data and tx_fclk share. No ECO round has been tried: the
  cause is the lane's structure, not a repairable path.
- The outline is 1.6:1, not about 2:1, because the partition had to grow to
  50 um for the nets across its macro row.
- The top's east strip measures 12.03 um against 12 um (placement grid).
- Three M5 spacing markers where the partition's clock pin meets a VSS strap.
- One scan link into branch 3 misses setup by 1.5 ps at SS.
- The top's RTL ties the partitions' scan inputs low while the layout stitches
  chains through them, so sign-off's equivalence and RTL checks see eight
  differing macro inputs; the RTL should carry those connections.
- The core reset synchroniser's clear path reaches the partitions' reset pins,
  which the crossings check does not accept as its reset scheme.
- The proof of the top's routed netlist against the RTL leaves 496 correlator
  product registers undecided (the proof against the synthesized netlist
  passes).
- The top's whole sign-off has not been rerun since its stale row was removed,
  and `make signoff` has not been run end to end.
- The RTL is not frozen.

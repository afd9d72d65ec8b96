# Kinglet-DPD

Kinglet-DPD is the digital predistortion block of a Doherty base-station
transmitter, in ASAP7 at a 1.0 GHz core clock. It takes two antenna streams,
predistorts each for its carrier and its peaking amplifier with a
two-dimensional lookup table with three memory taps, and drives four on-die
DACs over forwarded-clock DDR links. A capture buffer and a correlation engine
give firmware what it needs to solve the table update. The block is four
hardened branch partitions (`dpd_branch`) inside a top (`dpd_top`).

![Routed top level: four branch partitions along the east edge, capture memory pairs beside the corridor, correlation memory in the south-west](doc/images/dpd_top_routed.png)

## Release 1.2

Release 1.2 is an ECO of release 1.1 with two changes: the tap unit saturates
to -32767 instead of -32768, so that code -32768 never reaches a DAC, and a
read-only REVISION register at 0x0054 reads 1 (release 1.x reads zero there).
The frozen RTL, model, bench and scripts are those of release 1.1. The
changes to RTL, model, vectors and bench are patches in `eco/`, which make
applies to a copy of the tree, and each level's ECO script
(`flow/eco_dpd_branch.tcl`, `flow/eco_dpd_top.tcl`) edits that level's
released routed database: 10 cells added in the partition (two rounders'
bit 0) and 7 at the top (bit 0 of the bus response), no cell moved, removed
or resized, and 43 and 29 nets routed again (run record
`runs/flow-075-eco-release-1.2.rst`). The partition's ECO database serves
all four instances.

`make eco` from a clean clone at commit 4892efd built the ECO layouts of runs
flow-077 (partition) and flow-078 (top), the same DEFs as the working tree's
flow-075 and flow-076, and signed each off with its own configuration, which
includes the release's, adds a frozen comparison with the released DEF and
takes the ECO plan's cell and net counts as goals. Both levels ended
SIGNOFF OPEN with 28 checks passed, as release 1.1 did: open are only the DAC
pin windows in `signoff/pending` (and at the top the levels check that follows
from them), while frozen, equiv, rtl and the goals pass. The DAC window
figures equal release 1.1's to the femtosecond (-14.5/-13.6 ps in the
partition and -11.6/-12.9 ps at the die pins at SS), since no lane cell was
touched. The own checks gave release 1.1's results: 3 of 3 on the partition and
7 of 9 on the top, where flat timing and the DAC skew at SS fail at the DAC
pins alone. The revision's hand-off views (23 files, with a manifest naming flow-077,
flow-078 and commit 4892efd, clean) passed `make handoff-check`, 29 of 29.
The design is **not signed off**.

To rebuild release 1.2 (and with it release 1.1's databases, from the frozen
sources):

    git checkout release-1.2
    make eco HANDOFF_RUN_dpd_branch=flow-077 HANDOFF_RUN_dpd_top=flow-078

## Release 1.1

Release 1.1 was built at commit 0dcd938 from a clean clone with `make signoff`
(69 to 125 minutes on 15 cores over the runs from a clean clone that we have),
which made the layouts of runs flow-071 (partition)
and flow-072 (top), their sign-off runs, the project's own checks and the
hand-off views. The later commits, up to the one tagged `release-1.1`, add
only documents, records and report tables, so they rebuild the same layouts.
Against release 1.0 (tag `release-1.0`, runs flow-065 and flow-066), the
partition's DEF is the same byte for byte; the top is fed from supply bumps in
sign-off, with a denser M8/M9 mesh, and its hold repair keeps 40 ps more in
hand at the west inputs, so that flat timing across the hierarchy meets their
hold too (run record `runs/flow-067-bumps-and-input-hold.rst`).

The design is **not signed off**. Both levels end SIGNOFF OPEN: every check
passes but the DAC lane pin windows (at SS and TT, and at FF by up to 4.2 ps
in the partition and 1.0 ps at the die pins), which stand in
`signoff/pending` with their figures and cause, and at the top the levels
check, which follows from the partition's open window. `signoff run
--release`, which allows nothing open, ended SIGNOFF FAIL at both levels, with
28 checks passed at each and slack failed (and levels at the top).

The hand-off views of the release (`make handoff`, 23 files and a manifest
naming both runs and commit 0dcd938) were each opened by another tool with
`make handoff-check`: 29 passed, 0 failed.

`make signoff` still rebuilds release 1.1 from the frozen sources, also on
the release 1.2 commits. The machine that held flow-071 and flow-072 was
replaced and their DEFs were lost, so the rebuilt layouts (flow-073 and
flow-074, the same byte for byte in two builds, their hashes in the release
1.2 run record) could not be compared with them byte for byte. `make signoff`
in a clean clone at commit 4892efd gave every verdict, slack and figure of
flow-071 and flow-072 again (SIGNOFF OPEN, 28 passed at each level), and
the own checks gave 3 of 3 and 7 of 9 as before. That run took 96 minutes,
the layouts having been built in that clone by `make eco` just before.

To rebuild the release:

    git checkout release-1.1
    make signoff
    make handoff HANDOFF_RUN_dpd_branch=flow-071 HANDOFF_RUN_dpd_top=flow-072
    make lane-report latency-report REPORT_RUN="flow-071 flow-072"

## Targets

Figures are from the release 1.2 runs (`make eco` from a clean clone at
commit 4892efd, runs flow-077 and flow-078; sign-off excerpts in
`runs/signoff/`). Figures marked "own" are from the project's own checks
(`doc/own_checks.rst`) or reports on the same layouts. Release 1.1's figures
(flow-071 and flow-072) are the same except where a row gives both.

| target | limit | measured | status |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 30/10 ps uncertainty | every core_clk, hclk and fb_clk path meets in both modes at SS, TT and FF in sign-off at both levels, and in flat timing across the hierarchy (own); the DAC pins are the next row | met |
| DAC lane window | every bit within 25 ps of tx_fclkN at the pins, SS and FF | 26.8 to 26.9 ps at SS and 15.4 to 15.6 ps at FF, worst pin of each lane (own, flat); sign-off, which deducts 10 ps of uncertainty, misses by 11.6 ps (setup) and 12.9 ps (hold) at SS, 4.6 and 3.1 ps at TT and 1.0 ps (setup) at FF at the die pins, and the partition its share by 14.5 and 13.6 ps at SS | open |
| observation capture | 150 ps before and after each fb_clk edge, SS and FF | met, at least 14.9 ps to spare at SS and 67.1 ps at FF (own) | met |
| core_clk skew | 100 ps | 69.5 ps at SS and 55.4 ps at FF, spread of the late arrivals over every flop (release 1.1: 69.4 and 55.4 ps); from the earliest early to the latest late arrival with the derates, 119.0 and 82.5 ps, which the target is not held to (specification, Budgets, Clock) (own) | met |
| core_clk insertion | 600 ps | 406.8 ps at SS, 258.7 ps at FF (own) | met |
| SLVT share | 25% of cells | 18.8% partition, 8.1% top, 16.7% block (own) | met |
| partition utilization | 52% | 51.9% | met |
| outline | about twice as wide as tall, at most 97,000 um2, aspect 1.9 to 2.1 | 432 x 216 um, 93,312 um2, aspect 2.0 (sign-off goals) | met |
| top channels | 12 um | 4.0 um between partitions; east strip 11.7 um (own) | met |
| layers | partitions M5, top M7, M8 and M9 power | sign-off routing passes at both levels, no router marker | met |
| static IR drop | 3% a rail: 0.5% partition, 2.5% top | 0.47% partition; 1.65% top, fed from supply bumps every 43.2 um a net (sign-off) | met |
| latency | at most 24 cycles, equal on all lanes | 23 on every lane (bench; RTL and routed netlist, own) | met |
| throughput | 1 sample a cycle a branch | 1.0 (bench workload) | met |
| correlation | one captured sample per two cycles | 2.0 cycles a sample | met |
| page swap | same sample in both branches of an antenna | bench `commit` run | met |
| coverage and mutants | the bench reaches the design | release 1.2 bench on the patched RTL: partition 100% lines and branches, mutants 28 of 30 and 20 of 20; top 99.25% lines, 98.25% branches, 28 of 30 and 17 of 20; the survivors are release 1.1's, each explained in `doc/verification.rst` (sign-off) | met |
| ECO of release 1.2 | pins, pin order, outline, clock tree and start cells unchanged; goals from the ECO plan | frozen passes at both levels; partition 10 cells added, 0 removed, moved or resized, 43 nets rerouted (at most 10 and 50); top 7 added, 0, 29 nets (at most 7 and 35) (sign-off) | met |
| cells | about 132,000 placed, plus macros | 4 x 22,362 + 22,283 = 111,731 routed, 37 macros (release 1.1: 4 x 22,352 + 22,276 = 111,684) | reported |

## Layout

| folder | contents |
|---|---|
| `doc/` | specification, interface description, integration notes, design review, DAC lane and latency reports |
| `rtl/` | SystemVerilog of both levels (`common`, `branch`, `top`) and the SRAM models |
| `tb/` | top-level testbench and its runs |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/` | model tests, generated vectors and other test inputs (`tests/cases/`) |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | floorplan, power grid, placement, routing, ECO, view and hand-off scripts, by stage |
| `eco/` | release 1.2's changes to RTL, model, vectors and bench, as patches applied in the order of `eco/series` |
| `scripts/` | the project's own checks and reports |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run table and records of the runs that decided something |

## Building and testing

The test command, which CI runs, is:

    make check

It runs the model tests, every bench run in the four-state simulator, the
function checks of both levels by the sign-off command (lock, design
description, bench, coverage and mutants), the design and bench checks of
both ECO configurations on the patched copy of the tree, the partition's flow
through global placement with its floorplan checks and equivalence proof, the
constraint checks before routing of both levels, and the ECO's bad cases
(`make eco-bad`), and ends with a count of passed and failed steps.
From clean clones it took 19 minutes at commit 266e70d and 22 minutes at
commit 5d20103 (14 passed, 0 failed each), a little over the 20-minute aim;
the two ECO function steps take about 2.5 minutes of that. Stages are redone when the content of their inputs changes.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on each, partition first, and then the project's own checks
(`own-checks-dpd_branch`, `own-checks-dpd_top`), which measure what the
command does not: flat timing across the hierarchy, clock skew and insertion
to every flop, the DAC lane skew, the observation window, the SLVT share,
utilization and channels, scan shift through every chain, a four-state reset
simulation and the latency on the routed netlist. Before the top's run it
checks that the supply bumps in `signoff/dpd_top.bumps.toml`, which sign-off
takes as the top's supply sources, match the routed grid (`make bumps` writes
them from the routed DEF, `make bumps-table` prints the plan, `make bumps-bad`
shows the check failing). From a clean clone at commit 0dcd938 it took 69
minutes on 15 cores; both levels ended SIGNOFF OPEN, and of the own checks only
flat timing and the DAC skew at SS failed, both at the DAC pins alone
(`doc/own_checks.rst`, Results).

`make eco` builds release 1.2 from a clean checkout: release 1.1's routed
databases from the frozen sources, the patched copy of the tree
(`make eco-tree`, in `build/eco/tree`), the synthesis of the patched RTL and
the registers it changes (`eco-changes-LEVEL`), the ECO of both levels with
the partition's views and the GDS (`eco-flow`), sign-off of both ECO
configurations from the copy's root (`eco-signoff`), the own checks on the ECO
layouts (`eco-own-checks`) and the revision's hand-off views with their check
(`eco-handoff`). Its outputs are in `build/eco/tree/build/`. From a clean clone at commit
4892efd it took 130 minutes on 15 cores, beside other runs, and ended with an
error because the own checks failed at the DAC pins, as `make signoff` does.
`make eco-picture-LEVEL` draws the routed level with the ECO's cells marked.

`make handoff` writes the views that chip integration receives into
`build/handoff/` from the layouts of the last `make signoff`: GDS of both
levels (the top with its partitions merged), netlists (the top's also with the
partition), SPEF at SS, TT and FF, SDC of both modes, LEF abstracts, Liberty
models at SS, TT and FF and a manifest. `make handoff-check` opens each view in
a tool other than the one that wrote it, and `make handoff-check-bad` shows it
failing on damaged views. `make lane-report` and `make latency-report` write
the per-lane skew and the latency tables (`doc/dac_lanes.rst`,
`doc/latency.rst`).

Other targets: `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`,
`picture-routed-LEVEL`, `final-views-dpd_branch`, `pin-map`, `vectors`,
`model-test`.

Required tools: the `signoff` command (the project's sign-off, configured in
`signoff/`), and the tools named in `tools/README.rst`, with OpenROAD,
OpenSTA, KLayout's Python module, Verilator, Python 3 with NumPy and pytest,
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Open items

The rows of `signoff/pending` give each miss with its figure and cause. In
short:

- DAC pin windows at both levels. In the partition's worst path at SS, data
  and tx_fclk differ by about 16 ps before derating, from the XOR pin gate's
  arcs (its other input high or low) and the flops' rise and fall
  clock-to-output, and 5% OCV on the 100 ps of unshared path adds 10 ps;
  tx_fclk takes the same arcs, so each side of the window sees the whole
  spread. Four lane layouts have missed the partition's share (the lane
  record, `runs/flow-038-dac-lane-rows.rst`). The fourth computed seven
  candidates from Liberty: an XNOR driving the pin read 5 ps better but
  leaves the port without the buffer that sign-off asks for, and a
  clock-selected pin would lose the credit of the shared tree, so the
  release has the XOR lane with a BUFx5 pin buffer. At the die pins the lanes
  switch within 26.8 to 26.9 ps of tx_fclk at SS, against 25 ps. No repair
  of a path mends the miss, so no timing ECO was made; release 1.2's
  functional ECO touches no lane cell.
- The partition's sign-off ends OPEN on that window, so the top's levels
  check is open too, and `signoff run --release` fails at both levels.
- Release 1.x has no spare cells, so its ECO placed new cells and changed
  the base layers. A metal-only change would need spare cells, which only a
  new base release can add.
- The ECO's sign-off runs from the patched copy of the tree, where the lock
  check reads N/A; the copy's limits are the tree's, since the copy refuses
  any patch outside the sources, model, vectors, bench and design files.
- The supply bumps (every 43.2 um a net, 16 um pads on the M9 straps) are
  this block's assumption for the top's static drop; the chip's bump plan
  must match it or be run again as the sources.

# Kinglet-DPD

Kinglet-DPD is the digital predistortion block of a Doherty base-station
transmitter, in ASAP7 at a 1.0 GHz core clock. It takes two antenna streams,
predistorts each for its carrier and its peaking amplifier with a
two-dimensional lookup table with memory taps, and drives four on-die DACs
over forwarded-clock DDR links. A capture buffer and a correlation engine
give firmware what it needs to solve the table update. The block is four
hardened branch partitions (`dpd_branch`) inside a top (`dpd_top`).

The block comes in two configurations from the same sources. The three-tap
block has 37 macros on 432 x 216 um. The two-tap derivative defines
`DPD_TAPS=2`, has 21 macros and stands on 360 x 180 um (specification,
Two-tap derivative). Release 4.1 mended the DAC lanes and TREADY around a
core reset, the observation FIFO's band and the first AHB transfer after
hresetn; releases 4.2 and 4.3 keep that RTL and lay out both levels again.
Each release, with its figures, tag commit and rebuild commands, is described
in the release notes (Kinglet-DPD releases); `release-4.3` is commit 82ad5e1. Neither
configuration is **signed off**: the DAC windows are open in every release,
and some figures of release 4.3 are worse than release 4.0's (Open items).

![Routed top level: four branch partitions along the east edge, capture memory pairs beside the corridor, correlation memory in the south-west, spare cell groups in green (release 4.3, run flow-109)](doc/images/dpd_top_routed.png)

## Targets

The figures come from the layouts of release 4.3: three taps built by `make
signoff-config` from a clean clone at commit 93e52ca (runs flow-108 and
flow-109; commit 82ad5e1 only adds a repair round where a pin is over a limit
after the detailed route's reroute, and the route logs of flow-108 and flow-109
show none there), two taps by `make
taps2-signoff-config` from a clean clone at 82ad5e1 (runs flow-112 and
flow-113), each with an empty build folder. Sign-off excerpts are in
`runs/signoff/`. Figures marked "own" come from the project's own checks (Own
sign-off checks) or from reports on the same layouts. Release 4.0's figure is
given in brackets where release 4.3's is worse. The power and area rows give
each configuration's own targets.

| target | limit | three taps (flow-108, flow-109) | two taps (flow-112, flow-113) | status |
|---|---|---|---|---|
| power | at TT on the workload: three taps at most 72.0 mW a partition and 330.0 mW the block, two taps 40.0 and 200.0 mW | partition 56.35 mW (56.33), block 255.94 mW (sign-off, goals 58.0 and 258.0) | partition 32.18 mW (32.02), block 159.12 mW (158.31) (sign-off, goals 33.5 and 160.0) | met |
| core clock | 1.0 GHz at SS, 5% OCV, 30/10 ps uncertainty | every path meets in sign-off in both modes at SS, TT and FF at both levels but the DAC pins (next row). Flat timing across the hierarchy misses at the DAC pins alone, by 9.1 ps (setup) and 10.1 ps (hold) at SS, and meets at FF (own) | as three taps; flat timing misses at the DAC pins alone, by 9.9 and 10.1 ps at SS, and meets at FF (own) | met |
| DAC lane window | every bit within 25 ps of tx_fclkN at the pins, SS and FF | 24.4 to 25.1 ps at SS (lanes 0 to 2 within 25 ps, lane 3 over by 0.1 ps) and 14.1 to 14.5 ps at FF, worst pin of each lane (own, flat). Sign-off deducts 10 ps of uncertainty and misses at the die pins by 8.51 ps (setup) and 9.02 ps (hold) at SS and by 2.05 and 0.16 ps at TT, and meets at FF. The partition misses its share by 12.955 and 11.725 ps at SS | 24.7 to 25.1 ps at SS (lanes 0 and 2 within 25 ps, lanes 1 and 3 over by 0.1 ps) and 14.4 to 14.8 ps at FF (own, flat). Sign-off misses at the die pins by 8.31 and 8.92 ps at SS and by 1.93 and 0.26 ps at TT, and meets at FF. The partition misses its share by 13.529 and 11.643 ps at SS | open |
| observation capture | 150 ps before and after each fb_clk edge, SS and FF | at least 60.0 ps to spare at SS (link 0 hold) and 103.1 ps at FF (own) | at least 58.6 ps to spare at SS (link 1 hold) and 101.6 ps at FF (own) | met |
| core_clk skew | 100 ps | 92.7 ps (88.4) at SS and 57.4 ps (53.1) at FF, the spread of the late arrivals over every flop, with the DAC lane flops the earliest (own) | 81.6 ps at SS and 50.6 ps at FF (own) | met |
| core_clk insertion | 600 ps | 377.7 ps at SS, 237.5 ps at FF (own) | 337.1 ps at SS, 216.3 ps at FF (own) | met |
| SLVT share | 25% of cells | 17.0% partition, 4.4% top, 14.4% block (own) | 15.6% partition (13.9%), 4.6% top, 12.9% block (12.5%) (own) | met |
| partition utilization | 52% | 52.1%, spares included, cells 3545 um2 | 51.6%, spares included, cells 2877 um2 | met |
| outline and pins | about twice as wide as tall, at most 97,000 um2 (the derivative at most 68,000 um2), aspect 1.9 to 2.1, pins as placed by chip integration | 432 x 216 um, 93,312 um2, aspect 2.0 (sign-off goals); die area, pins and pin order as release 4.0's at both levels (`make pins-LEVEL` against flow-096 and flow-097) | 360 x 180 um, 64,800 um2, aspect 2.0 (sign-off goals); die area, pins and pin order as release 4.0's (`make pins-LEVEL` against flow-098 and flow-099) | met |
| top channels | 12 um | 4.0 um between partitions, east strip 11.7 um (own) | 2.2, 4.4 and 4.4 um between partitions, east strip 11.8 um (own) | met |
| layers | partitions M5, top M7, M8 and M9 power | sign-off routing passes at both levels | as three taps | met |
| static IR drop | 3% a rail: 0.5% partition, 2.5% top | 0.17% partition, 1.33% top (sign-off) | 0.24% partition, 1.17% top (sign-off) | met |
| electrical | sign-off's rules | pass at both levels | pass at both levels | met |
| latency | at most 24 cycles, equal on all lanes | 23 on every lane (bench, and RTL and routed netlist, own) | 23 on every lane (bench, and RTL and routed netlist, own) | met |
| throughput | 1 sample a cycle a branch | 1.0 (bench workload) | 1.0 (bench workload) | met |
| correlation | one captured sample per two cycles | 2.0 cycles a sample | 2.0 cycles a sample | met |
| page swap | same sample in both branches of an antenna | bench `commit` run | bench `commit` run | met |
| coverage and mutants | the bench reaches the design | partition 100% lines and branches, mutants 28 of 30 and 20 of 20 (control). Top 99.25% lines, 98.26% branches, 29 of 30 and 17 of 20. The survivors are those of release 4.0, each explained in Verification, Coverage and mutants (sign-off) | partition 100% lines and branches, 29 of 30 and 20 of 20. Top 99.25% lines, 98.26% branches, 28 of 30 and 17 of 20, as in release 4.0 | met |
| spare cells | a group within reach of every register (plan: 40 um) | partition 12 groups, 228 cells, largest register distance 38.3 um (38.2). Top 40 groups, 760 cells, largest register distance 23.9 um. REVISION 3 from its tie cells (`make spares-LEVEL`) | partition 6 groups, 114 cells, 38.4 um (34.9). Top 39 groups, 741 cells, 23.9 um. REVISION 3 from its tie cells | met |
| cells | about 132,000 placed, plus macros | 4 x 22,396 + 23,422 = 113,006 routed, spares included (own), 37 macros | 4 x 17,690 + 22,882 = 93,642 routed, spares included (own); 21 macros | reported |

## Layout

| folder | contents |
|---|---|
| `doc/` | specification, interface description, integration notes, design review, release notes, DAC lane and latency reports |
| `rtl/` | SystemVerilog of both levels (`common`, `branch`, `top`) and the SRAM models |
| `tb/` | top-level testbench and its runs |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/` | model tests, the AHB response monitor (`tests/monitors/`), generated vectors and other test inputs (`tests/cases/`) |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | floorplan, power grid, placement, routing, ECO, view and hand-off scripts, by stage |
| `eco/` | patch list of a metal-only ECO (`eco/series`, empty in release 3.0, earlier patches at their release tags) |
| `scripts/` | the project's own checks and reports |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run table and records of the runs that decided something |

## Building and testing

The test command, which CI runs, is:

    make check

It runs the model tests, every bench run in the four-state simulator with
the project's AHB response monitor bound to the top's ports, the monitor's
fault cases (`make bench-monitor-bad`: it must report each of three faults of
the AHB slave in `tests/cases/`), the
function checks of both levels by the sign-off command (lock, design
description, bench, coverage and mutants, the two levels side by side), the
partition's flow through global placement with its floorplan checks (spare
flops counted apart from the chains) and equivalence proof, the constraint
checks before routing of both levels, and then the same for the two-tap
derivative: the check of the design descriptions (the derivative's are the
base ones with its defines, and every description runs the bench runs of
`tb/runs.txt`), its four-state bench runs, its function checks, its
partition through global placement with the floorplan checks and the
equivalence proof, and its constraint checks before routing. It ends with a
count of passed and failed steps. Stages are redone when the content of their
inputs changes. From a clean clone at commit be6e55f it passed 21 of 21 steps
in 13 minutes; the
steps that do not fit in CI (layouts, sign-off of whole levels, own checks,
spares and hand-off) are in `make signoff`.

The derivative is built in a copy of the tree, `build/taps2/tree`, in which
the model writes the bench's vectors at two taps; `make taps2-TARGET` runs any
target there with `CONFIG=taps2`, so that its layouts, runs and reports stay
in the copy's own build folder. Sign-off's lock check reads N/A in the copy.
`make designs` writes the derivative's design descriptions from the base ones,
and `make designs-check` holds them to it.

`make signoff` builds both configurations, the three-tap block first (`make
signoff-config`) and then the derivative in its copy (`make
taps2-signoff-config`). For each it rebuilds both levels from a clean checkout
to GDS with their hand-off views and runs the sign-off command on each,
partition first. Before
the top's run it checks that the supply bumps in `signoff/dpd_top.bumps.toml`,
(`signoff/dpd_top_taps2.bumps.toml` for the derivative), which sign-off takes
as the top's supply sources, match the routed grid. Then
come the project's own checks (`own-checks-dpd_branch`, `own-checks-dpd_top`),
which measure what the command does not: flat timing across the hierarchy,
clock skew and insertion to every flop, the DAC lane skew, the observation
window, the SLVT share, utilization and channels, scan shift through every
chain, a four-state reset simulation and the latency on the routed netlist.
The spare cell reports (`spares-dpd_branch`, `spares-dpd_top`) come last.
Make ends with an error while the DAC windows are open. From a clean clone at
commit 93e52ca with an empty build folder, `make signoff-config` and `make
taps2-signoff-config` run side by side on 15 cores took 63 and 57 minutes,
beside trial layouts and reports. The layout runs are
named with `HANDOFF_RUN_LEVEL` and, for the derivative, `TAPS2_RUN_LEVEL`.

| target | what it does |
|---|---|
| `make spares-LEVEL` | spare cell report of a routed level (`scripts/spare_report.py`: groups with their registers within reach, taken and remaining cells by kind, places, share, largest register distance). It checks the mix, ties, free outputs, fixed places and reach, and at the top that every REVISION reader is driven by a tie of its bit's value (`REVISION_VALUE`, 3 by default). `SPARES_BASE_LEVEL` holds every spare to an earlier release's place |
| `make pins-LEVEL PINS_BEFORE_LEVEL=DEF` | compares die area, pins and pin order with an earlier release's DEF |
| `make masks-LEVEL MASKS_BEFORE_LEVEL=GDS` | compares a level's GDS with an earlier release's layer by layer, and passes only where metal and via layers alone differ |
| `make spare-picture-LEVEL` | the level with its spares marked, and a close-up of one group with every routing layer |
| `make eco` | a metal-only revision from a clean checkout: the released routed databases rebuilt and held to their recorded sha256 (`eco-release-check`), a copy of the tree patched from `eco/series` (`eco-tree`, in `build/eco/tree`), synthesis of the patched top (`eco-changes-dpd_top`), the top's metal-only ECO (`eco-flow`), sign-off from the copy's root with `signoff/dpd_top_eco.toml` at the top (`eco-signoff`), own checks, spare report, mask comparison and hand-off views (`eco-own-checks`, `eco-spares-masks`, `eco-handoff`) |
| `make eco-reports`, `make eco-picture-dpd_top` | lane and latency reports of the ECO layouts, and pictures of the change |
| `make handoff` | the views that chip integration receives, in `build/handoff/`, from the layouts of the last `make signoff`: GDS of both levels (the top with its partitions merged), netlists (the top's also with the partition), SPEF and Liberty models at SS, TT and FF, SDC of both modes, LEF abstracts and a manifest |
| `make handoff-check` | opens each hand-off view in a tool other than the one that wrote it |
| `make lane-report`, `make latency-report` | the per-lane skew and latency tables (DAC lane skew at the pins, Latency from the west ports to the DAC pins) |
| `make bumps`, `make bumps-table` | writes the supply bumps from the routed DEF, prints the bump plan |

`make spares-bad`, `masks-bad`, `pins-bad`, `handoff-check-bad` and
`bumps-bad` show each check failing on damaged input. The metal-only ECO
steps (`make eco`, `make eco-bad`, `flow/eco.tcl`, `eco/`) stay in the tree
but outside CI and `make signoff`: they run at commit 717df52 (`release-2.1`),
the last release made by an ECO, whose recorded hashes and register lists
they hold. `eco/series` is empty.

Other targets: `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`,
`picture-routed-LEVEL`, `final-views-dpd_branch`, `pin-map`, `vectors`,
`model-test`.

Required tools: the `signoff` command (the project's sign-off, configured in
`signoff/`), and the tools named in `tools/README.rst`, with OpenROAD,
OpenSTA, KLayout's Python module, Verilator, Python 3 with NumPy and pytest,
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Open items

The rows of `signoff/pending` give each miss with its figure and cause. Open
in release 4.3:

- Figures worse than release 4.0's (run record of release 4.3). Release 4.3
  betters every DAC window figure (partitions, die pins, own lane window), the
  tops' capture hold, insertion and drop, the three-tap partition's drop and
  the derivative's skew. Still worse:
  - The three-tap top's core_clk skew, 92.7 and 57.4 ps against 88.4 and 53.1:
    with the activity gate sized the partition tree is a level shallower, the
    lane flops (fed two levels up) are the earliest registers, and the top's
    receiver registers in the east strip the latest (377.7 ps). Fed one level
    up in a trial the skew read 52.9 ps, but the die pins' setup side 9.54 ps
    against 9.15, so the release keeps two levels.
  - Partition power: 56.35 mW against 56.33 (three taps) and 32.18 against
    32.02 (two taps), and the derivative's block 159.12 mW against 158.31.
  - The derivative's SLVT share: 15.6% of the partition against 13.9%, 12.9%
    of the block against 12.5%.
  - The partitions' largest spare distance: 38.3 um against 38.2 (the
    configuration port's registers at the west pins) and 38.4 against 34.9
    (registers in the corners beside the link column). The groups stand where
    the floorplan grid puts them in every release; no layout was chosen for
    this figure.
- The DAC lane flops take no reset value. A four-state simulation of the
  block must start them from a two-state value (integration notes, Resets).
- DAC pin windows at both levels of both configurations. In the partition's
  worst path at SS, data and tx_fclk differ by about 16 ps before derating,
  from the XOR pin gate's arcs and the flops' rise and fall clock-to-output,
  and 5% OCV on the 100 ps of unshared path adds 10 ps. Because tx_fclk takes
  the same arcs, each side of the window sees the whole spread. Four lane
  layouts have missed the partition's share (run record of the DAC lane in
  pin rows, flow-038). No repair of a path mends the miss, so no timing ECO
  was made. The partitions' sign-off ends OPEN on that window, so the tops'
  levels checks are open too, and `signoff run --release` fails everywhere.
- The derivative's top catches 28 of 30 mutants where the three-tap top
  catches 29. The survivors are of kinds the locked bench cannot see
  (Verification).
- The macro power is the views' estimate (specification, Power).
- The bench is at sign-off's limit of 12 runs, and it cannot see a clock gate
  whose enable is stuck at one (Verification, Release 3.0 clock gates).
- The AHB response monitor runs in the four-state bench runs only. Sign-off's
  bench, coverage and mutant checks run the locked bench without it, so its
  mutant scores do not count what the monitor catches (Verification, AHB
  response monitor).
- A metal-only change may again take M6 and M7 for long new nets. Keeping it
  below M6 needs a splice of scratch-routed wires into the routed database,
  which we have not written (integration notes, Release 3.0).
- The supply bumps (every 43.2 um a net, 16 um pads on the M9 straps) are
  this block's assumption for the top's static drop. The chip's bump plan
  must match it, or the top's drop must be run again with the chip's bumps
  as sources.

# Kinglet-DPD

Kinglet-DPD is the digital predistortion block of a Doherty base-station
transmitter, in ASAP7 at a 1.0 GHz core clock. It takes two antenna streams,
predistorts each for its carrier and its peaking amplifier with a
two-dimensional lookup table with memory taps, and drives four on-die DACs
over forwarded-clock DDR links. A capture buffer and a correlation engine
give firmware what it needs to solve the table update. The block is four
hardened branch partitions (`dpd_branch`) inside a top (`dpd_top`). Release
3.0 has three taps and release 4.0 will have two. Each release, with its
figures and rebuild commands, is described in the release notes (Kinglet-DPD
releases). The design is **not signed off**, since the DAC windows are open
in every release.

![Routed top level: four branch partitions along the east edge, capture memory pairs beside the corridor, correlation memory in the south-west, spare cell groups in green (release 3.0, run flow-092)](doc/images/dpd_top_routed.png)

## Targets

The release 3.0 figures come from `make signoff` from a clean clone at commit
c806e8b (runs flow-091 and flow-092, sign-off excerpts in `runs/signoff/`).
Figures marked "own" come from the project's own checks (Own sign-off checks)
or from reports on the same layouts. The status is release 3.0's. The power
limits are release 3.0's own targets (specification, Power, Release 3.0 plan).

| target | limit | release 3.0, three taps (flow-091, flow-092) | release 4.0, two taps | status |
|---|---|---|---|---|
| power (release 3.0 only) | partition at most 72.0 mW, block at most 330.0 mW at TT on the workload | partition 56.33 mW, block 256.12 mW (sign-off, goals 58.0 and 258.0) | not yet built | met |
| core clock | 1.0 GHz at SS, 5% OCV, 30/10 ps uncertainty | every core_clk, hclk and fb_clk path meets in both modes at SS, TT and FF in sign-off at both levels, and in flat timing across the hierarchy (own), except at the DAC pins (next row) | not yet built | met |
| DAC lane window | every bit within 25 ps of tx_fclkN at the pins, SS and FF | 26.3 to 26.8 ps at SS and 15.1 to 15.5 ps at FF, worst pin of each lane (own, flat). Sign-off deducts 10 ps of uncertainty and misses at the die pins by 9.15 ps (setup) and 10.27 ps (hold) at SS and by 2.7 and 1.7 ps at TT, and meets at FF. The partition misses its share by 14.1 and 13.6 ps at SS | not yet built | open |
| observation capture | 150 ps before and after each fb_clk edge, SS and FF | at least 23.5 ps to spare at SS (link 1 hold) and 76.9 ps at FF (own) | not yet built | met |
| core_clk skew | 100 ps | 88.4 ps at SS and 53.1 ps at FF, the spread of the late arrivals over every flop, with the DAC lane flops the earliest (specification, Power, DAC lane feed). From the earliest early to the latest late arrival with the derates it is 130.8 and 79.0 ps, which the target is not held to (specification, Budgets, Clock) (own) | not yet built | met |
| core_clk insertion | 600 ps | 403.5 ps at SS, 253.0 ps at FF (own) | not yet built | met |
| SLVT share | 25% of cells | 17.4% partition, 10.1% top, 15.9% block (own) | not yet built | met |
| partition utilization | 52% | 52.2%, spares included, cells 3555 um2 | not yet built | met |
| outline and pins | about twice as wide as tall, at most 97,000 um2, aspect 1.9 to 2.1, pins as placed by chip integration | 432 x 216 um, 93,312 um2, aspect 2.0 (sign-off goals). Die area, pins and pin order of both levels equal release 1.1's (`make pins-LEVEL`) | not yet built | met |
| top channels | 12 um | 4.0 um between partitions, east strip 11.7 um (own) | not yet built | met |
| layers | partitions M5, top M7, M8 and M9 power | sign-off routing passes at both levels, no router marker | not yet built | met |
| static IR drop | 3% a rail: 0.5% partition, 2.5% top | 0.22% partition, 1.51% top fed from supply bumps every 43.2 um a net (sign-off) | not yet built | met |
| latency | at most 24 cycles, equal on all lanes | 23 on every lane (bench, and RTL and routed netlist, own) | not yet built | met |
| throughput | 1 sample a cycle a branch | 1.0 (bench workload) | not yet built | met |
| correlation | one captured sample per two cycles | 2.0 cycles a sample | not yet built | met |
| page swap | same sample in both branches of an antenna | bench `commit` run | not yet built | met |
| coverage and mutants | the bench reaches the design | partition 100% lines and branches, mutants 28 of 30 and 20 of 20 (control). Top 99.25% lines, 98.25% branches, 29 of 30 and 17 of 20, with release 2.1's locked bench. The survivors are release 1.1's, each explained in Verification, Coverage and mutants (sign-off) | not yet built | met |
| spare cells | a group within reach of every register (plan: 40 um) | partition 12 groups, 228 cells, largest register distance 38.2 um. Top 42 groups, 798 cells (3.32% of its cells, above the usual 1 to 2% since its registers are sparse and move between the scratch and the real placement), none serving no register, largest register distance 28.8 um, one group (g41) added by the placement stage for an input register. REVISION 3 from its tie cells (`make spares-LEVEL`) | not yet built | met |
| cells | about 132,000 placed, plus macros | 4 x 22,561 + 24,045 = 114,289 routed (112,579 functional and 1,710 spare), 37 macros | not yet built | reported |

## Layout

| folder | contents |
|---|---|
| `doc/` | specification, interface description, integration notes, design review, release notes, DAC lane and latency reports |
| `rtl/` | SystemVerilog of both levels (`common`, `branch`, `top`) and the SRAM models |
| `tb/` | top-level testbench and its runs |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/` | model tests, generated vectors and other test inputs (`tests/cases/`) |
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

It runs the model tests, every bench run in the four-state simulator, the
function checks of both levels by the sign-off command (lock, design
description, bench, coverage and mutants, the two levels side by side), the
partition's flow through global placement with its floorplan checks (spare
flops counted apart from the chains) and equivalence proof, the constraint
checks before routing of both levels and the ECO's bad cases (`make
eco-bad`). It ends with a count of passed and failed steps. Stages are redone
when the content of their inputs changes.

`make signoff` rebuilds both levels from a clean checkout to GDS with their
hand-off views and runs the sign-off command on each, partition first. Before
the top's run it checks that the supply bumps in `signoff/dpd_top.bumps.toml`,
which sign-off takes as the top's supply sources, match the routed grid. Then
come the project's own checks (`own-checks-dpd_branch`, `own-checks-dpd_top`),
which measure what the command does not: flat timing across the hierarchy,
clock skew and insertion to every flop, the DAC lane skew, the observation
window, the SLVT share, utilization and channels, scan shift through every
chain, a four-state reset simulation and the latency on the routed netlist.
The spare cell reports (`spares-dpd_branch`, `spares-dpd_top`) come last.
Make ends with an error while the DAC windows are open.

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
`bumps-bad` show each check failing on damaged input. In release 3.0
`eco/series` is empty and the recorded hashes and register lists of `make
eco` are still release 2.1's, kept as the form for the next change. `make
eco` was not run on release 3.0.

Other targets: `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`,
`picture-routed-LEVEL`, `final-views-dpd_branch`, `pin-map`, `vectors`,
`model-test`.

Required tools: the `signoff` command (the project's sign-off, configured in
`signoff/`), and the tools named in `tools/README.rst`, with OpenROAD,
OpenSTA, KLayout's Python module, Verilator, Python 3 with NumPy and pytest,
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Open items

The rows of `signoff/pending` give each miss with its figure and cause. Open
in release 3.0:

- DAC pin windows at both levels. In the partition's worst path at SS, data
  and tx_fclk differ by about 16 ps before derating, from the XOR pin gate's
  arcs (its other input high or low) and the flops' rise and fall
  clock-to-output, and 5% OCV on the 100 ps of unshared path adds 10 ps.
  Because tx_fclk takes the same arcs, each side of the window sees the whole
  spread. Four lane layouts have missed the partition's share (run record of
  the DAC lane in pin rows, flow-038). The fourth computed seven candidates
  from Liberty. An XNOR driving the pin read 5 ps better but leaves the port
  without the buffer that sign-off asks for, and a clock-selected pin would
  lose the credit of the shared tree, so the release has the XOR lane with a
  BUFx5 pin buffer. No repair of a path mends the miss, so no timing ECO was
  made.
- At TT the die pins' setup side misses by 0.6 ps more than in release 2.1,
  although at SS it is slightly better.
- The partition's sign-off ends OPEN on that window, so the top's levels
  check is open too, and `signoff run --release` fails at both levels.
- The partition's clock tree has 9 levels against release 2.1's 7. The DAC
  lane leaf is fed two levels higher up to keep the DAC windows at release
  2.1's, which makes the lane flops the earliest registers, so the margins
  are thin: core_clk skew 88.4 ps at SS against 100, and the partition's port
  skew in sign-off 43.9 ps against 50.
- The top's spare group for a register that its placement moved (g41) came
  with 667 more hold buffers and 94 um2 more cell area at the top than the
  layout without it. This is not traced.
- The partition's macro power is the views' estimate (specification, Power).
- The release 3.0 hand-off manifest names commit a6fcbfd with the tree marked
  dirty by two report documents, not the build commit c806e8b. The views are
  those of flow-091 and flow-092 and pass the hand-off check, but the
  manifest should be written again from a clean tree.
- The bench is at sign-off's limit of 12 runs, and it cannot see a clock gate
  whose enable is stuck at one (Verification, Release 3.0 clock gates).
- A metal-only change of release 3.0 may again take M6 and M7 for long new
  nets. Keeping it below M6 needs a splice of scratch-routed wires into the
  routed database, which we have not written (integration notes, Release
  3.0).
- The supply bumps (every 43.2 um a net, 16 um pads on the M9 straps) are
  this block's assumption for the top's static drop. The chip's bump plan
  must match it, or the top's drop must be run again with the chip's bumps
  as sources.

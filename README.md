# Kinglet-DPD

Kinglet-DPD is the digital predistortion block of a Doherty base-station
transmitter, in ASAP7 at a 1.0 GHz core clock. It takes two antenna streams,
predistorts each for its carrier and its peaking amplifier with a
two-dimensional lookup table with three memory taps, and drives four on-die
DACs over forwarded-clock DDR links. A capture buffer and a correlation engine
give firmware what it needs to solve the table update. The block is four
hardened branch partitions (`dpd_branch`) inside a top (`dpd_top`).

![Routed top level: four branch partitions along the east edge, capture memory pairs beside the corridor, correlation memory in the south-west, spare cell groups in green (run flow-084)](doc/images/dpd_top_routed.png)

## Release 2.0

Release 2.0 is a new base release with release 1.2's function in its sources
and two additions for later fixes in the metal layers alone (run record
`runs/flow-079-release-2.0-spares.rst`):

- Function as release 1.2: the tap unit saturates to -32767..32767, and
  REVISION at 0x0054 reads 2. Its eight bits come from tie cells of their own
  (`u_control.u_revision.u_bit0..7` onto `u_control.revision[0..7]`), so a
  metal-only change can set any bit by rewiring it to a tie of the other
  value (specification, Floorplan, Spare cells).
- Spare cells: groups of 19 LVT cells (inverters, buffers, NAND2, NOR2, NOR3,
  AOI21, OAI21, AO21, AND5, OR5, XOR2, a scan flop and two ties), placed and
  fixed at the floorplan stage so that no register lies more than 40 um from
  a group: 12 groups (228 cells, 1.0%) in each partition and 42 (798 cells,
  3.5%) in the top's sparse own region, 1,710 in the block. Inputs tied,
  outputs free, the spare flops on the core_clk tree and off the scan chains,
  all named `spare_*`.
- Pins, pin order and outline are release 1.1's (and 1.2's) at both levels
  (`make pins-LEVEL` against release 1.1's DEFs: 230 and 325 pins the same).

`make signoff` from a clean clone at commit 9133604 built runs flow-083
(partition) and flow-084 (top), the DEFs of the working tree's flow-081 and
flow-082 byte for byte. The later commits, up to the one tagged
`release-2.0`, change only documents, records, the tools' notes and the
pending rows' text, so they rebuild the same layouts. Both levels end SIGNOFF OPEN, with only the DAC pin
windows of `signoff/pending` open (and at the top the levels check that
follows from the partition's open window). Against release 1.2 the die-pin
window is about 2 ps better at SS and TT and met at FF (-9.2/-10.9 ps at SS,
was -11.6/-12.9), the partition's own share moved 0.3 ps towards hold
(-14.1/-13.8 ps, was -14.5/-13.6), core_clk skew fell to 43.7 ps at SS and
the partition's static drop to 0.28%. The own checks give 3 of 3 on the
partition and 7 of 9 on the top, where flat timing and the DAC skew at SS
fail at the DAC pins alone; scan shift passes through all 13 chains, reset
passes, and the latency is 23 cycles on every lane. `make spares-LEVEL`
passes at both levels. The hand-off views (23 files, with a manifest naming
flow-083, flow-084 and commit 9133604, clean) passed `make handoff-check`, 29
of 29. The design is **not signed off**.

To rebuild release 2.0:

    git checkout release-2.0
    make signoff
    make handoff HANDOFF_RUN_dpd_branch=flow-083 HANDOFF_RUN_dpd_top=flow-084
    make lane-report latency-report REPORT_RUN="flow-083 flow-084"

## Earlier releases

| release | tag | how it was made | runs | rebuild |
|---|---|---|---|---|
| 1.0 | `release-1.0` | `make signoff` | flow-065, flow-066 | `git checkout release-1.0 && make signoff` |
| 1.1 | `release-1.1` | `make signoff`: supply bumps in the top's sign-off, denser M8/M9 mesh, 40 ps more hold in hand at the west inputs | flow-071, flow-072 (rebuilt as flow-073, flow-074) | `git checkout release-1.1 && make signoff` |
| 1.2 | `release-1.2` | `make eco`: a functional ECO on release 1.1's routed databases (rounders' low bound, REVISION reads 1), patches in `eco/` applied to a copy of the tree | flow-077, flow-078 | `git checkout release-1.2 && make eco HANDOFF_RUN_dpd_branch=flow-077 HANDOFF_RUN_dpd_top=flow-078` |

Release 1.1 rebuilt on a new machine gave every verdict and figure of
flow-071 and flow-072 (`runs/flow-075-eco-release-1.2.rst`); the sha256 of its
rebuilt DEFs and of release 2.0's are in the run records, so later builds can
be held to them. Each earlier release ends SIGNOFF OPEN on the DAC windows,
as release 2.0 does.

## Targets

Figures are from the release 2.0 runs (`make signoff` from a clean clone at
commit 9133604, runs flow-083 and flow-084; sign-off excerpts in
`runs/signoff/`). Figures marked "own" are from the project's own checks
(`doc/own_checks.rst`) or reports on the same layouts. Release 1.2's figures
(flow-077 and flow-078) are in the release 2.0 run record.

| target | limit | measured | status |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 30/10 ps uncertainty | every core_clk, hclk and fb_clk path meets in both modes at SS, TT and FF in sign-off at both levels, and in flat timing across the hierarchy (own); the DAC pins are the next row | met |
| DAC lane window | every bit within 25 ps of tx_fclkN at the pins, SS and FF | 26.7 to 27.2 ps at SS and 15.1 to 15.3 ps at FF, worst pin of each lane (own, flat); sign-off, which deducts 10 ps of uncertainty, misses by 9.2 ps (setup) and 10.9 ps (hold) at SS and 2.1 and 2.0 ps at TT at the die pins, and meets at FF; the partition misses its share by 14.1 and 13.8 ps at SS | open |
| observation capture | 150 ps before and after each fb_clk edge, SS and FF | met, at least 7.5 ps to spare at SS (link 0 hold; 14.9 ps in release 1.2) and 56.3 ps at FF (own) | met |
| core_clk skew | 100 ps | 43.7 ps at SS and 35.3 ps at FF, spread of the late arrivals over every flop; from the earliest early to the latest late arrival with the derates, 88.4 and 60.1 ps, which the target is not held to (specification, Budgets, Clock) (own) | met |
| core_clk insertion | 600 ps | 359.5 ps at SS, 226.4 ps at FF (own) | met |
| SLVT share | 25% of cells | 19.3% partition, 8.6% top, 17.1% block (own) | met |
| partition utilization | 52% | 52.0%, spares included | met |
| outline and pins | about twice as wide as tall, at most 97,000 um2, aspect 1.9 to 2.1; pins as placed by chip integration | 432 x 216 um, 93,312 um2, aspect 2.0 (sign-off goals); die area, pins and pin order of both levels equal release 1.1's (`make pins-LEVEL`) | met |
| top channels | 12 um | 4.0 um between partitions; east strip 11.7 um (own) | met |
| layers | partitions M5, top M7, M8 and M9 power | sign-off routing passes at both levels, no router marker | met |
| static IR drop | 3% a rail: 0.5% partition, 2.5% top | 0.28% partition; 1.57% top, fed from supply bumps every 43.2 um a net (sign-off) | met |
| latency | at most 24 cycles, equal on all lanes | 23 on every lane (bench; RTL and routed netlist, own) | met |
| throughput | 1 sample a cycle a branch | 1.0 (bench workload) | met |
| correlation | one captured sample per two cycles | 2.0 cycles a sample | met |
| page swap | same sample in both branches of an antenna | bench `commit` run | met |
| coverage and mutants | the bench reaches the design | partition 100% lines and branches, mutants 28 of 30 and 20 of 20; top 99.25% lines, 98.25% branches, 28 of 30 and 17 of 20; the survivors are release 1.1's, each explained in `doc/verification.rst` (sign-off) | met |
| spare cells | a group within reach of every register (plan: 40 um) | partition 12 groups, largest register distance 38.2 um; top 42 groups, 35.0 um; every input tied, outputs free, fixed (`make spares-LEVEL`) | met |
| cells | about 132,000 placed, plus macros | 4 x 22,394 + 23,016 = 112,592 routed: 110,882 functional and 1,710 spare; 37 macros (release 1.2: 4 x 22,362 + 22,283 = 111,731) | reported |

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
| `eco/` | the next ECO's patches to RTL, model, vectors and bench, applied in the order of `eco/series` (empty in release 2.0; release 1.2's are at its tag) |
| `scripts/` | the project's own checks and reports |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run table and records of the runs that decided something |

## Building and testing

The test command, which CI runs, is:

    make check

It runs the model tests, every bench run in the four-state simulator, the
function checks of both levels by the sign-off command (lock, design
description, bench, coverage and mutants), the partition's flow through
global placement with its floorplan checks (spare flops counted apart from
the chains) and equivalence proof, the constraint checks before routing of
both levels, and the ECO's bad cases (`make eco-bad`), and ends with a count
of passed and failed steps. The ECO's design and bench steps
(`eco-function-LEVEL`) judge a patched copy of the tree, so they return to CI
with the next ECO's patches; release 2.0's `eco/series` is empty. From a clean clone at commit 2fe472f it
took 20 minutes (1197 s, 12 passed, 0 failed), with the release's own checks
running beside it; at d5f4156, beside the release's top sign-off, 22 minutes.
Stages are redone when the content of their inputs changes.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on each, partition first, then the project's own checks
(`own-checks-dpd_branch`, `own-checks-dpd_top`), which measure what the
command does not: flat timing across the hierarchy, clock skew and insertion
to every flop, the DAC lane skew, the observation window, the SLVT share,
utilization and channels, scan shift through every chain, a four-state reset
simulation and the latency on the routed netlist, and last the spare cell
reports (`spares-dpd_branch`, `spares-dpd_top`). Before the top's run it
checks that the supply bumps in `signoff/dpd_top.bumps.toml`, which sign-off
takes as the top's supply sources, match the routed grid (`make bumps` writes
them from the routed DEF, `make bumps-table` prints the plan, `make bumps-bad`
shows the check failing). From a clean clone at commit 9133604 it took 110
minutes on 15 cores, beside a CI run for part of it (69 to 125 minutes over
the runs from clean clones that we have); both levels ended SIGNOFF OPEN with
28 passed, and of the own checks only flat timing and the DAC skew at SS
failed, both at the DAC pins alone (`doc/own_checks.rst`, Results), so make
ends with an error.

`make spares-LEVEL` writes the spare cell report of a routed level
(`scripts/spare_report.py`: groups, cells by kind and place, share, largest
register distance) and checks the mix, ties, free outputs, fixed places and
reach, and at the top the eight REVISION tie nets; `make spares-bad` shows it
failing on a spare input moved off its tie and on a REVISION bit without its
tie cell. `make spare-picture-LEVEL` draws the level with its spares marked
and a close-up of one group with every routing layer. `make pins-LEVEL
PINS_BEFORE_LEVEL=DEF` compares die area, pins and pin order with an earlier
release's DEF, and `make pins-bad` shows it failing.

`make eco` builds an ECO revision from a clean checkout: the release's
routed databases from its sources, the patched copy of the tree (`make
eco-tree`, in `build/eco/tree`, from the patches of `eco/series`), the
synthesis of the patched RTL and the registers it changes
(`eco-changes-LEVEL`), the ECO of both levels with the partition's views and
the GDS (`eco-flow`), sign-off of both ECO configurations from the copy's root
(`eco-signoff`), the own checks on the ECO layouts (`eco-own-checks`) and the
revision's hand-off views with their check (`eco-handoff`). Release 1.2 was
built so (at its tag, 130 minutes from a clean clone). In release 2.0 the
series is empty and the level scripts (`flow/eco_LEVEL.tcl`) still hold
release 1.2's edits, as the form that the next change replaces; that change
can use the spare cells and keep the base layers.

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
  switch within 26.7 to 27.2 ps of tx_fclk at SS, against 25 ps. No repair
  of a path mends the miss, so no timing ECO was made.
- The partition's sign-off ends OPEN on that window, so the top's levels
  check is open too, and `signoff run --release` fails at both levels.
- Release 2.0's DAC figures are not all at or better than release 1.2's: the
  lane cells stand where they did, but the rebuilt clock trees moved the
  partition's window 0.3 ps towards hold (hold side 13.8 ps short at SS, was
  13.6) and lane 2's flat skew at SS is 27.2 ps (was 26.9), while the worst
  miss at each level improved (run record, Release 1.2 against 2.0).
- The observation capture hold at SS has 7.5 ps to spare on link 0 (14.9 ps
  in release 1.2); a spare group of the east strip stands just outside the
  link pins' keep-out, and was not shown to be the cause. The hand-off check's
  own timing of the delivered views, which only asks that each mode and
  corner times, reads shift-mode hold -12.4 ps at FF at an observation capture
  flop of link 1 (`obs1_data[1]`), where sign-off reads +3.7 ps on that path
  and release 1.2's views read +2.0 ps; the difference was not traced.
- The top's spares are 3.5% of its cells, above the usual 1 to 2%: its own
  region is large for its logic and the plan bounds distance, not density.
  The spare cells have not yet served a change; the plan's worked example was
  counted on the cell mix, not routed.
- The ECO stage's level scripts and sign-off configurations still describe
  release 1.2's change; the next change replaces them. Its sign-off runs from
  the patched copy of the tree, where the lock check reads N/A; the copy's
  limits are the tree's, since the copy refuses any patch outside the
  sources, model, vectors, bench and design files.
- The supply bumps (every 43.2 um a net, 16 um pads on the M9 straps) are
  this block's assumption for the top's static drop; the chip's bump plan
  must match it or be run again as the sources.

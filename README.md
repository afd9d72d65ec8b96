# Kinglet-DPD

Kinglet-DPD is the digital predistortion block of a Doherty base-station
transmitter, in ASAP7 at a 1.0 GHz core clock. It takes two antenna streams,
predistorts each for its carrier and its peaking amplifier with a
two-dimensional lookup table with three memory taps, and drives four on-die
DACs over forwarded-clock DDR links. A capture buffer and a correlation engine
give firmware what it needs to solve the table update. The block is four
hardened branch partitions (`dpd_branch`) inside a top (`dpd_top`).

![Routed top level: four branch partitions along the east edge, capture memory pairs beside the corridor, correlation memory in the south-west, spare cell groups in green (release 3.0, run flow-092)](doc/images/dpd_top_routed.png)

## Release 3.0

Release 3.0 is a base release with release 2.1's function and less power
(specification, Power; run record `runs/flow-089-release-3.0-power.rst`):

- Clock gates (the clock-gate wrapper, sized to ICGx4 by the layout) in front
  of every table macro's write clock, each capture macro's clock and the
  correlation macro's clock, enabled by registers that reset low; in shift
  mode every gate is open. The registers' clock tree is built again.
- The partition's DAC lane leaf is fed two tree levels above its leaf, so the
  lane flops come 52 ps earlier behind the partition's clock pin; the lane's
  cells, places and pin paths are release 2.1's (specification, Power, DAC
  lane feed).
- The top's observation capture flops stand firm in the rows of their pins on
  leaves of their own, and its spare groups stand only where registers are
  (specification, Floorplan, Spare cells).
- Sign-off configurations hold power goals (partition 58.0 mW, top 258.0 mW)
  below the release's targets of 72.0 and 330.0 mW; the ECO configuration of
  release 2.1 is the variant `dpd_top-eco`, whose figures are recorded apart.

Measured (`make signoff` from a clean clone at c806e8b, runs flow-091 and
flow-092): the partition draws 56.33 mW at TT (release 2.1: 77.90) and the
block 256.12 mW (release 2.1: 355.69), against targets of 72.0 and 330.0.
Both levels end SIGNOFF OPEN on the DAC windows alone (and the top's levels
check, which follows the partition), 28 passed at each level. The DAC windows
are no worse than release 2.1's: the partition reads -14.115/-13.625 ps at SS
(release 2.1: -14.116/-13.787), the die pins -9.15/-10.27 ps at SS
(-9.18/-10.92) and meet at FF. Of the own checks only flat timing and the DAC
skew at SS fail, both at the DAC pins alone; the core_clk skew at SS is 88.4
ps against the limit of 100 (release 2.1: 43.7), the cost of the lane feed.
Pins, pin order and outline of both levels equal release 1.1's. The design
is **not signed off**: the DAC windows stay open as in every release.

## Release 2.1

Release 2.1 is a metal-only change of release 2.0's top, made from its spare
cells on the routed database (run record `runs/flow-085-eco-release-2.1.rst`;
specification, Release 2.1 ECO):

- STATUS bit 5 (clear done, RW1C) is set on the edge at which a correlation
  clear ends, together with the fall of STATUS bit 11, so firmware need not
  poll. IRQ_EN bit 5 enables it into `irq`, and REVISION reads 3. Releases
  2.0 and earlier read both bits as zero (`doc/interface.rst`).
- 20 spare cells of five groups next to the control unit and the correlation
  accumulator carry the change, two of them spare flops that became
  `status[5]` and `irq_enable[5]`; REVISION bit 0's reader takes bit 1's tie
  net. No cell was added, removed, moved or resized, and the fill is
  unchanged. The spare flops stay off the scan chains.
- Masks: the top's M2 to M7 and V1 to V6 change; M1, V0, M8, M9, V7 to V9 and
  every base layer are release 2.0's (`make masks-LEVEL`). The partition is
  release 2.0's byte for byte.

`make eco` from a clean clone (runs flow-087 and flow-088; the release's
layouts were built there first, and held to release 2.0's recorded sha256)
ends with both levels SIGNOFF OPEN on the DAC window rows of
`signoff/pending` alone (and the top's levels check that follows from the
partition's), with 27 passed on the partition and 28 at the top. The top's
run within `make eco` failed the record check on its excepted endpoints (2224
against release 2.0's 2220); with that figure renewed in `runs/signoff.csv`
the top's sign-off was run again in the clone. At the top, frozen passes 8 of 8
(base layers, pins, pin order, outline, clock tree, M8, V8, M9), the goals
read 0 cells added, removed, moved or resized and 48 nets rerouted (at most
55), and equiv and rtl pass against the patched RTL. The DAC window figures
equal release 2.0's to the femtosecond. The worst new path keeps 368.6 ps of
setup at SS and 59.2 ps of hold at FF. The own checks give release 2.0's figures: 3 of 3 on the partition and 7
of 9 on the top, where flat timing and the DAC skew at SS fail at the DAC
pins alone; scan shift passes through all 13 chains, reset passes, and the
latency is 23 cycles on every lane. The spare report shows 20 spares taken
and 778 left at the top, REVISION 3 read from tie cells, and the mask
comparison passes at both levels. The hand-off views (23 files, with a
manifest naming flow-087, flow-088 and commit 8600d83, clean) passed `make
handoff-check`, 29 of 29. The design is **not
signed off**.

To rebuild release 2.1:

    git checkout release-2.1
    make eco HANDOFF_RUN_dpd_branch=flow-087 HANDOFF_RUN_dpd_top=flow-088
    make eco-reports ECO_REPORT_RUN="flow-087 flow-088"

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

## Releases

| release | tag | how it was made | runs | rebuild |
|---|---|---|---|---|
| 1.0 | `release-1.0` | `make signoff` | flow-065, flow-066 | `git checkout release-1.0 && make signoff` |
| 1.1 | `release-1.1` | `make signoff`: supply bumps in the top's sign-off, denser M8/M9 mesh, 40 ps more hold in hand at the west inputs | flow-071, flow-072 (rebuilt as flow-073, flow-074) | `git checkout release-1.1 && make signoff` |
| 1.2 | `release-1.2` | `make eco`: a functional ECO on release 1.1's routed databases (rounders' low bound, REVISION reads 1), patches in `eco/` applied to a copy of the tree | flow-077, flow-078 | `git checkout release-1.2 && make eco HANDOFF_RUN_dpd_branch=flow-077 HANDOFF_RUN_dpd_top=flow-078` |
| 2.0 | `release-2.0` | `make signoff`: a base release with spare cells and a REVISION on tie cells (above) | flow-083, flow-084 | `git checkout release-2.0 && make signoff` |
| 2.1 | `release-2.1` | `make eco`: a metal-only ECO of release 2.0's top from spare cells (STATUS bit 5, REVISION 3) | flow-087, flow-088 | `git checkout release-2.1 && make eco HANDOFF_RUN_dpd_branch=flow-087 HANDOFF_RUN_dpd_top=flow-088` |
| 3.0 | `release-3.0` | `make signoff`: a base release with gated macro clocks (above) | flow-091, flow-092 | `git checkout release-3.0 && make signoff HANDOFF_RUN_dpd_branch=flow-091 HANDOFF_RUN_dpd_top=flow-092` |

Release 1.1 rebuilt on a new machine gave every verdict and figure of
flow-071 and flow-072 (`runs/flow-075-eco-release-1.2.rst`); the sha256 of its
rebuilt DEFs and of release 2.0's are in the run records, so later builds can
be held to them, and those of release 3.0 (partition 51aa2b7d..., top
64d4b046...) are in its run record. Every release ends SIGNOFF OPEN on the
DAC windows. The tags point at these commits, so that a clone without tags can
check them out: `release-1.0` 0457f43, `release-1.1` c898ba4, `release-1.2`
55fc3fe, `release-2.0` 601a8a8, `release-2.1` 717df52, `release-3.0` 3e9394f.

## Targets

Figures are from the release 3.0 runs (`make signoff` from a clean clone at
commit c806e8b, runs flow-091 and flow-092; sign-off excerpts in
`runs/signoff/`). Figures marked "own" are from the project's own checks
(`doc/own_checks.rst`) or reports on the same layouts. The release's own
targets (power, and everything else at least as release 2.1) are in the
specification, Power, Release 3.0 plan.

| target | limit | measured | status |
|---|---|---|---|
| power (release 3.0) | partition at most 72.0 mW, block at most 330.0 mW at TT on the workload (release 2.1: 77.90 and 355.69) | partition 56.33 mW, block 256.12 mW (sign-off; goals 58.0 and 258.0) | met |
| core clock | 1.0 GHz at SS, 5% OCV, 30/10 ps uncertainty | every core_clk, hclk and fb_clk path meets in both modes at SS, TT and FF in sign-off at both levels, and in flat timing across the hierarchy (own); the DAC pins are the next row | met |
| DAC lane window | every bit within 25 ps of tx_fclkN at the pins, SS and FF | 26.3 to 26.8 ps at SS and 15.1 to 15.5 ps at FF, worst pin of each lane (release 2.1: 26.7 to 27.2 and 15.1 to 15.3) (own, flat); sign-off, which deducts 10 ps of uncertainty, misses by 9.15 ps (setup) and 10.27 ps (hold) at SS and 2.7 and 1.7 ps at TT at the die pins, and meets at FF (release 2.1: 9.2 and 10.9 ps at SS); the partition misses its share by 14.1 and 13.6 ps at SS (release 2.1: 14.1 and 13.8) | open |
| observation capture | 150 ps before and after each fb_clk edge, SS and FF | met, at least 23.5 ps to spare at SS (link 1 hold; release 2.1: 7.5 ps on link 0) and 76.9 ps at FF (own) | met |
| core_clk skew | 100 ps | 88.4 ps at SS and 53.1 ps at FF (release 2.1: 43.7 and 35.3), spread of the late arrivals over every flop; the DAC lane flops are the earliest (specification, Power, DAC lane feed); from the earliest early to the latest late arrival with the derates, 130.8 and 79.0 ps, which the target is not held to (specification, Budgets, Clock) (own) | met |
| core_clk insertion | 600 ps | 403.5 ps at SS, 253.0 ps at FF (release 2.1: 359.5 and 226.4) (own) | met |
| SLVT share | 25% of cells | 17.4% partition, 10.1% top, 15.9% block (release 2.1: 19.3, 8.6 and 17.1) (own) | met |
| partition utilization | 52% | 52.2%, spares included; cells 3555 um2 (release 2.1: 52.0%) | met |
| outline and pins | about twice as wide as tall, at most 97,000 um2, aspect 1.9 to 2.1; pins as placed by chip integration | 432 x 216 um, 93,312 um2, aspect 2.0 (sign-off goals); die area, pins and pin order of both levels equal release 1.1's (`make pins-LEVEL`) | met |
| top channels | 12 um | 4.0 um between partitions; east strip 11.7 um (own) | met |
| layers | partitions M5, top M7, M8 and M9 power | sign-off routing passes at both levels, no router marker | met |
| static IR drop | 3% a rail: 0.5% partition, 2.5% top | 0.22% partition; 1.51% top, fed from supply bumps every 43.2 um a net (sign-off) | met |
| latency | at most 24 cycles, equal on all lanes | 23 on every lane (bench; RTL and routed netlist, own) | met |
| throughput | 1 sample a cycle a branch | 1.0 (bench workload) | met |
| correlation | one captured sample per two cycles | 2.0 cycles a sample | met |
| page swap | same sample in both branches of an antenna | bench `commit` run | met |
| coverage and mutants | the bench reaches the design | partition 100% lines and branches, mutants 28 of 30 and 20 of 20 (control); top 99.25% lines, 98.25% branches, 29 of 30 and 17 of 20, with release 2.1's locked bench (release 2.1: the same but 28 of 30 at the top); the survivors are release 1.1's, each explained in `doc/verification.rst` (sign-off) | met |
| spare cells | a group within reach of every register (plan: 40 um) | partition 12 groups, 228 cells, largest register distance 38.2 um; top 42 groups, 798 cells (3.32% of its cells, above the usual 1 to 2% since its registers are sparse and move between the scratch and the real placement), none serving no register, largest register distance 28.8 um, one group (g41) added by the placement stage for an input register; REVISION 3 from its tie cells (`make spares-LEVEL`) | met |
| cells | about 132,000 placed, plus macros | 4 x 22,561 + 24,045 = 114,289 routed: 112,579 functional and 1,710 spare; 37 macros (release 2.1: 4 x 22,394 + 23,016 = 112,592) | reported |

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
| `eco/` | release 2.1's patches to RTL, model and bench, applied in the order of `eco/series` to a copy of the tree (release 1.2's are at its tag) |
| `scripts/` | the project's own checks and reports |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run table and records of the runs that decided something |

## Building and testing

The test command, which CI runs, is:

    make check

It runs the model tests, every bench run in the four-state simulator, the
function checks of both levels by the sign-off command (lock, design
description, bench, coverage and mutants; the two levels side by side), the
design and bench of release 2.1's patched copy at the top
(`eco-function-dpd_top`), the partition's flow through global placement with
its floorplan checks (spare flops counted apart from the chains) and
equivalence proof, the constraint checks before routing of both levels, and
the ECO's bad cases (`make eco-bad`), and ends with a count of passed and
failed steps. From a clean clone at commit 3e9394f (`release-3.0`) it took 8
minutes (469 s, 11 passed, 0 failed) on a quiet machine, and 6 minutes at
a6fcbfd beside the release's report runs; the later commits change only
documents. Stages are redone when the content of their inputs
changes.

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
shows the check failing). From a clean clone at commit c806e8b (release 3.0,
runs flow-091 and flow-092) it took 43 minutes on 15 cores, beside own checks
of a trial clone for part of it (41 to 45 minutes over the three clean clones
of release 3.0, 69 to 125 minutes for earlier releases); both levels ended
SIGNOFF OPEN with 28 passed, and of the own checks only flat timing and the
DAC skew at SS failed, both at the DAC pins alone (`doc/own_checks.rst`,
Results), so make ends with an error.

`make spares-LEVEL` writes the spare cell report of a routed level
(`scripts/spare_report.py`: groups with their registers within reach, taken
and remaining cells by kind, places, share, largest register distance) and
checks the mix, ties, free outputs, fixed places and reach, and at the top
that every REVISION reader is driven by a tie of its bit's value
(`REVISION_VALUE`, 2 by default; `SPARES_BASE_LEVEL` holds every spare to an
earlier release's place). `make spares-bad` shows it failing on a spare input
moved off its tie, a REVISION bit without its tie, a moved spare and a wrong
revision value. `make masks-LEVEL MASKS_BEFORE_LEVEL=GDS` compares a level's
GDS with an earlier release's layer by layer and passes only where metal and
via layers alone differ; `make masks-bad` shows it failing on a moved cell. `make spare-picture-LEVEL` draws the level with its spares marked
and a close-up of one group with every routing layer. `make pins-LEVEL
PINS_BEFORE_LEVEL=DEF` compares die area, pins and pin order with an earlier
release's DEF, and `make pins-bad` shows it failing.

`make eco` built release 2.1 at its tag (`release-2.1`), from a clean checkout: release 2.0's routed
databases from the sources, held to their recorded sha256
(`eco-release-check`), the patched copy of the tree (`make eco-tree`, in
`build/eco/tree`, from the patches of `eco/series`), the synthesis of the
patched top and the registers it changes (`eco-changes-dpd_top`), the
partition as released and the top's metal-only ECO with its GDS (`eco-flow`,
`flow/eco_dpd_top.tcl`), sign-off from the copy's root (`eco-signoff`: the
partition with its release configuration, the top with
`signoff/dpd_top_eco.toml`), the own checks on the ECO layouts
(`eco-own-checks`), the spare report and the mask comparison against release
2.0 (`eco-spares-masks`) and the revision's hand-off views with their check
(`eco-handoff`). `make eco-reports` writes the lane and latency reports of
the ECO layouts, and `make eco-picture-dpd_top` the pictures of the change.
From a clean clone, with release 2.0's layouts already built there (24
minutes), `make eco` took 99 minutes on 15 cores, most of it the two
sign-off runs and the own checks; its top sign-off failed only the record
check until the record was renewed, and was run again there (run record). Release 1.2 was built the same way at its tag. From release 3.0 the ECO patch list `eco/series` is empty, since release 2.1's function is in the sources; `make eco` was not run on release 3.0.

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

- Release 3.0: the partition's tree has 9 levels against release 2.1's 7;
  the DAC lane leaf is fed two levels higher up to keep the DAC windows at
  release 2.1's, which makes the lane flops the earliest registers: core_clk
  skew 88.4 ps at SS against 100, and the partition's port skew in sign-off
  43.9 ps against 50. The die pins' setup side at SS is 0.03 ps better than
  release 2.1's, at TT 0.6 ps worse (-2.7 against -2.1 ps). The top's spare
  group for a register that its placement moved (g41) came with 667 more
  hold buffers and 94 um2 more cell area at the top than the layout without
  it, not traced. The partition's macro power is the views' estimate
  (specification, Power).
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
- Release 2.0's DAC figures (release 2.1's are the same) are not all at or better than release 1.2's: the
  lane cells stand where they did, but the rebuilt clock trees moved the
  partition's window 0.3 ps towards hold (hold side 13.8 ps short at SS, was
  13.6) and lane 2's flat skew at SS is 27.2 ps (was 26.9), while the worst
  miss at each level improved (run record, Release 1.2 against 2.0).
- The observation capture hold at SS has 7.5 ps to spare on link 0 (14.9 ps
  in release 1.2). Traced in the release 2.1 run record: at global placement
  two capture flops of link 0 moved onto a clock leaf at the far edge of the
  receiver region, about 19 ps later, pushed by spare group g10 just below
  the link pins' keep-out. No cell may move in a metal-only release; the next
  base release should place each link's capture flops by script on one leaf
  beside its pins and widen the spare keep-out to their rows.
- Release 2.0's delivered hand-off SDC counted the input budgets from a
  reference register picked without the tree's wires, so timing those views
  read shift hold -12.4 ps at FF on link 1 where sign-off reads +3.7 ps. The
  hand-off SDC is now written after extraction; release 2.1's views read
  +2.9 ps at worst in shift at FF, and the hand-off check passes 29 of 29.
- Five of the top's 42 spare groups (g12, g17, g27, g32, g37, the west
  column) serve no register; they stay, since no cell may move. The top's
  spares are 3.5% of its cells, above the usual 1 to 2%. The next base
  release's plan should place groups only where registers are in reach.
- Release 2.1's two new registers are spare flops off the scan chains. They
  load functional data in shift and feed `irq_level` and bit 5 of the bus
  response, so a test program for 2.1 must treat them as non-scan flops and
  hold `rst_n` low in the last shift cycle (integration notes, Scan); the
  project has no pattern set, so this was not simulated.
- Release 2.1 changes twelve masks, M2 to M7 and V1 to V6: the router took M6
  and M7 for the three long new nets even with their global routes held
  below, and holding those layers would need the special-net splice that we
  did not write. Its sign-off runs from the patched copy of the tree, where
  the lock check reads N/A; the copy's limits are the tree's, since the copy
  refuses any patch outside the sources, model, vectors, bench and design
  files.
- `runs/signoff.csv` holds release 2.1's excepted endpoints at the top
  (2224). `make signoff` on this tree rebuilds release 2.0's layouts byte for
  byte, but its record check then reads 2220 against 2224; at the tag
  `release-2.0` the record is release 2.0's. The bench is at sign-off's limit
  of 12 runs.
- The supply bumps (every 43.2 um a net, 16 um pads on the M9 straps) are
  this block's assumption for the top's static drop; the chip's bump plan
  must match it or be run again as the sources.

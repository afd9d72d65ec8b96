Release 4.2: the top's clock feed, root and row ends; port buffers after repair
===============================================================================

Release 4.1 mended four design faults but left figures worse than release
4.0's: the three-tap top's register tree came out 10 levels deep (core_clk
skew 106.8 ps at SS, over the limit of 100, and insertion 483.1 ps), sign-off
missed one scan input path into a partition by 5.2 ps, and the derivative's
top failed sign-off's port-buffer rule at ``ant1_tdata[24]``. Release 4.2
changes only the top's layout scripts. The RTL, the constraints and both
partitions are release 4.1's, and the partitions' layouts are release 4.1's
byte for byte. All layouts were built with 8 threads, the trials with 5 to 7
(trial figures are from runs at a fixed count, repeated exactly).

Causes
------

Register tree depth. The tree builder balances the top's registers against
a partition's clock pin plus the insertion delay of its timing model, and
pads every branch to the slowest. On release 4.1's placement it put the
partitions' pins 47 ps later than on release 4.0's (186 against 139 ps in its
own estimate), so it padded the registers to 485 ps. We ran the tree stage
alone on swapped inputs:

========================================  ======  ===========================
tree stage on                             levels  builder's latency (ps)
========================================  ======  ===========================
release 4.1 placement, 4.1 views          10      186 to 485
release 4.1 placement, 4.0 views          10      173 to 459
release 4.0 placement, 4.1 views          9       140 to 386
release 4.0 placement, 4.0 views          8       139 to 398
release 4.1 placement, partitions off     7       308 to 354 (registers only)
========================================  ======  ===========================

The placement's upper tree set the depth, not the partitions' views. The
builder had also stood its root buffer 84 um from the ``core_clk`` pin, whose
driving cell in the SDC (BUFx4) took 34 ps at SS to reach it (6 ps in
release 4.0, with the root at the pin).

Port buffer. At the derivative top's global route, setup repair removed the
hold buffer that the clock tree stage had put between ``ant1_tdata[24]`` and
its port buffer, and the port buffer with it, so the port met two gates.

Changes
-------

* The partitions' clock pins hang on a feed of their own from the clock port,
  built before the tree: a BUFx12f leaf at each partition's west edge, level
  with its pin, under one BUFx16f at their centre. The builder counts the
  time behind the design's own buffers, so it balances the registers against
  the feed and the partitions' insertion.
* The root buffer moves to the ``core_clk`` pin once the tree stands.
* The top's core_clk buffers and the feed's node keep one M5 strap pitch
  (10.8 um) from a row's end, or stand in the middle of a shorter row.
* After each setup repair (tree stage, global route), a port that meets a gate
  other than a buffer or a partition gets a buffer back at its pin. On
  release 4.1's derivative top it restored ``ant1_tdata[24]``, and sign-off's
  electrical check passed (13 of 13). On the release layouts it found no port
  to mend.

Trials
------

Each trial is the top from the clock tree stage on, with release 4.1's
partitions; skew and insertion come from the own clock tree check (flat), the
die-pin window from sign-off's slack check, the drop from sign-off's ir check.

====================================  ===========  ===========  ============  ==============
three-tap top                         skew SS/FF   insertion    die pins SS   drop
                                      (ps)         SS/FF (ps)   (ps)          (%)
====================================  ===========  ===========  ============  ==============
release 4.0 (flow-097)                88.4/53.1    403.5/253.0  -9.15/-10.27  1.51
release 4.1 (flow-101)                106.8/66.3   483.1/310.1  -7.81/-8.47   1.31
partitions hung after the tree, fed   193.1/111.4  493.9/296.6  (not run)     (not run)
two levels below the port (nearest
buffer up to 244 um away)
hung after the tree on a feed of      165.6 (SS)   465.1 (SS)   (not run)     (not run)
three levels, one and two levels      236.3 (SS)   531.9 (SS)
below the port
feed before the tree, BUFx12f leaves  78.2/39.3    409.1/249.9  -7.78/-8.89   (not run)
over the pins, BUFx16f node
BUFx24 leaves and node                107.4 (SS)   449.1 (SS)   (not run)     (not run)
BUFx16f leaves                        78.8 (SS)    411.5 (SS)   (not run)     (not run)
BUFx16f leaves, BUFx12f node          78.5 (SS)    412.7 (SS)   (not run)     (not run)
leaves at the partitions' west edge   79.6 (SS)    407.7 (SS)   -7.70/-8.76   (not run)
and root at the pin                   80.2/42.2    389.6/245.8  -7.67/-8.72   2.13
and every tree off row ends, short    79.9/45.6    395.8/250.1  -7.74/-8.75   2.05 (a)
rows left as they were
and every tree off row ends, short    79.1/49.1    393.1/247.9  -7.87/-8.80   1.11 (a)
rows to their middle
and core_clk alone off row ends       83.2/51.2    395.4/249.5  -7.63/-8.73   1.20 (a), 1.41
(release 4.2, flow-105)
====================================  ===========  ===========  ============  ==============

===================================  ==========  ===========  ============  ==============  =========
two-tap top                          skew SS/FF  insertion    die pins SS   drop            capture
                                     (ps)        SS/FF (ps)   (ps)          (%)             hold (ps)
===================================  ==========  ===========  ============  ==============  =========
release 4.0 (flow-099)               90.5/55.0   456.2/288.1  -8.76/-10.16  1.32            32.7
release 4.1 (flow-103)               78.1/66.7   454.4/309.5  -9.52/-10.84  1.39            29.5
feed with leaves over the pins       105.5 (SS)  413.3 (SS)   (not run)     (not run)       (not run)
leaves at the partitions' west edge  78.3/40.6   377.0/222.2  -9.49/-10.78  (not run)       (not run)
and root at the pin                  77.1/40.4   360.6/218.2  -9.57/-10.85  1.31            28.5
and every tree off row ends, short   85.9/49.9   372.9/229.6  -9.58/-10.98  1.13 (a)        34.6
rows left as they were
and every tree off row ends, short   73.8/42.0   361.8/222.6  -9.65/-10.80  1.06 (a)        19.1
rows to their middle
and core_clk alone off row ends      72.8/41.4   360.5/221.9  -9.62/-10.76  1.15 (a), 1.37  31.0
(release 4.2, flow-107)
===================================  ==========  ===========  ============  ==============  =========

With the leaves placed over the partitions' pins, the legaliser put two of
the derivative's leaves east of their partitions, 68 ps late. With every
tree's buffers moved off the row ends, the feedback clocks' trees, which are
built for the capture window, moved too, and the derivative's capture hold
fell to 19.1 ps; the release moves core_clk's alone. Between the last three
rows of each table the capture hold of the three-tap top read 27.1, 24.8 and
20.0 ps at SS, so the layout moves it by several ps either way; release
4.2's 20.0 ps is below release 4.0's 23.5 ps.

Release runs
------------

``make signoff-config`` and ``make taps2-signoff-config`` ran side by side in
a clone at commit 5a47eac with an empty build folder, as flow-104 to
flow-107. The partitions' DEFs are release 4.1's (543dbf78..., 4f818141...),
and the tops' DEFs equal those of the last trials.

==========  ================  ==============================================================
run         level             sign-off
==========  ================  ==============================================================
flow-104    dpd_branch        OPEN on the DAC window, 28 passed
flow-105    dpd_top           OPEN on the DAC windows and levels, 28 passed
flow-106    dpd_branch-taps2  OPEN on the DAC window, 27 passed
flow-107    dpd_top-taps2     OPEN on the DAC windows and levels, 27 passed
==========  ================  ==============================================================

=============================  ================  ================  ================  ================
figure (SS unless named)       three taps, 4.0   three taps, 4.2   two taps, 4.0     two taps, 4.2
=============================  ================  ================  ================  ================
partition window (ps)          -14.115/-13.625   -14.147/-13.079   -14.356/-13.137   -14.267/-13.190
die-pin window (ps)            -9.15/-10.27      -7.63/-8.73       -8.76/-10.16      -9.62/-10.76
die-pin window at TT (ps)      -2.7/-1.7         -1.70/-0.46       -2.5/-1.3         -2.71/-1.51
lane window, own (ps)          26.3 to 26.8      26.1 to 26.4      26.3 to 26.7      26.2 to 26.4
lane window at FF, own (ps)    15.1 to 15.5      15.1              14.9 to 15.2      15.2 to 15.3
core_clk skew SS/FF, own (ps)  88.4/53.1         83.2/51.2         90.5/55.0         72.8/41.4
insertion SS/FF, own (ps)      403.5/253.0       395.4/249.5       456.2/288.1       360.5/221.9
power, partition/block (mW)    56.33/256.12      56.17/255.33      32.02/158.31      32.01/158.23
IR drop, partition/top (%)     0.22/1.51         0.43/1.41         0.25/1.32         0.21/1.37
capture hold SS/FF, own (ps)   23.5/76.9         20.0/75.2         32.7/84.1         31.0/83.4
SLVT top/block, own (%)        10.1/15.9         6.8/14.1          8.2/12.5          4.8/11.5
flat timing at FF, DAC pins    not stated        -0.1              -0.2              -0.3
mutants, top (all, control)    29/30, 17/20      29/30, 17/20      28/30, 17/20      28/30, 17/20
=============================  ================  ================  ================  ================

The trial drops marked (a) came from sign-off's ir check run alone on the trial
layouts without the partitions' power (the top's own 30.2 to 30.8 mW), so
they read lower than a whole run: the release layouts read 1.41% and 1.37% in
their whole runs, against 1.20% and 1.15% in the trials on the same DEFs. The release
row-end rule was chosen on the first of those figures, and the derivative's
whole-run drop is 0.05 points above release 4.0's. The message of commit 5a47eac
gives the three-tap trial as 1.11%, which is the figure of the trial before
it; that trial read 1.20%, and neither trial figure counts the partitions.

Own checks: flat timing and the DAC skew fail at the DAC pins alone in both
configurations (7 of 9 at each top), every partition passes 3 of 3.
``make handoff-check`` passed 29 of 29 in each configuration. ``make
pins-LEVEL`` against release 4.0's DEFs passed at all four levels (die area,
pins and pin order). The routed pictures are ``doc/images/dpd_top_routed.png``
(flow-105) and ``doc/images/dpd_top_taps2_routed.png`` (flow-107).

Release 4.1 had 10 levels in the three-tap register tree; release 4.2's
figures against release 4.0's are in README (Targets, Open items). Not done:
no partition was laid out again or ECOed for the partitions' small misses
(window 0.03 and 0.05 ps, the three-tap drop at a row end beside a table
macro, spare distances), and no layout was chosen for the capture hold
margin, which the trials show moving by several ps from layout to layout.
The sign-off records were not renewed, since the record checks passed.

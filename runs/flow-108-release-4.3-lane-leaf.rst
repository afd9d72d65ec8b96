Release 4.3: the DAC lane leaf, the feedback roots, the partition tree
======================================================================

Release 4.2 left some figures worse than release 4.0's: the partitions' DAC
windows (three-tap setup side, derivative hold side), the three-tap partition's
static drop, the derivative's die-pin windows, the tops' capture hold margins
and the derivative top's drop. Release 4.3 changes the layout scripts of both
levels; the RTL and the constraints are release 4.1's. All layouts were built
with 8 threads, the trials with 5 to 7 (each trial's figures come from a run
at a fixed count, and the stages repeat exactly at it).

Causes
------

DAC lane leaf. The partition's 36 lane flops hang on one leaf buffer, which
the clock tree stage put at the flops' middle but left movable. The lane's
pin paths fill their rows (they are firm), so the legaliser took the leaf to
the first free sites, 6 um north of the lane, in both configurations. On the
leaf's net the flops of the far end of the lane were clocked 1.1 ps after those
of the near end (derivative, SS, trial on release 4.2's placement), with
tx_fclk's flops in the middle between them: the far pins set the window's
setup side and the near pins its hold side.

Capture hold. Each feedback clock's root stood at the middle of its register
leaves, 46 to 55 um south of its fb_clk pin, while the capture leaves hang on
the root's net beside the pin. The capture clock ran that wire out and back:
link 0's capture flops were clocked 132.5 ps after the pin at SS in release 4.2
(20.0 ps of hold).

Three-tap partition drop. The worst point (3.04 mV, 0.43%) was a leaf's
upper buffer, ``clkbuf_5_11__f_core_clk``, at a row's west end beside a table
macro: the drop fell to 1.6 mV 1.5 um into the row, so the rail reached the
first strap from one side only.

Derivative die pins. The partition's timing view carries the clock path from
the partition's clock pin in each DAC arc, and the top times the view's
longest data arc against its shortest tx_fclk arc. Release 4.2's view put 0.7
ps more between them than release 4.0's (22.2 against 21.5 ps on the worst
lane at SS).

Changes
-------

* The lane leaf stands firm in the row at the lane flops' middle height, as
  near their middle as the row's lane cells leave room (both configurations).
* The partitions' core_clk tree buffers keep one strap pitch (2.7 um) from a
  row's end, as the top's keep 10.8 um.
* The gain table's activity gate takes ICGx4 in the three-tap block, as in the
  derivative since release 4.0: the three-tap tree loses a level.
* The derivative's lane leaf is fed two tree levels up, as the three-tap
  block's.
* After the detailed route's reroute of rule-breaking nets, one more repair
  round runs where a hold slack (the DAC ports left out) lies under the
  routed margin.
* Each feedback clock's root stands firm on the free sites nearest its pin.

Trials
------

Each trial laid out both levels from the clock tree stage on (the partitions
from release 4.2's placement). Partition and die-pin windows come from
sign-off's slack check run alone, the rest from the own checks. Trial names
are the scratch folders.

three taps
~~~~~~~~~~

=======================================  ===============  ============  ===========  ===========  ===========  ============
three-tap trial                          partition (ps)   die pins      lane window  skew SS/FF   insertion    capture hold
                                                          (ps)          own (ps)     (ps)         SS/FF (ps)   SS/FF (ps)
=======================================  ===============  ============  ===========  ===========  ===========  ============
release 4.0 (flow-096, flow-097)         -14.115/-13.625  -9.15/-10.27  26.3-26.8    88.4/53.1    403.5/253.0  23.5/76.9
release 4.2 (flow-104, flow-105)         -14.147/-13.079  -7.63/-8.73   26.1-26.4    83.2/51.2    395.4/249.5  20.0/75.2
feedback roots moved to the pins, 4.2's  4.2's            not run       not run      79.6/42.4    394.5/249.0  35.7/82.0
partitions (xt)
partition tree off row ends (xa)         -13.953/-13.431  -7.97/-9.10   not run      not run      not run      not run
and lane leaf at the middle, hold round  -13.006/-11.745  -8.17/-8.83   24.7-25.2    84.4/54.0    406.0/255.9  24.4/77.3
(xc)
and gate sized, roots firm (xd, the      -12.955/-11.725  -8.51/-9.02   24.4-25.1    92.7/57.4    377.7/237.5  60.0/103.1
release)
and lane leaf one level up (xe)          -12.966/-11.594  -9.54/-9.58   24.4-25.1    52.9/28.6    365.4/225.3  56.8/101.7
xd with top tree wires held to 60 um     xd's             not run       24.5-24.9    102.3/73.2   433.2/282.8  61.7/103.7
(xg)
=======================================  ===============  ============  ===========  ===========  ===========  ============

The release keeps the lane leaf two levels up (xd): one level up (xe) took
the skew to 52.9 ps but put the die pins' setup side 0.39 ps past release
4.0's. In xd the latest registers are the top's receivers in the east strip
(377.7 ps), behind an upper tree buffer that drives 255 um across the
partitions; bounding the tree's wires (xg) made the tree slower everywhere.
On xd's partition the drop read 0.17% and the power 56.35 mW.

two taps
~~~~~~~~

=======================================  ===============  =============  ===========  ===========  ===========  ============
two-tap trial                            partition (ps)   die pins       lane window  skew SS/FF   insertion    capture hold
                                                          (ps)           own (ps)     (ps)         SS/FF (ps)   SS/FF (ps)
=======================================  ===============  =============  ===========  ===========  ===========  ============
release 4.0 (flow-098, flow-099)         -14.356/-13.137  -8.76/-10.16   26.3-26.7    90.5/55.0    456.2/288.1  32.7/84.1
release 4.2 (flow-106, flow-107)         -14.267/-13.190  -9.62/-10.76   26.2-26.4    72.8/41.4    360.5/221.9  31.0/83.4
feedback roots moved to the pins, 4.2's  4.2's            not run        not run      74.6/42.4    361.8/222.8  39.2/84.5
partitions (xt)
partition tree off row ends (xa)         -14.263/-13.466  -10.03/-11.62  not run      not run      not run      not run
and lane leaf two levels up (xb)         -14.296/-13.177  -8.69/-9.29    not run      not run      not run      not run
and lane leaf at the middle, hold round  -13.529/-11.643  -8.19/-8.58    24.7-24.8    90.6/52.1    347.2/218.4  27.0/80.1
(xc)
and roots firm (xd)                      xc's             not run        24.7-25.1    89.4/52.4    345.9/218.7  49.3/98.3
partition tree left at row ends (xf)     not run          not run        24.7-24.9    84.7/50.5    341.6/216.6  67.1/105.2
=======================================  ===============  =============  ===========  ===========  ===========  ============

xb's partition missed sign-off's FF hold by 1.2 ps at a table write address,
which the reroute had moved after the repair; the hold round after the reroute
mended it (xc). In xc the legaliser pushed the moved feedback root 35 um along
the crowded strip, hence the firm roots (xd). xc's partition read 32.18 mW and
a drop of 0.24%. xf, without the row-end rule, left a 200 um scan input wire on
an INVx2 (flat setup -96.9 ps at SS into a lane flop's scan input) and was not
taken. None of the trials ran sign-off's electrical check; the first release
run did (below).

Release runs
------------

``make signoff-config`` ran from a clean clone at 93e52ca with an empty build
folder (63 minutes), beside ``make taps2-signoff-config`` from the same clone
(flow-110, flow-111). flow-110 failed sign-off's electrical check on one pin
(``hold5299/A``, 327 ps of slew against 320 at SS), which the flow's view had
5% over after its repair rounds, and the record check on its wire length.
Commit 82ad5e1 adds a repair round where a pin is over a limit after the
reroute (none at the three-tap levels in flow-108 and flow-109), and ``make
taps2-signoff-config`` ran again from a clean clone at 82ad5e1 with an empty
build folder (flow-112, flow-113). The derivative partition's records were
then renewed with ``signoff run --record`` on flow-112 and its top signed off
again on them.

==========  ================  ==============================================================
run         level             sign-off
==========  ================  ==============================================================
flow-108    dpd_branch        OPEN on the DAC window, 28 passed
flow-109    dpd_top           OPEN on the DAC windows and levels, 28 passed
flow-110    dpd_branch-taps2  FAIL on electrical and record (superseded)
flow-111    dpd_top-taps2     FAIL on levels (superseded)
flow-112    dpd_branch-taps2  OPEN on the DAC window, 26 passed (records renewed)
flow-113    dpd_top-taps2     OPEN on the DAC windows and levels, 27 passed
==========  ================  ==============================================================

Own checks: 7 of 9 at each top (flat timing at SS and the DAC skew at the DAC
pins; at SS the own lane window now reads 24.4 to 25.1 ps, within 25 ps on
three lanes of the three-tap top and two of the derivative's), 3 of 3 at each
partition. ``make handoff-check`` passed 29 of 29 in each configuration and
``make pins-LEVEL`` against release 4.0 passed at all four levels. Figures
against release 4.0 are in README (Targets, Open items).

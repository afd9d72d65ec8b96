Release 4.0: the two-tap derivative
===================================

Release 4.0 adds a second configuration of the block, two memory taps on a
smaller outline, beside release 3.0's three-tap block, which it rebuilds
unchanged (specification, Two-tap derivative). The derivative is the same
RTL, bench, constraints and flow scripts with ``DPD_TAPS=2`` in its design
descriptions and its own settings (``flow/config/taps2.tcl``), built and
signed off in a copy of the tree whose vectors the model writes at two taps.
All layouts were built with 8 threads unless a row says otherwise.

========  ================  ==========  ==============================================
run       level             commit      what
========  ================  ==========  ==============================================
trials    dpd_branch        working     strip heights of 40, 41, 42 and 44 um to
                            tree        global route (41 and 42 to detailed route),
                                        7 threads
flow-093  dpd_branch-taps2  working     first full layout, 41 um strip, release 3.0's
                            tree        tree settings (lane leaf fed two levels up);
                                        whole sign-off
(trial)   dpd_top-taps2     working     first top on flow-093's partition, 7 threads;
                            tree        flow reports and its bumps only
flow-094  dpd_branch-taps2  working     the activity gate sized, the lane leaf fed
                            tree        one level up; whole sign-off
flow-095  dpd_top-taps2     working     the top on flow-094's partition; whole
                            tree        sign-off, own checks and spares
(trials)  both              working     the lane leaf fed two levels and not at all
                            tree        with the gate sized; sign-off slack and
                                        clocks
flow-096  dpd_branch        7bd3a17     ``make signoff`` from a clean clone: the
                                        three-tap partition
flow-097  dpd_top           7bd3a17     the same: the three-tap top
flow-098  dpd_branch-taps2  7bd3a17     the same: the derivative's partition, in the
                                        clone's copy of the tree
flow-099  dpd_top-taps2     7bd3a17     the same: the derivative's top
========  ================  ==========  ==============================================

Strip height
------------

We placed the partition at 52% and globally routed it at four heights, then
routed the two lowest that passed. The nets between the west logic and the
east pair of macros cross the row of macros, and on M2 and M4 only the rows
above and below the macros carry them.

=========  ===========  ==================  ============  =========================
height     width        overflow, first     tightest      result
                        route (tracks)      place
=========  ===========  ==================  ============  =========================
40 um      207 um       4,034               208%          361 nets across 254
                                                          tracks; stopped
41 um      203 um       169                 131%          0 violations, 2.2% over
                                                          100% at global route
42 um      198 um       75                  127%          0 violations
44 um      189 um       0                   119%          global route only
50 um      235 um       198                 132%          release 3.0's three-tap
(3 taps)                                                  strip, routed
=========  ===========  ==================  ============  =========================

The 41 um strip takes the die to 360 x 180 um (64,800 um2, against the target
of 68,000 and release 3.0's 93,312).

First layouts
-------------

Two faults of the scripts showed on the first derivative layouts, and both
were mended so that the three-tap block's layouts stay byte for byte:

* The clock tree stage stopped on ``dac_data[9] is not an XOR of two flops``.
  Placement repair had buffered a falling lane flop's QN for its other loads
  (``load_slew4361``), and the stage traced the pin gate's inputs through
  inverters only. It now traces through buffers too and removes a buffer left
  without a load.
* In the copy of the tree the own flat timing read its SDC with ``git show
  HEAD:``, which outside the repository wrote an empty file, and then passed
  with no path timed (a worst slack of 1e42 ps). The check now fails when the
  constraints define no clock or no path is timed (``own-bad-flat-timing-
  unconstrained``), and the copy reads its own SDC.

flow-093 ended FAIL on the partition's port skew, 50.4 ps against 50, with
the lane flops at 140.3 ps and the port registers' mean at 190.7 ps at SS.

Clock tree
----------

We traced release 3.0's 9-level partition tree (design review, P1) on the
release layouts and on trial builds of release 1.1's, 2.0's and 3.0's
placements. The tree builder pads every branch to its slowest, the branch
behind the gain table's x1 activity gate (517 flops), which takes a root
buffer and three levels below the gate. On release 3.0's placement the path
to the gate took two more buffers, so the gate hangs two levels deeper. The
new write gates are not the cause: taken off, the tree is still 9 levels,
and release 3.0's scripts on release 2.0's placement give 7.

=========================================  ======  ============  ===========
trial on release 3.0's placement           levels  port skew     partition
                                                   (ps, <= 50)   window (ps)
=========================================  ======  ============  ===========
release 3.0 (lane fed two levels)          9       43.9          -14.115 /
                                                                 -13.625
activity gate to ICGx4, no feed            7       16.7          -14.285 /
                                                                 -13.613
activity gate to ICGx4, fed one level      7       24.5          -14.233 /
                                                                 -13.395
=========================================  ======  ============  ===========

On the derivative the tree with the gate sized has 6 levels. We built the
lane feed three ways on it:

==================================  ===========  ==================  ==================  ===============
derivative partition                port skew    partition window    die pins at SS      other
                                    (ps)         at SS (ps)          (ps)
==================================  ===========  ==================  ==================  ===============
gate as synthesized, fed two        50.4 (fail)  -14.338 / -13.255   not signed off
levels (flow-093)
gate sized, fed one level           24.1         -14.356 / -13.137   -8.76 / -10.16      release
(flow-094, flow-095)
gate sized, fed two levels          38.6         -14.173 / -13.160   -8.18 / -9.51       shift hold at
                                                                                         the die pins
                                                                                         -3.3 ps
gate sized, no feed                 16.6         -14.220 / -13.209   -10.41 / -11.60     die pins worse
                                                                                         than release 3.0
==================================  ===========  ==================  ==================  ===============

The release takes the gate sized and one level of feed, the least feed with
which the die pins are better than release 3.0's on both sides; without it
they read 1.3 ps worse. The partition's hold side is better than release
3.0's too, and its setup side is 0.24 ps short, from 0.6 ps more flop and wire
delay on the data side of the worst path than on tx_fclk's. No feed gains
0.14 ps there and two levels 0.18 ps, but the first loses the die pins and the
second makes the lane flops early enough to miss shift-mode hold at the die
pins. The partition's miss stays listed with its figure.

Hold buffers of release 3.0's top
---------------------------------

Release 3.0's top took 667 more hold buffers than the layout before spare
group g41 (2,023 against 1,356). Traced on both layouts: 478 of them pad the
four capture memories' input pins, and the rest scan inputs (94), other
registers (89) and the correlation memory (9), all repaired at FF. g41 adds a
clock sink and its fixed cells move 961 other cells, so the tree builder
builds a different tree (8 levels against 9). The capture memories' clock
gates hang after the tree on the net above the nearest register leaf, which
in the new tree is driven 84 um away with 21 loads, so banks 0 and 1 are
clocked 21 ps later at FF, and their 50 ps hold needs about 470 more
buffers. With only g41's clock pin taken off again the builder draws a third
tree, with less hold to repair than either. Leaving the memory gates on the
tree while it is built halved the hold buffers on both placements (928 and
975) but failed the top's skew on one (142.6 ps), so no change was taken.
The derivative's top has 1,405.

Own checks and spares of flow-094 and flow-095
----------------------------------------------

Partition 3 of 3. Top 7 of 9: flat timing fails at the DAC pins alone (SS
setup -10.5 ps and hold -11.7 ps; FF setup -0.2 ps, against -0.5 ps in
release 3.0), and the DAC skew at SS (26.3 to 26.7 ps against 25). core_clk insertion
456.2 ps and skew 90.5 ps at SS (288.1 and 55.0 ps at FF). Observation hold
at SS at least 32.7 ps. SLVT 13.9%, 8.2% and 12.5% (partition, top, block).
Channels 2.2, 4.4 and 4.4 um, east strip 11.848 um. Scan shift through 13
chains (19,042 flops), reset and latency (23 cycles on every lane) pass on
the RTL and the netlist. Spares: partition 6 groups (114 cells, largest
register distance 34.9 um), top 40 groups (760 cells, 24.8 um), REVISION 3
from its tie cells.

Release runs
------------

``make signoff`` from a clean clone at commit 7bd3a17 (HANDOFF_RUN and
TAPS2_RUN naming flow-096 to flow-099) rebuilt both configurations, on 15
cores beside the clone's own CI run and reports for part of it.

==========  ================  ================================================================
run         level             sha256 of final.def
==========  ================  ================================================================
flow-096    dpd_branch        51aa2b7d88f82881189743b12b240f0c78c9f57209404f6bd41335c16491ceed
flow-097    dpd_top           64d4b046b55a9d0a005f962381b817e45a53e006fb848b638ff041dc66dad70a
flow-098    dpd_branch-taps2  3eb6252737a415dba1ead7879ba09e048853cabe1d0f664e175e97652a41be8b
flow-099    dpd_top-taps2     e3c985e4c8b78d1988467cf5fa2828911322e5fcf80279fa92bf50796bf31d45
==========  ================  ================================================================

The three-tap DEFs are release 3.0's (flow-091, flow-092) and the derivative's
the working tree's flow-094 and flow-095, byte for byte. Sign-off:

======================  ===============================================================
level                   verdict
======================  ===============================================================
``dpd_branch``          OPEN on the DAC window, 28 passed
``dpd_top``             OPEN on the DAC windows and levels, 28 passed
``dpd_branch-taps2``    OPEN on the DAC window, 27 passed (the lock check reads N/A in the copy)
``dpd_top-taps2``       FAIL on the record check alone (below), then OPEN
======================  ===============================================================

The derivative top's record had been written (flow-095) while the
partition's run still said FAIL, before its open rows were named for the
derivative, so sign-off counted no partition power and recorded 30.25 mW,
the top's own. In the release run the partition said OPEN and the top read
158.31 mW, which the record check failed. We renewed the record with
``--record`` from the clone's copy on the same DEFs, and that run is the
derivative top's sign-off (``runs/signoff/dpd_top-taps2-flow-099.txt``).

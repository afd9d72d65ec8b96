Release 3.0: power recovery at release 2.1's function
=====================================================

Release 3.0 is a base release with release 2.1's function (specification,
Power: breakdown, plan and targets). Its design change is a clock gate in
front of every SRAM macro clock that the workload leaves idle in most cycles:
the write clock of each table macro, each capture macro's clock and the
correlation macro's clock (changes 1 to 3 of the plan). Two layout changes
followed from its first runs: the partition's DAC lane leaf is fed higher up
its tree, and the top adds spare groups for registers that its placement
left beyond their reach. The layouts were built from the sources with 8
threads, on two machines over two sessions.

========  ==========  ==========  ==================================================
run       level       commit      what
========  ==========  ==========  ==================================================
flow-089  dpd_branch  768e2af     working tree: the partition from its sources,
                                  sign-off with ``--record``
flow-090  dpd_top     2cd13f7     ``make signoff`` from a clean clone, before the
                                  lane feed: the partition as flow-089 and the top
                                  (its record written by a working-tree run on the
                                  same DEF)
unnamed   both        fdd0e55     ``make signoff`` from a clean clone with the lane
                                  feed, before the spare reach round: the partition
                                  as flow-091, and a top that failed its spare
                                  report (below)
flow-091  dpd_branch  c806e8b     ``make signoff`` from a clean clone: the release's
                                  partition, with the lane feed
flow-092  dpd_top     c806e8b     the same ``make signoff``: the release's top, with
                                  the spare reach round
========  ==========  ==========  ==================================================

The partition's sign-off record was written with ``--record`` in the working
tree at 2af626e, on the DEF that the working tree, the trial clone and both
clean clones gave. The top's record written there belonged to the top before
the spare reach round (the clone at fdd0e55), and commit c806e8b renewed it
with flow-092's sign-off figures.

==========  ==========  ================================================================
run         level       sha256 of final.def
==========  ==========  ================================================================
flow-089    dpd_branch  3d862560ed36d6dd8bd935cff74b915137a5635394117608a5b82baacf9af848
flow-090    dpd_top     f4a3839bf2bfa6eee0ea35ff3058b0fc709646fe47267d81f3efe90f4bb08505
unnamed     dpd_top     5f6ea4fd3a2d93052ef78684df2d2dfeb1af1a549948e3d1a71f44899ea44e82
flow-091    dpd_branch  51aa2b7d88f82881189743b12b240f0c78c9f57209404f6bd41335c16491ceed
flow-092    dpd_top     64d4b046b55a9d0a005f962381b817e45a53e006fb848b638ff041dc66dad70a
==========  ==========  ================================================================

Before the lane feed, every rebuild of the partition gave flow-089's DEF, the
clean clone of flow-090 on another machine included. Sign-off summaries: ``runs/signoff/dpd_branch-flow-089.txt``,
``dpd_branch-flow-090.txt`` and ``dpd_top-flow-090.txt`` (both levels of the
clean clone before the lane feed), ``dpd_branch-flow-091.txt`` and
``dpd_top-flow-092.txt``.

Power before and after
----------------------

``make power-breakdown-LEVEL`` on flow-089 and on the release's flow-091 and
flow-092 (each sums to sign-off's figure with a difference under 0.00001 mW),
against release 2.1's flow-087 and flow-088 (specification, Power):

==================================  ==========  ==========  ==========  ==========  ==========
category (mW at TT)                 partition   partition   partition   top's own   top's own
                                    2.1         flow-089    flow-091    2.1         flow-092
==================================  ==========  ==========  ==========  ==========  ==========
clock tree buffers and gates        2.00        1.93        1.92        2.81        2.70
register clock pins                 3.56        3.57        3.57        5.16        5.24
registers, data side                2.50        2.54        2.52        0.65        0.66
combinational logic                 5.38        5.44        5.37        1.21        1.20
hold buffers                        0.17        0.14        0.16        0.13        0.15
macro clock pins                    43.04       21.53       21.53       13.45       0.15
macros, other pins and leakage      1.22        1.24        1.24        0.65        0.65
macro allowance of the limits       20.00       20.00       20.00       20.00       20.00
spare cells                         0.02        0.02        0.02        0.05        0.05
total                               77.90       56.41       56.33       44.10       30.80
==================================  ==========  ==========  ==========  ==========  ==========

The block reads 256.12 mW (flow-092): four partitions at 56.33 mW and the
top's own 30.80 mW (release 2.1: 355.69 = 4 x 77.90 + 44.10). By change:
change 1 (the eight table write clocks gated) took the partition's macro
clock pins from 43.04 to 21.53 mW, the plan's 21.5, and changes 2 and 3 (the
capture and correlation macros' clocks) the top's from 13.45 to 0.15 mW, the
plan's 13.3; every other category moved by less than 0.15 mW. The lane feed
changed nothing in the power. Targets 72.0 and 330.0 mW are met with 15.7
and 73.9 mW to spare; the goals stand at 58.0 and 258.0 mW.

At the clock tree and global routing stages, with the same workload
(``make power-stage-LEVEL``, earlier session, same netlists): partition
77.97 to 58.46 mW at the clock tree stage and 78.33 to 59.05 mW at global
routing; the top's own logic 356.16 to 342.70 mW at the clock tree stage with
release 2.1's partitions (macro clock pins -13.30 mW, changes 2 and 3).

DAC lane feed
-------------

Flow-090 (before the feed) read the die pins' DAC window at -13.3/-14.1 ps at
SS, against release 2.1's -9.2/-10.9, and 1.1 ps short on the setup side at
FF, where release 2.1 met. The partition's tree has 9 levels against 7, and
its lane flops came at 219 ps at SS (early; 201 in release 2.1). The top times
the partition by its Liberty view, whose arcs from core_clk to the DAC pins
and tx_fclk each carry that clock path, so the derates act on it at the top
without the credit of the common part. The spread of the SS view's arcs
(latest DAC arc less earliest tx_fclk arc, and the reverse) measures it.
Trial partitions, each a clean build of the working tree with the lane leaf
fed 0 to 3 levels above its leaf (runs not recorded; the trial with 2 levels
gave the release's partition DEF):

=======  ==============  ==============  ==================  ===========  ================
levels   lane flops at   SS view spread  partition window    port skew    die pins at SS
         SS (early, ps)  (ps)            at SS (ps)          (ps, <= 50)  (ps)
=======  ==============  ==============  ==================  ===========  ================
0        219.0           38.0 / 38.3     -14.188 / -13.610   21.2         -13.3 / -14.1
1        not read        35.4 / 35.4     not run             not run      not built
2        167.0           33.6 / 34.0     -14.115 / -13.625   43.9         -9.0 / -10.3
3        not read        33.3 / 32.7     -14.136 / -12.950   59.7 (fail)  not built
=======  ==============  ==============  ==================  ===========  ================

Release 2.0's partition view (rebuilt at its tag here) reads 36.0 / 36.3 ps.
The release takes 2 levels: both windows are then no worse than release
2.1's, and sign-off's port skew stays under its limit. The lane flops become
the earliest registers of the block, so the top's own core_clk skew at SS
rose from 53.2 ps to 92.8 ps (88.4 ps on the release top, below), against
the limit of 100. Setup into the lane flops had at least 152 ps to spare at
SS before the change (from lane_reset_n to the falling flops).

Spare reach after the placement
-------------------------------

With the lane feed the top's own placement changed, and ``make
spares-dpd_top`` failed on the first layout built with it (``make signoff``
from a clean clone at fdd0e55, whose DEFs equal those of the working tree at
2af626e): 41 groups, and ``u_input.ant1_data[6]`` 54.4 um from the nearest
group. A debugging print in the choice of places showed that register at
(172.7, 99.4) and (170.9, 100.4) um in the two scratch placements and at
(180.8, 17.0) um in the placement that counts, a move no margin covers. The
placement stage now gives such a register a group of its own after its
global placement (specification, Floorplan, Spare cells): on the release top
one group, g41 at (181.0, 17.3) um, and the spare report passes with every
register within 28.8 um of a group (42 groups, 798 cells, 3.32% of the top's cells, none serving no register). The top then took 667 more hold buffers
than the layout at fdd0e55 (2,023 against 1,356 in the power breakdown's
count: core to core 655 against 398, into the macros' pins 792 against 478),
most of them at the clock tree stage (1,251 against 908); the tree was built
again with the new group's flop as one more sink. Its cell area rose by 94
um2 (2.5%) and its power by 0.21 mW. Not traced further (open).

Failing tries
-------------

* The wrapper's x1 gate drove the 25 fF table clock pin at 200 ps of slew; a
  BUFx2 that the repair placed behind it would have left the gate driving a
  dead net once the macro hung on its own buffer. The layout sizes the gate
  to ICGx4 and stops when a buffer stands between a gate and its macro
  (seen to stop on a partition database with such a buffer added).
* The partition's tree came out with 9 levels against release 2.1's 7
  (registers about 30 ps later at SS). Placing the gates unplaced during the
  tree build, and the buffer distance at 60 and 120 um, left it at 9 levels.
  The tree keeps 9 levels (open); the lane feed (above) takes back what it
  cost the DAC window.
* The first top clock tree stage, with part of the top's changes and the new
  partition views, reached 500 ps of insertion and 105.8 ps of skew at SS.
  With all of the release's top changes, the routed top read 409.4 ps and
  58.4 ps, and flow-090 408.3 ps and 53.2 ps.
* Spare groups chosen with a 6 um register margin: 28 groups (2.29% of the
  top's cells), but three input registers ended 43 to 50 um from a group
  once the placement that counts had moved them; with 16 um: 42 groups
  (3.45%) and one register at 40.3 um, 0.3 um beyond the reach; with 20 um
  (flow-090): 43 groups, 817 cells, every register within 24.2 um. After the
  lane feed, see the spare reach above.

Own checks on flow-091 and flow-092
-----------------------------------

From ``make signoff`` in the clean clone at c806e8b (a clone at 58a297d gave
the same figures on the same DEFs), with the pin comparison against
release 1.1's layouts rebuilt at its tag on this machine:

.. code-block:: text

    vt_share dpd_branch: PASS SLVT 17.4% of 22561 cells (limit 25%; LVT 28.2%, RVT 54.3%)
    layout dpd_branch: PASS utilization 52.2% (target 52%, within 3 points), cells 3555 um2 and macros 2247 um2 over a core of 11125 um2
    scan_chains dpd_branch: PASS 2 chains, 4053 flops, every pattern out after its chain's length
    flat_timing func SS: FAIL setup WNS -10.6 ps TNS -638.8 ps, hold WNS -11.8 ps TNS -714.5 ps
    flat_timing func FF: FAIL setup WNS -0.5 ps TNS -2.2 ps, hold WNS +0.6 ps TNS 0.0 ps
    flat_timing shift SS: PASS setup WNS +1619.5 ps TNS 0.0 ps, hold WNS +27.9 ps TNS 0.0 ps
    flat_timing shift FF: PASS setup WNS +1730.2 ps TNS 0.0 ps, hold WNS +9.1 ps TNS 0.0 ps
    clock_tree SS: PASS insertion 403.5 ps (limit 600), skew 88.4 ps (limit 100; 130.8 early to late), 19787 flops, 16260 in partitions
    clock_tree FF: PASS insertion 253.0 ps (limit 600), skew 53.1 ps (limit 100; 79.0 early to late), 19787 flops, 16260 in partitions
    dac_skew SS: FAIL worst 26.3 to 26.8 ps by lane (limit 25)
    dac_skew FF: PASS worst 15.1 to 15.5 ps by lane (limit 25)
    obs_window SS link 0: PASS setup slack +116.1 ps, hold slack +26.5 ps
    obs_window SS link 1: PASS setup slack +124.8 ps, hold slack +23.5 ps
    obs_window FF link 0: PASS setup slack +122.6 ps, hold slack +76.9 ps
    obs_window FF link 1: PASS setup slack +126.9 ps, hold slack +77.2 ps
    vt_share dpd_top: PASS SLVT 10.1% of 24045 cells (limit 25%; LVT 12.6%, RVT 77.3%)
    vt_share block: PASS SLVT 15.9% of 114289 cells (limit 25%; LVT 24.9%, RVT 59.2%)
    layout dpd_top: PASS channels 4.0, 4.0, 4.0 um between the strips from north to south (limit 12), east strip 11.672 um (limit 12)
    scan_chains dpd_top: PASS 13 chains, 21018 flops, every pattern out after its chain's length
    reset_sim rtl and final-netlist: PASS no control output unknown in 416 samples, in reset and 200 cycles after it
    latency_sim rtl and final-netlist: PASS 23 cycles on all four lanes (specified 23, limit 24)
    spares dpd_branch: PASS 12 groups, 228 cells (0 taken, 228 remaining), largest register distance 38.2 um
    spares dpd_top: PASS 42 groups, 798 cells (0 taken, 798 remaining), largest register distance 28.8 um, REVISION 3 read from tie cells
    pins dpd_branch: PASS die area ( 0 0 ) ( 235000 50000 ), 230 pins with the same direction, layer, shape, place and orientation, and the same order on each edge (18 east, 3 north, 209 west)
    pins dpd_top: PASS die area ( 0 0 ) ( 432000 216000 ), 325 pins with the same direction, layer, shape, place and orientation, and the same order on each edge (110 east, 146 north, 69 west)

The DAC skew lines are shortened from the four lines a corner. Flat timing
fails at the DAC pins alone (func SS and FF), as in every release; the flat
DAC skew at SS is 0.4 ps better than release 2.1's on the worst lane, and at
FF 0.2 ps worse (15.5 against 15.3 ps, limit 25). The top's SLVT share rose
from 8.6% to 10.1% with its hold buffers.

Reports, pictures and hand-off
------------------------------

In the clean clone of flow-091 and flow-092, brought to a6fcbfd (documents
only after c806e8b): ``make lane-report latency-report`` with the run names
and ``make lane-doc latency-doc`` wrote the tables of ``doc/dac_lanes.rst``
and ``doc/latency.rst`` (23 cycles on every lane in the netlist and the
bench); ``make picture-routed-dpd_branch picture-routed-dpd_top
spare-picture-dpd_top`` drew ``doc/images`` (release 2.0's pictures, which
its run record names, are at its tag); ``make handoff
HANDOFF_RUN_dpd_branch=flow-091 HANDOFF_RUN_dpd_top=flow-092`` wrote the 23
views with their manifest (commit a6fcbfd, the tree marked dirty by the two
report documents, which no view reads), and ``make handoff-check`` passed 29
of 29.

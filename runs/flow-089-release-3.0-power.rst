Release 3.0: power recovery at release 2.1's function
====================================================

Release 3.0 is a base release with release 2.1's function (specification,
Power: breakdown, plan and targets). Its one design change is a clock gate in
front of every SRAM macro clock that the workload leaves idle in most cycles:
the write clock of each table macro (changes 1 to 3 of the plan). The layouts
were built from the sources on a new machine, stage by stage, with 8 threads.

========  ==========  ==========  ==================================================
run       level       commit      what
========  ==========  ==========  ==================================================
flow-089  dpd_branch  768e2af     working tree: the partition from its sources,
                                  sign-off with ``--record``
flow-090  dpd_top     768e2af     working tree: the top from its sources on
                                  flow-089's views, sign-off with ``--record``
========  ==========  ==========  ==================================================

The commits after 768e2af change the spare report's default revision, the
power breakdown's tolerance, documents and sign-off goals; none is an input of
a flow stage.

==========  ==========  ================================================================
run         level       sha256 of final.def
==========  ==========  ================================================================
flow-089    dpd_branch  3d862560ed36d6dd8bd935cff74b915137a5635394117608a5b82baacf9af848
flow-090    dpd_top     d46e949830c96d2b5d2891fa31c239709f0ff9d18c0558386f0079777fa17af9
==========  ==========  ================================================================

The partition was built twice on this machine (the second time because the
top's settings file, which every stage reads, changed); its stage figures were
the same both times, and its sign-off figures equal those of the first
release 3.0 partition built in an earlier session (56.409 mW; DAC window
-14.188/-13.61 ps at SS). ``make signoff`` from a clean clone has not been run
for release 3.0 yet.

Power before and after
----------------------

``make power-breakdown-dpd_branch`` on flow-089 (sums to sign-off's 56.4087
mW with a difference of 0.00000 mW), against release 2.1's flow-087
(specification, Power):

==================================  ==========  ==========
category (mW at TT)                 2.1         3.0
==================================  ==========  ==========
clock tree buffers and gates        2.00        1.93
register clock pins                 3.56        3.57
registers, data side                2.50        2.54
combinational logic                 5.38        5.44
hold buffers                        0.17        0.14
macro clock pins                    43.04       21.53
macros, other pins and leakage      1.22        1.24
macro allowance of the limits       20.00       20.00
spare cells                         0.02        0.02
total                               77.90       56.41
==================================  ==========  ==========

By change: change 1 (the eight table write clocks gated) took the macro clock
pins from 43.04 to 21.53 mW, the plan's 21.5; every other category moved by
less than 0.1 mW. The partition's 72.0 mW target is met with 15.6 mW to
spare; its goal stands at 58.0 mW.

At the clock tree and global routing stages, with the same workload
(``make power-stage-LEVEL``, earlier session, same netlists): partition
77.97 to 58.46 mW at the clock tree stage and 78.33 to 59.05 mW at global
routing; the top's own logic 356.16 to 342.70 mW at the clock tree stage with
release 2.1's partitions (macro clock pins -13.30 mW, changes 2 and 3).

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
  Not mended (open).
* The first top clock tree stage, with part of the top's changes and the new
  partition views, reached 500 ps of insertion and 105.8 ps of skew at SS.
  With all of the release's top changes, the routed top reads 409.4 ps and
  58.4 ps (below).
* Spare groups chosen with a 6 um register margin: 28 groups (2.29% of the
  top's cells), but three input registers ended 43 to 50 um from a group
  once the placement that counts had moved them; with 16 um: 42 groups
  (3.45%) and one register at 40.3 um, 0.3 um beyond the reach (open).

Own checks on flow-089 and flow-090
-----------------------------------

Run in the working tree on the routed layouts:

.. code-block:: text

    clock_tree SS: PASS insertion 409.4 ps (limit 600), skew 58.4 ps (limit 100; 109.1 early to late), 19773 flops, 16260 in partitions
    clock_tree FF: PASS insertion 255.5 ps (limit 600), skew 43.3 ps (limit 100; 71.9 early to late), 19773 flops, 16260 in partitions
    obs_window SS link 0: PASS setup slack +125.9 ps, hold slack +26.6 ps
    obs_window SS link 1: PASS setup slack +112.5 ps, hold slack +33.8 ps
    pins dpd_branch: PASS die area ( 0 0 ) ( 235000 50000 ), 230 pins with the same direction, layer, shape, place and orientation, and the same order on each edge (18 east, 3 north, 209 west)

These three figures are from the top built with the 6 um spare margin (the
clock tree and observation window) and are to be read again on flow-090; the
pin comparison is against release 1.1's partition rebuilt at its tag on this
machine. The observation capture hold at SS is 26.6 and 33.8 ps, against 7.5
and 15.8 ps in release 2.1 and the 14 ps asked.

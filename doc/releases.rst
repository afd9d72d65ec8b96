Kinglet-DPD releases
====================

Kinglet-DPD is released as a tagged commit from which both levels,
``dpd_branch`` and ``dpd_top``, can be built again, from release 4.0 in two
configurations, three taps and two. A base release is built
from its sources by ``make signoff``. A metal-only revision is built by ``make
eco`` on the routed databases of the release before it, with the patches of
``eco/series`` applied to a copy of the tree. Every release so far ends
SIGNOFF OPEN on the DAC windows, so the design is **not signed off**.

Releases and rebuilds
---------------------

The tags point at the commits below, so that a clone without tags can check
them out.

.. list-table::
   :header-rows: 1
   :widths: 7 11 9 35 16 32

   * - release
     - tag
     - commit
     - how it was made
     - runs
     - rebuild
   * - 4.3
     - ``release-4.3``
     - 82ad5e1
     - ``make signoff-config`` at 93e52ca and ``make taps2-signoff-config``
       at 82ad5e1, each from a clean clone with an empty build folder:
       release 4.1's RTL, both levels laid out again with the lane leaf,
       feedback root, row-end, clock gate and routed repair changes
     - flow-108, flow-109 (three taps); flow-112, flow-113 (two taps)
     - ``git checkout release-4.3 && make signoff
       HANDOFF_RUN_dpd_branch=flow-108 HANDOFF_RUN_dpd_top=flow-109
       TAPS2_RUN_dpd_branch=flow-112 TAPS2_RUN_dpd_top=flow-113``
   * - 4.2
     - ``release-4.2``
     - 5a47eac
     - ``make signoff-config`` and ``make taps2-signoff-config`` from a
       clean clone with an empty build folder: release 4.1's RTL and
       partitions, the tops laid out again with the clock feed, root and
       row-end changes and the port-buffer repair
     - flow-104, flow-105 (three taps); flow-106, flow-107 (two taps)
     - ``git checkout release-4.2 && make signoff
       HANDOFF_RUN_dpd_branch=flow-104 HANDOFF_RUN_dpd_top=flow-105
       TAPS2_RUN_dpd_branch=flow-106 TAPS2_RUN_dpd_top=flow-107``
   * - 4.1
     - ``release-4.1``
     - 3191523
     - ``make signoff-config`` and ``make taps2-signoff-config``: both
       configurations laid out again with the reset, FIFO band and AHB mends
     - flow-100, flow-101 (three taps); flow-102, flow-103 (two taps)
     - ``git checkout release-4.1 && make signoff
       HANDOFF_RUN_dpd_branch=flow-100 HANDOFF_RUN_dpd_top=flow-101
       TAPS2_RUN_dpd_branch=flow-102 TAPS2_RUN_dpd_top=flow-103``
   * - 4.0
     - ``release-4.0``
     - 9764f98
     - ``make signoff``: release 3.0's three-tap block rebuilt byte for byte,
       and the two-tap derivative on a 360 x 180 um die
     - flow-096, flow-097 (three taps); flow-098, flow-099 (two taps)
     - ``git checkout release-4.0 && make signoff
       HANDOFF_RUN_dpd_branch=flow-096 HANDOFF_RUN_dpd_top=flow-097
       TAPS2_RUN_dpd_branch=flow-098 TAPS2_RUN_dpd_top=flow-099``
   * - 3.0
     - ``release-3.0``
     - 3e9394f
     - ``make signoff``: a base release with gated macro clocks
     - flow-091, flow-092
     - ``git checkout release-3.0 && make signoff
       HANDOFF_RUN_dpd_branch=flow-091 HANDOFF_RUN_dpd_top=flow-092``
   * - 2.1
     - ``release-2.1``
     - 717df52
     - ``make eco``: a metal-only ECO of release 2.0's top from spare cells
       (STATUS bit 5, REVISION 3)
     - flow-087, flow-088
     - ``git checkout release-2.1 && make eco
       HANDOFF_RUN_dpd_branch=flow-087 HANDOFF_RUN_dpd_top=flow-088``
   * - 2.0
     - ``release-2.0``
     - 601a8a8
     - ``make signoff``: a base release with spare cells and a REVISION on
       tie cells
     - flow-083, flow-084
     - ``git checkout release-2.0 && make signoff``
   * - 1.2
     - ``release-1.2``
     - 55fc3fe
     - ``make eco``: a functional ECO on release 1.1's routed databases
       (rounders' low bound, REVISION reads 1), patches in ``eco/`` applied
       to a copy of the tree
     - flow-077, flow-078
     - ``git checkout release-1.2 && make eco
       HANDOFF_RUN_dpd_branch=flow-077 HANDOFF_RUN_dpd_top=flow-078``
   * - 1.1
     - ``release-1.1``
     - c898ba4
     - ``make signoff``: supply bumps in the top's sign-off, denser M8/M9
       mesh, 40 ps more hold in hand at the west inputs
     - flow-071, flow-072 (rebuilt as flow-073, flow-074)
     - ``git checkout release-1.1 && make signoff``
   * - 1.0
     - ``release-1.0``
     - 0457f43
     - ``make signoff``
     - flow-065, flow-066
     - ``git checkout release-1.0 && make signoff``

Release 1.1 rebuilt on a new machine gave every verdict and figure of
flow-071 and flow-072 (run record of release 1.2, flow-075). The sha256 of its
rebuilt DEFs and of release 2.0's are in the run records, so later builds can
be held to them. Those of release 3.0 (partition 51aa2b7d..., top
64d4b046...) are in its run record.

Release 4.3
-----------

Release 4.3 lays out both levels of both configurations again (run record of
release 4.3, flow-108). In the partitions the DAC lane leaf stands firm at the
lane flops' middle, the tree's core_clk buffers keep 2.7 um from a row's end,
the gain table's activity gate takes ICGx4 in both configurations, the
derivative's lane leaf is fed two levels up, and the detailed route runs one
more repair round where its reroute leaves a hold under the margin or a pin
over a limit. At the tops each feedback clock's root stands firm beside its
pin. RTL and constraints are release 4.1's.

==========  ================  ================================================================
run         level             sha256 of final.def
==========  ================  ================================================================
flow-108    dpd_branch        2e5e0c9d2e161f6f3298abb9599f4329f5e151ae6937d431087ba3621966b789
flow-109    dpd_top           2119b5c3c0948decd63bd3ed148d431c81a0b4b0ac730b17ac817b987c5cd524
flow-112    dpd_branch-taps2  3e1a14cd83b7250fd9159f884611f0e0ce2a2b0c64bf02e32e1748dcb0165c69
flow-113    dpd_top-taps2     3e0fa0dce43b70cfe85d6859cd06d0c6d3dcc5facb3751deb1125c873f5e21a3
==========  ================  ================================================================

Sign-off: every level ends OPEN, on the DAC windows alone and at the tops on
the levels check that follows them (28, 28, 26 and 27 passed). The first
derivative run (flow-110, flow-111, at 93e52ca) failed on one slew limit in
the partition and on the records; commit 82ad5e1 mended the first, and the
derivative partition's records were renewed from flow-112 (``--record``; the
tree copy's refresh overwrote the file that run wrote, so its 17 figures were
copied from the run's report into the records by hand, unchanged). ``make
handoff-check`` passed 29 of 29 in each configuration, ``make pins-LEVEL``
against release 4.0 passed at all four levels, and the lane, latency, pin-map and
scan chain tables are from these runs.

Against release 4.0 every DAC window figure, the capture hold, insertion and
the drops are better; the three-tap skew, the partitions' power and largest
spare distance and the derivative's SLVT share are worse (README, Open items).

Release 4.2
-----------

Release 4.2 lays out both tops again to take back what release 4.1 lost
against release 4.0 (run record of release 4.2, flow-104). The partitions'
clock pins hang on a feed of their own from the clock port, built before the
top's tree, so that the tree builder balances the registers against it; the
root buffer stands at the ``core_clk`` pin; the top's core_clk buffers keep
10.8 um from a row's end; and a port buffer that setup repair takes out is
put back. RTL, constraints and partitions are release 4.1's.

==========  ================  ================================================================
run         level             sha256 of final.def
==========  ================  ================================================================
flow-104    dpd_branch        543dbf78d4bf6ed4ded9811bc6ac14be7a2b29f9c13dfcc0347907acf4817692
flow-105    dpd_top           884d91c0b2f23a7d829235056f9c400db45cde0a9bb6b52532ad5df75dbb4b64
flow-106    dpd_branch-taps2  4f8181410b6fc4ec12096ece61082b6d04a80ce82838e331665865fb42990ca0
flow-107    dpd_top-taps2     998cf7b9557b603181e925ddc4360c84545318e122ebff9036289befa41ec56a
==========  ================  ================================================================

Sign-off: every level of both configurations ends OPEN, on the DAC windows
alone and at the tops on the levels check that follows them (partitions 28
and 27 passed, tops 28 and 27); release 4.1's scan input miss and port-buffer
failure are gone. ``make signoff-config`` and ``make taps2-signoff-config``
ran side by side from a clean clone with an empty build folder, and rebuilt
both partitions byte for byte. The record checks passed on release 4.1's
records, which were not renewed. ``make handoff-check`` passed in both
configurations, ``make pins-LEVEL`` against release 4.0 passed at all four
levels, and the lane, latency, pin-map and scan chain tables are from these
runs (the latency report with commit 5aade4d's start of the lane flops).

Against release 4.0 the tops' core_clk skew, insertion, die-pin windows at
three taps, SLVT share and power are better; the partitions keep release
4.1's small misses, and the derivative's die pins, its top's drop and both
tops' capture hold margins are worse (README, Open items).

Release 4.1
-----------

Release 4.1 mends four faults of release 4.0 in both configurations (run
record of release 4.1, flow-100): the DAC lanes at core reset entry, TREADY
around a core reset, the observation FIFO's band (now 3 to 10 round 6) and
the first AHB transfer after hresetn. The interrupt run takes its bus clock
drift in every run of the bench. The derivative's partition is placed at a
density of 0.55, and the top's partitions are fed one tree level lower where
the register tree is deeper than 8 levels.

==========  ================  ================================================================
run         level             sha256 of final.def
==========  ================  ================================================================
flow-100    dpd_branch        543dbf78d4bf6ed4ded9811bc6ac14be7a2b29f9c13dfcc0347907acf4817692
flow-101    dpd_top           b4b3971a47d1ee0d0545ef3d358942d8620d6c08b56ba3d3c996d93e2f8ebff1
flow-102    dpd_branch-taps2  4f8181410b6fc4ec12096ece61082b6d04a80ce82838e331665865fb42990ca0
flow-103    dpd_top-taps2     4702a57a3dcef5942148d6d6cedcf6bca78d155ccb8417872cb4aee885520316
==========  ================  ================================================================

Sign-off: both partitions OPEN on the DAC window (28 and 26 passed). The
three-tap top ends FAIL on one scan input path (5.2 ps at SS) and the
derivative's top FAIL on sign-off's port-buffer rule at ``ant1_tdata[24]``,
beside their open DAC windows. The three-tap top's core_clk skew is 106.8 ps
at SS, over its limit. Records were renewed with ``--record`` where the
layouts moved the figures. The layouts were not rebuilt from an empty build
folder. ``make signoff-config`` wrote the hand-off views, but ``make
handoff-check`` and the lane, latency, pin-map and scan chain tables were not
run on these layouts; those documents still give release 4.0's runs.

Release 4.0
-----------

Release 4.0 adds the two-tap derivative beside release 3.0's three-tap block
(specification, Two-tap derivative; run record of release 4.0, flow-093):

* The derivative is a configuration, not a copy: its design descriptions
  define ``DPD_TAPS=2``, and ``flow/config/taps2.tcl`` gives its outline,
  strap offsets, receiver span and clock tree settings. It is built and
  signed off in a copy of the tree (``make taps2-TARGET``) in which the model
  writes the bench's vectors at two taps, with the sign-off configurations
  ``dpd_branch-taps2`` and ``dpd_top-taps2``.
* Four table macros a partition and 21 in the block. Partitions of 203 x 41
  um, the lowest strip that routes, and a die of 360 x 180 um (64,800 um2,
  aspect 2.0) against 432 x 216 um.
* The partition's tree is built from the traced cause of release 3.0's 9
  levels: the gain table's activity gate is sized to ICGx4 before the tree,
  which takes it to 6 levels, and the DAC lane leaf is fed one level up.
* ID reads 2 in its low byte; REVISION reads 3 in both configurations.
* The three-tap block's layouts are release 3.0's byte for byte (partition
  51aa2b7d..., top 64d4b046...), so it keeps release 3.0's figures.

``make signoff`` from a clean clone at commit 7bd3a17 built the three-tap
block as runs flow-096 and flow-097 and the derivative as flow-098 and
flow-099.

==========  ================  ================================================================
run         level             sha256 of final.def
==========  ================  ================================================================
flow-096    dpd_branch        51aa2b7d88f82881189743b12b240f0c78c9f57209404f6bd41335c16491ceed
flow-097    dpd_top           64d4b046b55a9d0a005f962381b817e45a53e006fb848b638ff041dc66dad70a
flow-098    dpd_branch-taps2  3eb6252737a415dba1ead7879ba09e048853cabe1d0f664e175e97652a41be8b
flow-099    dpd_top-taps2     e3c985e4c8b78d1988467cf5fa2828911322e5fcf80279fa92bf50796bf31d45
==========  ================  ================================================================

The three-tap layouts are release 3.0's DEFs byte for byte, and their
sign-off gives release 3.0's figures: both levels SIGNOFF OPEN on the DAC
windows (and the top's levels check), 28 passed at each level; own checks 3
of 3 and 7 of 9 (flat timing and the DAC skew at SS, at the DAC pins alone);
spares pass; the hand-off check 29 of 29 on views whose manifest names commit
7bd3a17, clean, which mends release 3.0's manifest of a dirty tree. The derivative's layouts are those of the working tree's
flow-094 and flow-095 byte for byte:

* Sign-off: the partition SIGNOFF OPEN on the DAC window alone, 27 passed
  (the lock check reads N/A in the copy). The top first ended FAIL on its
  record check alone: its power record (30.25 mW) had been written while the
  partition's run still said FAIL. With the record renewed from the same
  DEFs, the top is SIGNOFF OPEN on the DAC windows and the levels check, 26
  passed (run record of release 4.0). The die pins miss by 8.76 and
  10.16 ps at SS (release 3.0: 9.15 and 10.27) and meet at FF. The partition
  misses its share by 14.36 and 13.14 ps at SS (release 3.0: 14.12 and
  13.63): 0.24 ps worse on the setup side, which stays open after four lane
  feed layouts (run record).
* Goals: die 64,800 um2 (target 68,000, aspect 2.0); partition 32.02 mW and
  block 158.31 mW at TT (targets 40.0 and 200.0, goals 33.5 and 160.0). IR
  0.25% and 1.32%.
* Coverage and mutants: partition 100% and 100%, 29 of 30 and 20 of 20; top
  99.25% and 98.25%, 28 of 30 (the three-tap top 29) and 17 of 20.
* Own checks: partition 3 of 3, top 7 of 9 (flat timing at SS and FF and the
  DAC skew at SS, at the DAC pins alone). core_clk skew 90.5 ps and insertion
  456.2 ps at SS; partition port skew 24.1 ps of 50; observation hold at
  least 32.7 ps at SS; SLVT 12.5% of the block; channels 2.2, 4.4 and 4.4 um.
* Spares pass (partition 6 groups, 34.9 um; top 40 groups, 24.8 um) and the
  pins keep their edges and order (``make taps2-pins-LEVEL`` against release
  3.0's DEFs: 204 and 323 signal pins, the partition without 24 ``cfg_data``
  bits).
* Hand-off: ``make taps2-handoff-check`` 29 of 29 on the derivative's views,
  whose manifest names commit 13001a7, clean (written after the clone took
  that commit, which changed only documents and the run table).

To rebuild release 4.0::

    git checkout release-4.0
    make signoff HANDOFF_RUN_dpd_branch=flow-096 HANDOFF_RUN_dpd_top=flow-097 \
        TAPS2_RUN_dpd_branch=flow-098 TAPS2_RUN_dpd_top=flow-099

Release 3.0
-----------

Release 3.0 is a base release with release 2.1's function and less power
(specification, Power; run record of release 3.0, flow-089):

* Clock gates (the clock-gate wrapper, sized to ICGx4 by the layout) stand in
  front of every table macro's write clock, each capture macro's clock and
  the correlation macro's clock, enabled by registers that reset low. In
  shift mode every gate is open. The registers' clock tree is built again.
* The partition's DAC lane leaf is fed two tree levels above its leaf, so the
  lane flops come 52 ps earlier behind the partition's clock pin. The lane's
  cells, places and pin paths are release 2.1's (specification, Power, DAC
  lane feed).
* The top's observation capture flops stand firm in the rows of their pins on
  leaves of their own, and its spare groups stand only where registers are
  (specification, Floorplan, Spare cells).
* Release 2.1's two new registers (STATUS bit 5 and IRQ_EN bit 5) are
  ordinary registers in the RTL, and ``eco/series`` is empty. They are scan
  flops on the top's chains: the scan check counts 21,018 flops (21,016 in
  release 2.1), and in flow-092's routed netlist ``u_control.status[5]`` and
  ``u_control.irq_enable[5]`` have their SE and SI pins on a chain.
* The sign-off configurations hold power goals (partition 58.0 mW, top 258.0
  mW) below the release's targets of 72.0 and 330.0 mW. The ECO
  configuration of release 2.1 is the variant ``dpd_top-eco``, whose figures
  are recorded apart.

``make signoff`` from a clean clone at commit c806e8b built runs flow-091 and
flow-092. The partition draws 56.33 mW at TT and the block 256.12 mW,
against targets of 72.0 and 330.0. Both levels end SIGNOFF OPEN on the DAC
windows alone (and the top's levels check, which follows the partition), 28
passed at each level. The DAC windows are no worse than release 2.1's and
meet at FF at the die pins. Of the own checks only flat timing and the DAC
skew at SS fail, both at the DAC pins alone. The core_clk skew at SS rose to
88.4 ps against the limit of 100, the cost of the lane feed. Pins, pin order
and outline of both levels equal release 1.1's.

Against release 2.1 (runs flow-087 and flow-088), with "own" marking the
project's own checks:

===========================================  ==========================  ==========================
figure                                       release 2.1                 release 3.0
===========================================  ==========================  ==========================
power at TT, partition and block             77.90 and 355.69 mW         56.33 and 256.12 mW
partition DAC window at SS                   -14.116/-13.787 ps          -14.115/-13.625 ps
die-pin DAC window at SS                     -9.18/-10.92 ps             -9.15/-10.27 ps
die-pin DAC window, setup at TT              -2.1 ps                     -2.7 ps
DAC lane skew at SS, worst pin a lane (own)  26.7 to 27.2 ps             26.3 to 26.8 ps
DAC lane skew at FF, worst pin a lane (own)  15.1 to 15.3 ps             15.1 to 15.5 ps
observation capture hold at SS (own)         7.5 ps (link 0)             23.5 ps (link 1)
core_clk skew at SS and FF (own)             43.7 and 35.3 ps            88.4 and 53.1 ps
core_clk insertion at SS and FF (own)        359.5 and 226.4 ps          403.5 and 253.0 ps
SLVT share, partition, top, block (own)      19.3%, 8.6%, 17.1%          17.4%, 10.1%, 15.9%
partition utilization                        52.0%                       52.2%
partition clock tree levels                  7                           9
cells routed                                 4 x 22,394 + 23,016         4 x 22,561 + 24,045
                                             = 112,592                   = 114,289
top mutants                                  28 of 30 and 17 of 20       29 of 30 and 17 of 20
===========================================  ==========================  ==========================

The die pins' setup side at SS is 0.03 ps better than release 2.1's, and at
TT 0.6 ps worse. Coverage of both levels equals release 2.1's.

From a clean clone at c806e8b, ``make signoff`` took 43 minutes on 15 cores,
beside own checks of a trial clone for part of it (41 to 45 minutes over the
three clean clones of release 3.0, 69 to 125 minutes for earlier releases).
Make ends with an error, since the own checks fail at the DAC pins (Own
sign-off checks, Release 3.0). ``make check`` from a clean clone at commit
3e9394f (``release-3.0``) took 8 minutes (469 s, 11 passed, 0 failed) on a
quiet machine, and 6 minutes at a6fcbfd beside the release's report runs.
The later commits change only documents.

The lane and latency reports, the pictures and the hand-off views were
written in the clean clone of flow-091 and flow-092 after it was brought to
a6fcbfd, and ``make handoff-check`` passed 29 of 29 (run record). The
manifest therefore names commit a6fcbfd, with the tree marked dirty by the
two report documents, rather than c806e8b. ``make eco`` was not run on
release 3.0.

Release 2.1
-----------

Release 2.1 is a metal-only change of release 2.0's top, made from its spare
cells on the routed database (run record of release 2.1, flow-085;
specification, Release 2.1 ECO):

* STATUS bit 5 (clear done, RW1C) is set on the edge at which a correlation
  clear ends, together with the fall of STATUS bit 11, so firmware need not
  poll. IRQ_EN bit 5 enables it into ``irq``, and REVISION reads 3. Releases
  2.0 and earlier read both bits as zero (interface description, Registers).
* 20 spare cells of five groups next to the control unit and the correlation
  accumulator carry the change, two of them spare flops that became
  ``status[5]`` and ``irq_enable[5]``. REVISION bit 0's reader takes bit 1's
  tie net. No cell was added, removed, moved or resized, and the fill is
  unchanged. The spare flops stay off the scan chains.
* Masks: the top's M2 to M7 and V1 to V6 change. M1, V0, M8, M9, V7 to V9 and
  every base layer are release 2.0's (``make masks-LEVEL``). The partition is
  release 2.0's byte for byte.

``make eco`` built the release at its tag from a clean checkout, with the top
signed off by ``signoff/dpd_top_eco.toml`` from the patched copy of the tree.
From a clean clone, with release 2.0's layouts already built there (24
minutes), it took 99 minutes on 15 cores, most of it the two sign-off runs
and the own checks. Release 1.2 was built the same way at its tag.

The run (flow-087 and flow-088) ends with both levels SIGNOFF OPEN on the DAC
window rows of ``signoff/pending`` alone (and the top's levels check that
follows from the partition's), with 27 passed on the partition and 28 at the
top. The top's run within ``make eco`` failed the record check on its
excepted endpoints (2224 against release 2.0's 2220). With that figure
renewed in ``runs/signoff.csv``, the top's sign-off was run again in the
clone. At the top, frozen passes 8 of 8 (base layers, pins, pin order,
outline, clock tree, M8, V8, M9), the goals read 0 cells added, removed,
moved or resized and 48 nets rerouted (at most 55), and equiv and rtl pass
against the patched RTL. The DAC window figures equal release 2.0's to the
femtosecond. The worst new path keeps 368.6 ps of setup at SS and 59.2 ps of
hold at FF. The own checks give release 2.0's figures: 3 of 3 on the
partition and 7 of 9 on the top, where flat timing and the DAC skew at SS
fail at the DAC pins alone. Scan shift passes through all 13 chains, reset
passes, and the latency is 23 cycles on every lane. The spare report shows 20
spares taken and 778 left at the top, REVISION 3 read from tie cells, and
the mask comparison passes at both levels. The hand-off views (23 files, with
a manifest naming flow-087, flow-088 and commit 8600d83, clean) passed ``make
handoff-check``, 29 of 29.

To rebuild release 2.1::

    git checkout release-2.1
    make eco HANDOFF_RUN_dpd_branch=flow-087 HANDOFF_RUN_dpd_top=flow-088
    make eco-reports ECO_REPORT_RUN="flow-087 flow-088"

Open items of release 2.1, as we left them:

* The two new registers are spare flops off the scan chains. They load
  functional data in shift and feed ``irq_level`` and bit 5 of the bus
  response, so a test program for 2.1 must treat them as non-scan flops and
  hold ``rst_n`` low in the last shift cycle (integration notes, Scan). The
  project has no pattern set, so this was not simulated. Release 3.0 has both
  on the chains.
* The release changes twelve masks, M2 to M7 and V1 to V6. The router took M6
  and M7 for the three long new nets even with their global routes held
  below, and holding those layers would need the special-net splice that we
  did not write. Its sign-off runs from the patched copy of the tree, where
  the lock check reads N/A. The copy's limits are the tree's, since the copy
  refuses any patch outside the sources, model, vectors, bench and design
  files.
* The observation capture hold at SS has 7.5 ps to spare on link 0 (14.9 ps
  in release 1.2). Traced in the release 2.1 run record: at global placement
  two capture flops of link 0 moved onto a clock leaf at the far edge of the
  receiver region, about 19 ps later, pushed by spare group g10 just below
  the link pins' keep-out. No cell may move in a metal-only release. Release
  3.0 places the capture flops firm in their pin rows and reads at least 23.5
  ps.
* Five of the top's 42 spare groups (g12, g17, g27, g32, g37, the west
  column) serve no register. They stay, since no cell may move. The top's
  spares are 3.5% of its cells, above the usual 1 to 2%. Release 3.0 places
  groups only where registers are, and none serves no register.
* ``runs/signoff.csv`` held release 2.1's excepted endpoints at the top
  (2224). ``make signoff`` on that tree rebuilt release 2.0's layouts byte for
  byte, but its record check then read 2220 against 2224. At the tag
  ``release-2.0`` the record is release 2.0's, and release 3.0's record is
  its own.

Release 2.0
-----------

Release 2.0 is a new base release with release 1.2's function in its sources
and two additions for later fixes in the metal layers alone (run record of
release 2.0, flow-079):

* Function as release 1.2: the tap unit saturates to -32767..32767, and
  REVISION at 0x0054 reads 2. Its eight bits come from tie cells of their own
  (``u_control.u_revision.u_bit0..7`` onto ``u_control.revision[0..7]``), so
  a metal-only change can set any bit by rewiring it to a tie of the other
  value (specification, Floorplan, Spare cells).
* Spare cells: groups of 19 LVT cells (inverters, buffers, NAND2, NOR2, NOR3,
  AOI21, OAI21, AO21, AND5, OR5, XOR2, a scan flop and two ties), placed and
  fixed at the floorplan stage so that no register lies more than 40 um from
  a group. There are 12 groups (228 cells, 1.0%) in each partition and 42
  (798 cells, 3.5%) in the top's sparse own region, 1,710 in the block.
  Inputs are tied and outputs free, the spare flops are on the core_clk tree
  and off the scan chains, and all are named ``spare_*``.
* Pins, pin order and outline are release 1.1's (and 1.2's) at both levels
  (``make pins-LEVEL`` against release 1.1's DEFs: 230 and 325 pins the
  same).

``make signoff`` from a clean clone at commit 9133604 built runs flow-083
(partition) and flow-084 (top), the DEFs of the working tree's flow-081 and
flow-082 byte for byte. The later commits, up to the one tagged
``release-2.0``, change only documents, records, the tools' notes and the
pending rows' text, so they rebuild the same layouts. Both levels end SIGNOFF
OPEN, with only the DAC pin windows of ``signoff/pending`` open (and at the
top the levels check that follows from the partition's open window). Against
release 1.2 the die-pin window is about 2 ps better at SS and TT and met at
FF (-9.2/-10.9 ps at SS, was -11.6/-12.9), the partition's own share moved
0.3 ps towards hold (-14.1/-13.8 ps, was -14.5/-13.6), core_clk skew fell to
43.7 ps at SS and the partition's static drop to 0.28%. The own checks give 3
of 3 on the partition and 7 of 9 on the top, where flat timing and the DAC
skew at SS fail at the DAC pins alone. Scan shift passes through all 13
chains, reset passes, and the latency is 23 cycles on every lane. ``make
spares-LEVEL`` passes at both levels. The hand-off views (23 files, with a
manifest naming flow-083, flow-084 and commit 9133604, clean) passed ``make
handoff-check``, 29 of 29.

To rebuild release 2.0::

    git checkout release-2.0
    make signoff
    make handoff HANDOFF_RUN_dpd_branch=flow-083 HANDOFF_RUN_dpd_top=flow-084
    make lane-report latency-report REPORT_RUN="flow-083 flow-084"

Open items of release 2.0, as we left them:

* Its DAC figures (release 2.1's are the same) are not all at or better than
  release 1.2's. The lane cells stand where they did, but the rebuilt clock
  trees moved the partition's window 0.3 ps towards hold (hold side 13.8 ps
  short at SS, was 13.6) and lane 2's flat skew at SS is 27.2 ps (was 26.9),
  while the worst miss at each level improved (run record of release 2.0,
  Release 1.2 against 2.0).
* The delivered hand-off SDC counted the input budgets from a reference
  register picked without the tree's wires, so timing those views read shift
  hold -12.4 ps at FF on link 1 where sign-off reads +3.7 ps. The hand-off SDC
  is now written after extraction. Release 2.1's views read +2.9 ps at worst
  in shift at FF, and the hand-off check passes 29 of 29.

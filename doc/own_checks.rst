Own sign-off checks
===================

Kinglet-DPD is signed off level by level, with each partition timed at the top
through its Liberty view. Some of the specification's limits only show on the
whole block (the clock tree into the partitions, the DAC pins, the latency
through four partitions), and some are judged by no sign-off check at all. We
measure these with our own scripts in ``scripts/``, run from
``scripts/checks.mk``. Each check reads the routed layout of a level when
``build/flow/LEVEL/final/final.def`` exists, and the placed one until then, and
prints which one it read.

Running
-------

``scripts/checks.mk`` is included by the root Makefile after ``flow/flow.mk``.
Then:

* ``make own-checks-dpd_branch`` runs the partition's checks,
* ``make own-checks-dpd_top`` runs the top's and the block's checks,
* ``make own-bad-cases`` shows that each check fails on a damaged input,
* ``make own-NAME`` runs one check (names in the table below).

Every check prints one line per figure, ending in PASS or FAIL, and exits
non-zero on a miss. A check that cannot run (a missing file, a crash, a
time-out after ``OWN_TIMEOUT`` seconds, a parasitics file that does not match
its netlist, or no verdict line in its log) fails as well. Each run uses four
threads. The layout, netlist and parasitics of a level can be named on the
command line (``OWN_DEF_LEVEL``, ``OWN_NETLIST_LEVEL``, ``OWN_SPEF_LEVEL``), and
logs go to ``build/own/``. ``OWN_STAGE_LEVEL=place`` takes a level's placed
layout even after it has been routed.

Parasitics are extracted from a routed DEF with the platform's rules, or
estimated from a placed one. The netlist that the timing checks read is written
from the same DEF in the same session, so the two always agree. Timing reads the
top's SDC as committed.

Checks
------

======================  ===================  =====================================  ==========================
target                  script               figure                                 limit (specification)
======================  ===================  =====================================  ==========================
``own-flat-timing``     ``flat_timing.tcl``  WNS and TNS of setup and hold, func    no negative slack
                                             and shift modes, SS and FF, on the     (Clocks and modes)
                                             top's netlist with the partition's
                                             netlist linked in four times
``own-clock-tree``      ``clock_tree.tcl``   core_clk arrival at every flop of the  insertion 600 ps with OCV,
                                             top and of all partitions, SS and FF   skew 100 ps (Budgets,
                                                                                    Clock)
``own-dac-skew``        ``dac_skew.tcl``     lag and lead of every ``dacN_data``    25 ps at the pins (Budgets,
                                             and ``dacN_frame`` pin against         DAC lane skew)
                                             ``tx_fclkN``, both edges, worst per
                                             lane, SS and FF
``own-obs-window``      ``obs_window.tcl``   setup and hold slack of the capture    stable 150 ps either side
                                             flops from ``obsN_data`` and           of each edge (interface
                                             ``obsN_valid``, both edges, SS and FF  description)
``own-vt-share-LEVEL``  ``vt_share.py``      SLVT share of the standard cells of    25% of cells
                                             each level and of the whole block
``own-layout-LEVEL``    ``layout_figures``   partition utilization, and the         52% target, channels and
                        ``.tcl``             channels between the partition strips  east strip 12 um
                                             and the east strip width at the top    (Floorplan)
``own-scan-LEVEL``      ``scan_bench.py``    a random pattern through every chain   out after exactly the
                                             of the netlist, every clock at         chain's length
                                             100 MHz, scan_en and scan_mode high
``own-reset``           ``reset_tb.sv``      unknown control outputs of             none (Resets)
                                             ``dpd_top`` in four-state simulation,
                                             in reset and 200 cycles after it, on
                                             the RTL and the netlist
``own-latency``         ``latency_tb.sv``    cycles from the west port register to  23, equal on all lanes
                                             each lane's DAC pins, on the netlist   (Latency)
                                             and, as a check of the bench, the RTL
======================  ===================  =====================================  ==========================

Notes on the methods:

* Flat timing uses ideal clocks on a placed layout, since it has no tree yet,
  and propagated clocks on a routed one. The other timing checks always
  propagate the clocks.
* Clock skew is the spread of the late arrivals, with the same derate on both
  ends. The spread from the earliest early arrival to the latest late one is
  printed beside it. Macros and clock gates are no sinks, and a falling-edge
  flop is timed from the falling edge.
* The DAC check reads the top SDC's window against the pins with ``tx_fclk``'s
  uncertainty taken off, so each slack gives the skew itself, OCV included and
  the common clock path credited. Sign-off deducts the 10 ps of uncertainty
  from the 25 ps window, so a lane must stay within 15 ps to pass there. The
  check times the window as after the clock tree on any layout.
* The scan bench traces each chain through buffers, inverters and the
  partitions' chains before it simulates, and fails unless every scan flop lies
  on a chain and falling-edge flops come first. The simulator runs the kit's
  cell models with timing checks off. The kit ships RVT models only, so the
  LVT and SLVT models are the RVT ones renamed, written to the build folder at
  run time. Filler and tap cells are left out of the simulated netlist.
* The latency bench writes unity gain, shifts of 31 and a tap-0 coefficient of
  1.0 through the AHB port, so every sample uses gain entry 0 and table node
  (0, 0) with zero fractions. It then sends one marker sample on each antenna
  and checks I after the rising edge and Q after the falling edge at each
  lane's pins, with ``tx_fclkN`` and ``dacN_frame`` as they should be.

Results
-------

The figures come from ``make own-checks-dpd_branch`` and ``make
own-checks-dpd_top`` as the last step of ``make signoff`` from a clean clone
at commit 0dcd938, on the layouts of release 1.1 (runs flow-071 and
flow-072). The partition holds 22,352 cells and the top 22,276.

==================  ===============  ========================================  =======
check               case             figure                                    verdict
==================  ===============  ========================================  =======
flat timing         func, SS         setup WNS -10.8 ps (TNS -643.3 ps),       FAIL
                                     hold WNS -11.9 ps (TNS -714.4 ps),
                                     all at the DAC pins
flat timing         func, FF         setup WNS -0.6 ps (TNS -3.7 ps) at the    FAIL
                                     DAC pins, hold WNS +0.6 ps
flat timing         shift, SS        setup WNS +1620.1 ps, hold WNS +9.5 ps    PASS
flat timing         shift, FF        setup WNS +1733.9 ps, hold WNS +3.1 ps    PASS
clock tree          SS               insertion 406.8 ps, skew 69.4 ps          PASS
clock tree          FF               insertion 258.7 ps, skew 55.4 ps          PASS
DAC skew            SS               26.8 to 26.9 ps over the four lanes       FAIL
DAC skew            FF               15.4 to 15.6 ps over the four lanes       PASS
observation window  SS, worst link   link 0, setup +96.6 ps, hold +14.9 ps     PASS
observation window  FF, worst link   link 0, setup +121.7 ps, hold +67.1 ps    PASS
SLVT share          partition        18.8% of 22,352 cells                     PASS
SLVT share          top, own cells   8.1% of 22,276 cells                      PASS
SLVT share          block            16.7% of 111,684 cells                    PASS
utilization         partition        51.9%                                     PASS
channels            top              4.0 um each, east strip 11.672 um         PASS
scan shift          partition        2 chains, 4,053 flops                     PASS
scan shift          top              13 chains, 21,016 flops                   PASS
reset               RTL and netlist  no unknown control output in 416 samples  PASS
latency             RTL and netlist  23 cycles on all four lanes               PASS
==================  ===============  ========================================  =======

Flat timing misses setup and hold only at the DAC pins, in the ``tx_fclkN``
groups, against the window less the sign-off's uncertainty (at FF, setup
only). Release 1.0 also missed hold by up to 12.1 ps at SS and 7.7 ps at FF
at 13 of the top's west input registers and at one scan input of the
correlator, which sign-off met: flat timing takes the input budgets from the
mean arrival over every core_clk flop of the block, which stood 35.7 ps (SS)
and 16.3 ps (FF) before the mean over the top's own registers that sign-off
uses. The flow now repairs those inputs' hold with 40 ps more in hand, and
they meet flat hold with at least 0.6 ps to spare at FF (run record
``runs/flow-067-bumps-and-input-hold.rst``).

The DAC lanes miss at SS because the flop-to-pin paths of data and clock are
not shared below the lane's leaf buffer, so the 5% derate on each side costs
about 10 ps on about 100 ps of path, and the XOR pin gate's arcs differ by
about 11 ps with its other input high or low. The lane record gives the four
layouts tried.

Release 2.0
~~~~~~~~~~~

``make signoff`` ran the same checks on release 2.0's layouts (runs flow-083
and flow-084 from a clean clone at commit 9133604; the working tree's
flow-081 and flow-082 are the same DEFs and gave these figures). The netlists
hold the spare cells (228 a partition, 798 at the top), which the SLVT share
counts as cells and the scan check keeps apart from the chains:

==================  ===============  ========================================  =======
check               case             figure                                    verdict
==================  ===============  ========================================  =======
flat timing         func, SS         setup WNS -10.2 ps (TNS -623.9 ps),       FAIL
                                     hold WNS -12.2 ps (TNS -725.1 ps),
                                     all at the DAC pins
flat timing         func, FF         setup WNS -0.3 ps (TNS -1.5 ps) at the    FAIL
                                     DAC pins, hold WNS +0.3 ps
flat timing         shift, SS        setup WNS +1619.2 ps, hold WNS +18.1 ps   PASS
flat timing         shift, FF        setup WNS +1736.5 ps, hold WNS +1.2 ps    PASS
clock tree          SS               insertion 359.5 ps, skew 43.7 ps          PASS
                                     (88.4 ps early to late)
clock tree          FF               insertion 226.4 ps, skew 35.3 ps          PASS
                                     (60.1 ps early to late)
DAC skew            SS               26.7 to 27.2 ps over the four lanes       FAIL
DAC skew            FF               15.1 to 15.3 ps over the four lanes       PASS
observation window  SS, worst link   link 0, setup +123.3 ps, hold +7.5 ps     PASS
observation window  FF, worst link   link 1, setup +132.2 ps, hold +56.3 ps    PASS
SLVT share          partition        19.3% of 22,394 cells                     PASS
SLVT share          top, own cells   8.6% of 23,016 cells                      PASS
SLVT share          block            17.1% of 112,592 cells                    PASS
utilization         partition        52.0%                                     PASS
channels            top              4.0 um each, east strip 11.672 um         PASS
scan shift          partition        2 chains, 4,053 flops                     PASS
scan shift          top              13 chains, 21,016 flops                   PASS
reset               RTL and netlist  no unknown control output in 416 samples  PASS
latency             RTL and netlist  23 cycles on all four lanes               PASS
==================  ===============  ========================================  =======

So the partition passes 3 of 3 and the top 7 of 9, failing only at the DAC
pins. Against release 1.2 the clock skew fell (43.7 against 69.5 ps at SS),
the DAC skew at SS is 0.1 ps better on lane 0 and 0.3 ps worse on lane 2, the
observation window's hold at SS has 7.5 ps to spare on link 0 instead of
14.9, and the SLVT share rose 0.5 points at each level (run record
``runs/flow-079-release-2.0-spares.rst``). The spare cell reports
(``make spares-LEVEL``) pass at both levels.

Release 2.1
~~~~~~~~~~~

``make eco`` ran the same checks on release 2.1's layouts (runs flow-087 and
flow-088, from a clean clone at commit 8600d83); the reset and latency runs
read the patched RTL and the ECO netlist. The partition is release 2.0's, and
at the top every figure equals release 2.0's but one: flat timing in shift
mode at SS has +1618.8 ps of setup (+1619.2 ps in release 2.0). So the
partition passes 3 of 3 and the top 7 of 9, failing only at the DAC pins as
before. The scan check shifts through the same 13 chains and 21,016 flops;
the two spare flops that became registers are on no chain and are counted
apart with the other spares. The observation window keeps the 7.5 ps of hold
at SS on link 0 (the release 2.1 run record traces it). ``make
eco-spares-masks`` adds the spare report after the change (20 spares taken
at the top, 778 left, REVISION 3 read from tie cells; the partition's 228
untouched) and the mask comparison with release 2.0 (the top differs on M2 to
M7 and V1 to V6, the partition on no layer).

Release 3.0
~~~~~~~~~~~

``make signoff`` ran the same checks on release 3.0's layouts (runs flow-091
and flow-092 from a clean clone at commit c806e8b):

==================  ===============  ========================================  =======
check               case             figure                                    verdict
==================  ===============  ========================================  =======
flat timing         func, SS         setup WNS -10.6 ps (TNS -638.8 ps),       FAIL
                                     hold WNS -11.8 ps (TNS -714.5 ps),
                                     all at the DAC pins
flat timing         func, FF         setup WNS -0.5 ps (TNS -2.2 ps) at the    FAIL
                                     DAC pins, hold WNS +0.6 ps
flat timing         shift, SS        setup WNS +1619.5 ps, hold WNS +27.9 ps   PASS
flat timing         shift, FF        setup WNS +1730.2 ps, hold WNS +9.1 ps    PASS
clock tree          SS               insertion 403.5 ps, skew 88.4 ps          PASS
                                     (130.8 ps early to late)
clock tree          FF               insertion 253.0 ps, skew 53.1 ps          PASS
                                     (79.0 ps early to late)
DAC skew            SS               26.3 to 26.8 ps over the four lanes       FAIL
DAC skew            FF               15.1 to 15.5 ps over the four lanes       PASS
observation window  SS, worst link   link 1, setup +124.8 ps, hold +23.5 ps    PASS
observation window  FF, worst link   link 0, setup +122.6 ps, hold +76.9 ps    PASS
SLVT share          partition        17.4% of 22,561 cells                     PASS
SLVT share          top, own cells   10.1% of 24,045 cells                     PASS
SLVT share          block            15.9% of 114,289 cells                    PASS
utilization         partition        52.2%                                     PASS
channels            top              4.0 um each, east strip 11.672 um         PASS
scan shift          partition        2 chains, 4,053 flops                     PASS
scan shift          top              13 chains, 21,018 flops                   PASS
reset               RTL and netlist  no unknown control output in 416 samples  PASS
latency             RTL and netlist  23 cycles on all four lanes               PASS
==================  ===============  ========================================  =======

So the partition passes 3 of 3 and the top 7 of 9, failing only at the DAC
pins. Against release 2.1 the clock skew at SS rose from 43.7 to 88.4 ps,
since the partitions' DAC lane flops are now fed higher up the tree and come
first (specification, Power, DAC lane feed); the DAC skew at SS is 0.4 ps
better on the worst lane and 0.2 ps worse at FF; the observation window's
hold at SS has at least 23.5 ps to spare (7.5 ps in release 2.1). The top's
scan check counts 21,018 flops (21,016 in release 2.1), two more, as
release 2.1's two new registers (STATUS bit 5 and its IRQ_EN bit), made from
spare flops there, are now in the RTL; the chains were not compared flop by
flop. The spare cell reports pass at both levels (run record
``runs/flow-089-release-3.0-power.rst``).

Release 4.0, two taps
~~~~~~~~~~~~~~~~~~~~~

``make taps2-signoff-config`` and ``make taps2-own-checks-dpd_top`` ran the
same checks on the derivative's layouts (runs flow-094 and flow-095, in its
copy of the tree):

==================  ===============  ========================================  =======
check               case             figure                                    verdict
==================  ===============  ========================================  =======
flat timing         func, SS         setup WNS -10.5 ps (TNS -638.8 ps),       FAIL
                                     hold WNS -11.7 ps (TNS -730.3 ps),
                                     all at the DAC pins
flat timing         func, FF         setup WNS -0.2 ps (TNS -0.5 ps) at the    FAIL
                                     DAC pins, hold WNS +0.8 ps
flat timing         shift, SS        setup WNS +1655.9 ps, hold WNS +17.1 ps   PASS
flat timing         shift, FF        setup WNS +1776.0 ps, hold WNS +11.3 ps   PASS
clock tree          SS               insertion 456.2 ps, skew 90.5 ps          PASS
                                     (138.2 ps early to late)
clock tree          FF               insertion 288.1 ps, skew 55.0 ps          PASS
                                     (86.1 ps early to late)
DAC skew            SS               26.3 to 26.7 ps over the four lanes       FAIL
DAC skew            FF               14.9 to 15.2 ps over the four lanes       PASS
observation window  SS, worst link   link 0, setup +127.0 ps, hold +32.7 ps    PASS
observation window  FF, worst link   link 1, setup +125.9 ps, hold +84.1 ps    PASS
SLVT share          partition        13.9% of 17,737 cells                     PASS
SLVT share          top, own cells   8.2% of 22,777 cells                      PASS
SLVT share          block            12.5% of 93,725 cells                     PASS
utilization         partition        51.6%                                     PASS
channels            top              4.4, 4.4 and 2.2 um, east strip           PASS
                                     11.848 um
scan shift          partition        2 chains, 3,571 flops                     PASS
scan shift          top              13 chains, 19,042 flops                   PASS
reset               RTL and netlist  no unknown control output in 416 samples  PASS
latency             RTL and netlist  23 cycles on all four lanes               PASS
==================  ===============  ========================================  =======

So the partition passes 3 of 3 and the top 7 of 9, failing only at the DAC
pins, as at three taps. The first run of these checks in the copy passed flat
timing with no path timed, because the copy had no repository to read the
committed SDC from; the check now fails on constraints that time nothing
(Bad inputs), and the figures above are from the run after that change.

Release 1.2
~~~~~~~~~~~

``make eco`` runs the same checks on the ECO layouts (runs flow-077 and
flow-078, from a clean clone at commit 4892efd; the working tree's flow-075
and flow-076 are the same DEFs and gave the same figures). The reset and
latency runs read the patched RTL. Every figure equals release 1.1's except
these:

==================  ===============  ========================================  =======
check               case             figure                                    verdict
==================  ===============  ========================================  =======
clock tree          SS               insertion 406.8 ps, skew 69.5 ps          PASS
                                     (119.0 ps early to late)
clock tree          FF               insertion 258.7 ps, skew 55.4 ps          PASS
                                     (82.5 ps early to late)
flat timing         shift, FF        setup WNS +1734.2 ps, hold WNS +3.1 ps    PASS
SLVT share          partition        18.8% of 22,362 cells                     PASS
SLVT share          top, own cells   8.1% of 22,283 cells                      PASS
SLVT share          block            16.7% of 111,731 cells                    PASS
==================  ===============  ========================================  =======

So the partition passes 3 of 3 and the top 7 of 9. Flat timing fails at the
DAC pins alone (func SS setup -10.8 ps and hold -11.9 ps, func FF setup
-0.6 ps), and the DAC skew at SS is 26.8 to 26.9 ps, as in release 1.1.

Bad inputs
----------

Each check has a make target that damages a copy of its input and passes only
when the check gives its own FAIL verdict. The damaged copies and logs stay in
``build/own/cases/``.

========================================  ========================================================
target                                    damage
========================================  ========================================================
``own-bad-flat-timing``                   the committed top SDC with core_clk at 700 ps
``own-bad-flat-timing-unconstrained``     an empty top SDC, which defines no clock
``own-bad-clock-tree``                    the top's wire from the core_clk pin 1000 times as
                                          resistive and capacitive in a copy of its SPEF
``own-bad-dac-skew``                      the same for the wire of ``dac0_data[3]``
``own-bad-obs-window``                    the same for the wire of ``obs0_data[0]``
``own-bad-vt-share``                      every RVT cell of the partition's netlist made SLVT
``own-bad-layout``                        ``u_branch1`` moved 5 um south in a copy of the top's DEF
``own-bad-scan``                          one chain flop of the partition with its scan enable
                                          tied low, which the trace does not see
``own-bad-reset``                         the reset pin of ``u_branch0`` tied high in the top's
                                          netlist
``own-bad-latency``                       the sample valid of ``u_branch2`` tied low
========================================  ========================================================

Each case was seen to fail on the routed layouts, with these verdicts:

========================================  ========================================================
target                                    verdict on the damaged copy
========================================  ========================================================
``own-bad-flat-timing``                   func SS setup WNS -269.2 ps
``own-bad-flat-timing-unconstrained``     func SS: the constraints define no clock (release 4.0)
``own-bad-clock-tree``                    SS insertion 10,963 ps, skew 1,024 ps
``own-bad-dac-skew``                      lane 0 data 534,968 ps after ``tx_fclk0``
``own-bad-obs-window``                    link 0 setup slack -131,625 ps
``own-bad-vt-share``                      partition SLVT 73.8%
``own-bad-layout``                        channel of 15.5 um below branch 0
``own-bad-scan``                          35 bits wrong on the partition's chains
``own-bad-reset``                         7,488 unknown control outputs in 416 samples
``own-bad-latency``                       lane 2 never sends the marker
========================================  ========================================================

Not checked
-----------

* Timing is run with one RC corner, the only one the platform has, and the
  table and memory macros with their typical views, derated as the SDC says.
* The scan bench shifts only. Capture cycles, clock domain mixing within a
  chain and the hold of the chain links are left to static timing and to the
  floorplan check.
* The reset bench drives the resets together and holds every input still. It
  checks the control outputs, not inner state.
* The latency bench passes one sample per antenna through gain entry 0 and
  table node (0, 0). Other entries and nodes, and the commit switch points,
  are left to the testbench.
* Utilization is held to the target within three points, a tolerance of ours.

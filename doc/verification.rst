Verification
============

The block is verified by one self-checking top-level testbench (``dpd_tb``),
written from the specification and the interface description. It carries its
own reference model of the branch datapath and of the correlation sums, and
tests every partition where it stands (``dut.u_branch0`` to ``u_branch3``).
A second, independent reference model in Python (``model/``) generates the
vectors of the ``vectors`` run, so the RTL, the bench's model and the Python
model are held to each other.

Runs
----

Each run has a watchdog, ends in ``BENCH PASS`` only after a minimum number
of checks, and is named by its plusargs. The counts are from ``make check``
as ``.ci/run`` runs it on a clean clone, at commit 97c97d9.

=================  ==========  ============================================
run                checks      what it covers
=================  ==========  ============================================
``workload``       2,172,008   both antennas continuously, random
                               configuration, every lane on both edges,
                               capture and a default correlation pass;
                               prints the figures and gives the activity
``vectors``        1,192,530   the Python model's setup, stream and
                               expected lane outputs
``commit``         1,401,422   table update and commit, writes before and
                               after a commit, two commits with only tables
                               rewritten, shift change, PAGE (O4, O7, O8,
                               L5, R6)
``capture_corr``   2,433,053   captures at once and at a frame, the three
                               kinds of pass, forwarding, skip rules,
                               nearest-node rounding to row and column 15,
                               clear (O2, L7, R5)
``fb_offset``      1,470,991   fb_clk offset with slips, two captures apart
                               with equal cross-products (O1, R2)
``core_reset``     229,806     core reset in mid-traffic, accesses during
                               and right after it, both receivers centring
                               again, jump counts cleared (L1, L3)
``ahb_reset``      162,645     hresetn at each phase of an access, commit
                               once or not at all (L3, R3)
``fb_reset``       1,449,301   each receiver's soft reset alone, fb_clk
                               starting after rst_n (L2)
``busy_irq``       755,826     every busy collision, irq with two sources
                               and one cleared (L4, L8, R1); hclk at
                               4.0125 ns, so the clearing writes end at
                               phases that drift against core_clk
``gaps``           200,884     TVALID gaps, full-scale inputs and the clip,
                               frame marks, output enable (L1, L6, O5)
=================  ==========  ============================================

The workload run gives ``lane_samples_per_cycle`` 1.0,
``latency_cycles`` 23, ``latency_spread_cycles`` 0 and
``corr_cycles_per_sample`` 2.0.

The runs and their plusargs are those of ``tb/runs.txt``, in the four-state
runs and in the design descriptions from which sign-off runs the bench on RTL
and netlists, under coverage and mutants (``make designs-check`` holds the
descriptions to the list).

Every run also passes in the project simulator's four-state mode
(``make bench-four-state``), where an unknown that Verilator's two states hide
stops the run, with the AHB response monitor bound to the top (AHB response
monitor, below). That target failed on the bus bridge's unreset request flop
before it was given its reset.

Coverage and mutants
--------------------

The sign-off command measures 99.2% of lines and 98.2% of branches, and the
bench catches 28 of 30 mutants over all modules and 17 of 20 in control logic
(the same run). The survivors, and why no test at the ports can
see them:

* ``dpd_ahb_slave`` SETTLE state, one bit of its next-state code inverted.
  The mutated code is ERROR_SECOND with ``hresp`` low, which the slave treats
  exactly like DONE, so the mutant is equivalent.
* A clock gate of one shadow gain entry clocked on the inverted clock. The
  entry is written from configuration registers that hold still for several
  cycles, so it takes the same value half a cycle earlier. No cycle-based
  test sees this.
* Two mutants of the reset of the interpolation stage's slot flags. The
  specification requires a core reset of at least 32 cycles, in which zero
  slots flush every stage, so the flags' own reset changes nothing a legal
  reset can show.
* ``dpd_control``'s command registers loaded in every cycle instead of once,
  when a request is taken. The bridge holds the request fields from before
  the request rises until its acknowledge has been seen, and the core reads
  the command registers only within that time, so the mutant is equivalent.

A receiver reset synchroniser stuck released survived an earlier draw and is
now caught by the ``core_reset`` run, which checks that both receivers centre
again after the reset. A later draw left a reader's jump count without its
reset. The ``core_reset`` run now stops the observation clocks, resets the
core a third time and checks that both jump counts read zero (they read 8
before); with that reset removed in a copy of the RTL, the run fails.

In the partition's run of release 1.1 (flow-071) the bench caught 28 of 30
mutants, against 29 in release 1.0 (flow-065). The new survivor, number 21,
inverts bit 0 of the tap unit's 30-bit sum (``u_tap.sum_q[0]``). In release
1.0 the sign-off command proved it equivalent in 6 s and drew another mutant
in its place. In flow-071 its proof log ends after the bounded check with no
verdict (the proof runs under a CPU limit of 20 s), so the mutant counted as
surviving. It is equivalent: the sum reaches the pins only through its
register and ``dpd_round``, which adds 512 and drops 10 bits. The flip adds
one to an even sum and takes one from an odd sum. Adding one changes the kept
bits only if the sum plus 512 is one below a multiple of 1,024, which is odd;
taking one changes them only if it is a multiple of 1,024, which is even. The
sum plus 512 has the sum's parity, so neither can happen. The bench is
unchanged.

Faults planted by hand in copies of the RTL (not in the repository) were all
caught except three that the ports cannot show at the bus's speed: one extra
flop on ``irq``, the STATUS-write wait state bypassed, and the commit hold set
to zero (the bus cannot issue a configuration operation within 16 core cycles
of a commit).

Release 1.2 and 2.0 bench
-------------------------

The bench of release 1.2 was a patch in ``eco/`` (``bench.patch``, at the tag
``release-1.2``), applied with the RTL, model and vector patches to a copy of
the tree. Release 2.0's sources hold that patch, with REVISION reading 2
(``busy_irq`` expects 0x00000002). On release 2.0's RTL all 11 runs pass in
Verilator (sign-off's bench at both levels) and in the four-state simulator
(``make bench-four-state``), and ``make model-test`` passes 35 tests;
coverage and mutants are release 1.2's (partition 100% and 100%, 28 of 30 and
20 of 20; top 99.25% and 98.25%, 28 of 30 and 17 of 20, runs flow-081 and
flow-082), with the same survivors. No mutant was drawn in the REVISION tie
cells, which hold no logic. The patch changes three things:

* The bench's reference model saturates at -32767, and ``vectors`` reads the
  vectors of the patched Python model, whose expected lines differ from
  release 1.1's only where a half read 0x8000 (112 of 1,536 lines, every one
  0x8001 now).
* A new ``clip`` run sets tap 0 to 2047 and the other taps to zero on every
  node of all four branches, with unit gains, and holds one input sample at a
  time on both antennas. For each held sample it compares 32 slots on every
  lane with pin values worked out from the specification: -32767, -32768 (the
  input clip) and -16392 (which rounds to exactly -32768) all give -32767 on
  both halves, -16391 gives -32766, and 32767 gives 32767.
* ``busy_irq`` reads REVISION (0x00000001), writes 0xFFFFFFFE to it and reads
  0x00000001 again, and ``check_pins`` fails any run in which a lane carries
  0x8000 in either half, in every sample, valid or not, reset and idle
  included.

On the patched copy all 11 runs pass in Verilator (24.8 s in all) and in the
four-state simulator, and ``make model-test`` passes 35 tests. On the release
RTL with the patched bench every run fails on the 0x8000 assertion, and
``clip`` fails with 3,474 failures, the pins reading -32768 for each negative
case. Coverage and mutants of the patched copy (sign-off's function group,
before the ECO's whole runs): top 99.25% of lines and 98.25% of branches,
mutants 28 of 30 and 17 of 20; partition 100% and 100%, 28 of 30 and 20 of 20.
The survivors are those of release 1.1 described above. The ``dpd_round``
mutants that were drawn (``pass`` stuck at 1, a result bit inverted) are
caught by ``clip``, and no mutant was drawn in the REVISION decode. The bench
has no switch to run release 1.x behaviour; the Python model's revision 0
covers that.

Release 2.1 bench
-----------------

Release 2.1's bench is ``eco/bench.patch``, applied with the RTL and model
patches to the copy that ``make eco-tree`` writes. No vector changes: revision
3 keeps the -32767 floor, and the generator's test passes on the patched model.
The patch sets ``REVISION_VALUE`` to 3, makes every run that clears the node
words check that each STATUS read shows exactly one of bit 11 and bit 5, has
``busy_irq``, ``capture_corr`` and ``core_reset`` expect or write bit 5 where
the interface description gives it, and adds a twelfth run, ``clear_done``:

* REVISION reads 3 and ignores a write; IRQ_EN reads back 0x3F, 0x20 and 0x1F.
* After a clear STATUS reads exactly 0x20. Writes of 0 and of every bit but 5
  keep bit 5, and a write of 0x20 clears it. ``irq`` follows IRQ_EN bit 5 and
  is low when the clearing write completes; with two sources, clearing bit 5
  leaves ``irq`` high and clearing bit 4 drops it.
* An edge sweep finds the end of a pass, then steps three kinds of access one
  core cycle at a time over 12 cycles around it, hclk being held low for whole
  core periods. A read always shows exactly one of bits 11 and 5. A CORR_CLEAR
  is refused up to and including the last edge and sets only bit 4, and is
  taken one cycle later. A write of 0x20 on the last edge keeps bit 5 (the
  event wins) and completes with ``irq`` high; one cycle later it clears the
  bit and completes with ``irq`` low.
* A CORR_CLEAR refused while armed, capturing, correlating or clearing sets
  only bit 4 and starts nothing; the ends of a capture and of a pass set only
  bits 0 and 1.
* A core reset in the middle of a clear: a CORR_CLEAR in the first cycle after
  the release ends with ERROR and does nothing, and STATUS, IRQ_EN and
  ``irq`` read zero, still after 600 cycles.
* An hclk reset in the middle of a clear abandons the read in flight; the first
  read after it is OKAY and shows the clear running, and bit 5 and ``irq``
  rise when it ends. A second hclk reset of 80 cycles that spans the end of
  the pass is followed by a read of 0x20 with ``irq`` high, IRQ_EN kept.

The model learns STATUS, IRQ_EN and ``irq`` at revision 3 (six new tests, 41
in all). On the patched copy all 12 runs pass in Verilator and in the
four-state simulator (``clear_done`` takes 29 us of simulated time). On
release 2.0's RTL ``clear_done`` fails with 61 errors (REVISION 2, no bit 5,
``irq`` never rises). The bench is now at sign-off's limit of 12 runs.

Sign-off's function checks of the ECO configuration on the patched copy
(``make eco``, run flow-088) pass: bench 18 of 18 items, 99.25% of lines and
98.25% of branches, mutants 28 of 30 (four more proved equivalent) and 17 of
20 in control logic, with release 2.0's survivors. The partition's run of the
same bench in the copy (flow-087) gives 100% and 100%, 28 of 30 and 20 of
20. ``make check`` runs the top's design and bench on the copy
(``eco-function-dpd_top``).

No mutant of the draw fell in the new logic. Thirteen faults planted by hand
in a copy of the patched RTL (not in the repository) were run against
``clear_done``: bit 5 set one cycle early, one cycle late or 128 cycles
early, the STATUS write winning the collision, bit 5 never set, IRQ_EN bit 5
not written, ``irq`` blind to bit 5, REVISION reading 2, STATUS bit 5 or
``clearing`` without reset, writes not clearing bit 5, and bit 5 reading 0
were all caught. The one survivor drops ``clearing`` from the clear-done
term; it is equivalent, since the clear address stays 0 whenever no pass runs.
The sweep assumes hclk at four core periods, as the bench runs it, and that a
CORR_CLEAR and a STATUS write issued at the same offset execute on the same
core edge, which holds in this bridge but is not stated in the specification.

Release 3.0 clock gates
-----------------------

Release 3.0 runs the locked bench of release 2.1 unchanged. The partition's
sign-off run flow-089 (function checks in the same run) passes the bench,
coverage and mutants, with the two survivors of release 1.1 (16, the flag
delay's reset inverted, and 21, bit 0 of the tap sum inverted) and no drawn
mutant in the new gating logic; the function checks of both levels pass in
CI. The top's mutant draw of release 3.0 is part of its sign-off run, which
is recorded with its run (README, Release 3.0). No mutant of the gating logic
was planted by hand in this release: a gate whose enable is stuck at one
draws more power and keeps the function, so the bench cannot see it, and only
the power goals (about 1.5 mW above the release's figures, below the 2.69 mW
of one lost gate) would, by the arithmetic of the specification, Power (not run); that is an open item for a bench change after this
release, not a test that this release has.

Two-tap derivative
------------------

The derivative runs the same locked bench, which takes ``TAPS`` from the RTL
package, with vectors written by the model at two taps in the derivative's
copy of the tree (``make taps2-tree``). The bench reads ID with the tap count
in its low byte and ``TAB_DATA1`` and ``TAB_DATA2`` by the tap count, so no
run depended on three taps. The model tests check that the two-tap vectors
write two taps a node and that their expected words are the model's at two
taps. Every bench run passes in the four-state simulator and in sign-off at
two taps (workload: 1.0 sample a cycle, 23 cycles on every lane, no spread,
2.0 cycles a correlated sample). We found nothing in the bench that is wrong
at two taps.

Sign-off of the derivative's partition (flow-094) measures 100% of lines and
branches and catches 29 of 30 mutants and 20 of 20 in control logic, one
more than the three-tap partition. The survivor is the flag delay's reset
inverted (number 16), as at three taps. The derivative's top (flow-095)
measures 99.25% of lines and 98.25% of branches, as at three taps, and
catches 17 of 20 control mutants, as at three taps, but 28 of 30 over all
modules against the three-tap top's 29. Its draw differs, since the netlist
differs. The survivors are of the kinds listed under Coverage and mutants:
the AHB slave's SETTLE code (11), the clock gate of shadow gain entry 30 of
branch 2 clocked on the inverted clock (19), the reset of the interpolation
stage's slot flags (105, 106) and the command registers loaded in every cycle
(108). The locked bench cannot be changed, so the derivative's top stays one
mutant short of the three-tap figure, which is listed as open.

AHB response monitor
--------------------

The bench's master reads ``hresp`` only in the cycles where one of its own
transfers waits or completes. A response in any other cycle, such as an idle
cycle after an ERROR response, is checked by the project's AHB response
monitor (``tests/monitors/ahb_response_monitor.sv``), which every four-state
run binds to the ports of ``dpd_top`` beside the locked bench, in both
configurations. In every hclk cycle out of reset it checks the AHB-Lite
response rules:

* ``hreadyout`` and ``hresp`` are known;
* ``hresp`` is ERROR with ``hreadyout`` high only in the second cycle of an
  ERROR response, right after its first cycle (``hreadyout`` low, ``hresp``
  ERROR);
* that first cycle is always followed by the second.

A four-state run passes only when the bench ends in ``BENCH PASS`` and the
monitor's closing line follows it, with cycles checked and no violation.
``make bench-four-state`` at commit be6e55f gave these closing lines (cycles
checked, ERROR responses completed, violations):

================  =======  ======  ==========
run               cycles   ERROR   violations
================  =======  ======  ==========
``workload``       42,939       0           0
``vectors``        29,559       0           0
``commit``         27,602       0           0
``capture_corr``   43,278       0           0
``fb_offset``      28,919       0           0
``core_reset``      5,332      14           0
``ahb_reset``       4,255       0           0
``fb_reset``       26,150       0           0
``busy_irq``       13,878      47           0
``gaps``            4,042       0           0
``clip``              741       0           0
``clear_done``      7,054      12           0
================  =======  ======  ==========

The derivative's four-state runs pass with the monitor too (``make
taps2-bench-four-state``, same commit).

``make bench-monitor-bad`` (a step of ``make check``) runs the ``core_reset``
run on three copies of the RTL, each with one fault of the AHB slave from
``tests/cases/ahb_response_*.patch``, and passes only when the monitor
reports the violation that the case names. At commit be6e55f:

==========  ===========================================  ==========  ===========
case        fault                                        violations  bench
==========  ===========================================  ==========  ===========
``idle``    ``hresp`` not cleared when the slave goes    14          BENCH PASS
            back to IDLE, so it stays ERROR in the idle
            cycles after an ERROR response
``reset``   ``hresp`` without its reset value, unknown   3           BENCH PASS
            between ``hresetn`` and the first cycle out
            of reset
``second``  the second cycle of an ERROR response gives  14          BENCH FAIL
            OKAY
==========  ===========================================  ==========  ===========

The bench alone passes with the first two faults. Run without the monitor
(``BENCH_MONITORS`` empty), every four-state run and every case fails, for the
missing closing line.

The monitor checks no other AHB-Lite rule: an OKAY response with no wait to
an IDLE or BUSY transfer, and ``hreadyout`` high with OKAY during ``hresetn``,
are checked by the bench alone, on the IDLE and BUSY transfers that it issues
and in its ``hresetn`` pulses. Sign-off's
bench, coverage and mutant checks run the locked bench in Verilator without
the monitor, so the mutant scores above do not count what it catches.

Timing exceptions within one clock
----------------------------------

The DAC pins are constrained against ``tx_fclk``, which is generated from
``core_clk``, so their exceptions lie inside one clock. Setup is checked on
the ``tx_fclk`` edge made by the same ``core_clk`` edge as the data (multicycle
0), hold on the edge before (multicycle -1), and a transition launched by one
``core_clk`` edge is never compared with the ``tx_fclk`` edge of the other
direction (two false paths). The bench's lane monitors hold these premises in
every run: a quarter cycle after each ``core_clk`` edge they check that
``tx_fclkN`` has the level of that edge and that the pins carry the half
sample (I after the rising edge, Q after the falling edge) that the same edge
launched, for every lane and every sample. The checks are in the lane
monitors of ``dpd_tb`` (``check_pins`` and the lane checker).

Not checked
-----------

* A STATUS clear in the same cycle as a new event, which cannot be timed from
  the bus.
* Scan mode and the scan outputs in the bench; the scan shift simulation of
  the netlists covers the chains.
* That a CAP_CTRL or CORR_CFG write while busy changes nothing in progress.

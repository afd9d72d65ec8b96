Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, each working concrete cases through it (ordinary operation O, limits,
errors and mode changes L, budgets B). A second reading added the cases R1 to
R6. Each row gives the failing case, its severity, the fix now in the
specification, and the testbench run (``+test=NAME``) or flow run that covers
it. A run named here that does not yet pass is listed as open in the README.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A fixed correlation delay against a drifting FIFO: at 20 ppm the fill
       moves one sample in 50 us, and a later capture pairs drive k with
       feedback k-1 to k-4 with no flag raised.
     - serious
     - The reader passes its jump count with every sample, the capture stores
       it, and the engine corrects the feedback offset by the jump since the
       first slot (refined by R2).
     - ``fb_offset``: fb_clk offset, two captures apart, equal cross-products
   * - O2
     - Only conj(drive)·feedback and drive energy were formed, so firmware
       could not separate carrier from peaking, or the taps.
     - serious
     - Both operands selectable with a signed offset; the default pass keeps
       drive against feedback.
     - ``capture_corr``: per-node sums of input-feedback, input-peaking and
       drive against itself at offset -1, against the bench's own sums
   * - O3, B2
     - A DDR output through a clock-selected mux gives a runt pulse, earns no
       shared-buffer credit and has no MUX2 cell in the kit.
     - serious
     - A rising and a falling flop per pin, XORed, the clock's pair toggling,
       one leaf buffer per lane, and a 15 ps skew budget (R4).
     - ``workload`` and ``vectors`` check both edges; per-lane skew report at
       SS and FF on the routed top (own check ``own-dac-skew``: misses at SS,
       listed open)
   * - L1
     - Held, invalid and stale samples reach the DACs in and after a reset,
       and X values leave for 23 cycles after power-up.
     - serious
     - Zero into the input register when TVALID is low or in reset; valid,
       frame and commit bits in reset flops; zero on a lane while invalid or
       disabled; output enables cleared by reset.
     - ``core_reset``, ``gaps``; four-state reset simulation of the RTL and
       the routed netlist (``own-reset``), and every bench run in four
       states (``make bench-four-state``)
   * - L2
     - A receiver soft reset moves the Gray write pointer in one step, so the
       reader can pass stale entries as valid.
     - serious
     - Both FIFO ends held in reset; the reader waits for a synchronised
       "writer running" flag, then centres.
     - ``fb_reset``: each soft reset alone in mid-traffic, fb_clk starting
       after rst_n
   * - L3
     - The AHB bridge meets a reset in mid-handshake, giving a commit with an
       ERROR response or a phantom access.
     - serious
     - Four-phase handshake; the core accepts only after seeing the request
       low; held request registers; ERROR for accesses in or across a core
       reset; an interrupted access takes effect once or not at all (R3).
     - ``core_reset``, ``ahb_reset``: each reset at each handshake phase and
       an access in the first cycle after each reset
   * - L4
     - Capture, correlation, clear and memory reads collide on single-port
       macros.
     - serious
     - One busy state; a start, clear or memory read that meets it ends with
       ERROR and sets STATUS bit 4.
     - ``busy_irq``: each collision with its response and status
   * - L5
     - Index shifts changed outside the commit index the two branches of one
       sample with different grids.
     - serious
     - Shadow shifts copied by the commit tag at the index stage, broadcast
       to both partitions.
     - ``commit``: shift change with commit, both branches switching on one
       sample
   * - B1
     - Top flops balanced to partition pins at 250 ps while partition flops
       sit at 550 ps: 300 ps of skew.
     - serious
     - Top registers balanced to the partition flops' arrival from routed
       views.
     - skew and insertion script over every core_clk sink, flat, at SS and
       FF (``own-clock-tree``)
   * - B3
     - 4 x 44 + 3 x 12 um of strips in a 200 um die leaves no margin.
     - serious
     - Outline redone from the first synthesis count, with margins.
     - floorplan check script in CI
   * - B4
     - Table macros side by side face pin edges into blockages, and their
       50 ps input hold needs room for buffers.
     - serious
     - Two mirrored pairs with pin edges facing a shared channel of at least
       10 um.
     - placement, global and detailed route of the partition with no
       overflow at the macro pins; hold at FF in the partition's whole
       sign-off run
   * - B5
     - An IR split of 1.0% and 2.0% fails at the top with point-fed bumps.
     - serious
     - Split 0.5% partition and 2.5% top; bumps fed across their pad width.
     - sign-off ir at both levels, the top fed from its bumps across each
       pad's width, 43.2 um apart for each net: 0.47% and 1.65% (runs
       flow-071 and flow-072)

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - id
     - failing case
     - fix and coverage
   * - L6
     - (-32768, -32768) squares to 2^31.
     - Clip to -32767 at the port register; ``gaps`` and ``vectors``.
   * - L7
     - Correlation pairs wrap past slot 1023 and include invalid feedback.
     - Skip pairs outside the capture or with an invalid sample;
       ``capture_corr``.
   * - L8
     - irq can stay high after the clearing write completes.
     - The clearing write completes after irq has taken the new status;
       ``busy_irq``.
   * - L9
     - A falling-edge flop after a rising-edge flop in a chain takes the same
       bit in one shift cycle.
     - Falling-edge flops first in each chain; scan shift simulation of
       every chain of both netlists (``own-scan-LEVEL``).
   * - L10, O9
     - The kit's SRAM models OR writes into the old word, and the register
       file model has one port.
     - Own models for every macro.
   * - O4
     - The shadow page holds the previously active coefficients after a
       commit, and tables cannot be read back.
     - Firmware rewrites the whole page before each commit, as the
       specification states.
   * - O5
     - Unwritten tables reach the DACs until the first commit.
     - Lane output enables; ``core_reset``, ``gaps``.
   * - O6
     - A gain lookup on fixed top bits reaches only entries 0 to 7.
     - Programmable gain shift; ``workload``.
   * - O7
     - The two partitions of an antenna could hold different gain tables.
     - Gain-table writes are broadcast; ``commit``.
   * - O8
     - A commit mixes old and new gains in the average for three samples.
     - Stated in the specification; ``commit`` checks the mixed samples.
   * - B6
     - The macros' 50 ps input hold adds buffers outside the cell estimate.
     - Counted in utilization at placement.
   * - B7
     - 550 ps x 1.05 leaves 23 ps under the 600 ps insertion bound.
     - Shallow partition tree; insertion measured flat on the routed
       layouts (``own-clock-tree``).

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A status clear acknowledged only after irq falls hangs the bus while
       another source keeps irq high.
     - serious
     - The clearing write completes once its new status has reached the hclk
       irq register, whatever irq then is.
     - ``busy_irq``: two sources, one cleared
   * - R2
     - The fill is an integer from a synchronised pointer, so at a phase
       crossing it steps by one while the reader still takes consecutive
       entries, and a fill-based correction moves the pairing by a whole
       sample.
     - serious
     - The correction uses the jump count, which changes only by the read
       pointer's jump at a re-centring; a pair straddling a jump is skipped.
     - ``fb_offset``; model test of an alternating fill
   * - R3
     - An hclk reset cannot undo a commit that the core has already done,
       and a repeated commit swaps the pages back.
     - serious
     - An interrupted access takes effect once or not at all, and PAGE shows
       the active page of each antenna.
     - ``ahb_reset``: commit with hresetn at each phase, then PAGE
   * - R4
     - The +-18/+-7 ps split of the DAC window spends the 10 ps of tx_fclk
       uncertainty that sign-off deducts.
     - serious
     - Split 15 ps: +-10 ps partition, +-5 ps top, OCV included; the east strip's measured share (up to 4.5 ps) keeps it.
     - sign-off output budgets on dac* and the per-lane skew report (both
       miss at SS, listed open)
   * - R5
     - Accumulating on the integer part of the grid index leaves row 15 and
       column 15 empty and biases the rest by half a cell.
     - serious
     - Each axis is rounded to the nearest node, 0 to 15.
     - ``capture_corr`` nodes in row and column 15; model test
   * - R6
     - "Switch" could mean a swap, which brings back an old gain table and
       shifts at a second commit.
     - serious
     - A commit copies gain table and shifts from shadow to active and keeps
       the shadow; only the table pages swap.
     - ``commit``: two commits with only tables rewritten

Release 2.1 reading
-------------------

We read the specification (Correlation engine, Control unit, Resets, Spare
cells and Release 2.1 ECO), the interface description (register map, Ordering
and collisions, Resets during an access), ``eco/rtl.patch`` against the
release 2.0 RTL, ``flow/eco_dpd_top.tcl`` with ``flow/eco.tcl``, and the
``clear_done`` test in ``eco/bench.patch``. We also read the ECO stage's log,
timing and wire reports of its last run in the ECO tree, whose netlist has the
gates of the present script, and evaluated the cones of the reused nets in
release 2.0's netlist with random register values. We did not read
``eco/model.patch``, the spare report script or the sign-off scripts, and we
ran no flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan keeps the tester's release 2.0 patterns because the spare
       flops stay off the chains. Their SE is on the tie net, so in every
       shift cycle ``status[5]`` and ``irq_enable[5]`` load their functional D
       from what the chains hold (``clearing`` high with ``clear_address`` at
       255, or an IRQ_EN load with ``command_data[5]`` high). The next capture
       loads ``irq_level`` and ``response_data[5]`` with a term that the 2.0
       patterns do not model, and a good die can fail. Both flops stay at zero
       only if ``rst_n`` is low in the last shift cycle of every pattern.
     - serious
     - The ECO plan (specification, Release 2.1 ECO) now says that a test
       program for release 2.1 treats both flops as non-scan, holds
       ``rst_n`` low in the last shift cycle of each pattern, which clears
       them through D, and simulates its patterns again on the 2.1 netlist.
     - Not covered: the project holds no scan pattern set, so no pattern was
       run on the ECO netlist (open item in the README). The own scan check
       shifts through all 13 chains; sign-off's equiv compares only with
       ``scan_en`` and ``scan_mode`` low.
   * - E2
     - The RTL patch turns ``u_bit0`` into a TIEHIx1, while the ECO keeps
       ``u_bit0`` a TIELOx1 with no reader and moves its reader onto
       ``revision[1]``. The Spare cells section still says that raising 2 to
       3 takes a spare TIEHIx1, and the comment in
       ``signoff/dpd_top_eco.toml`` counts 21 cells of six groups and 45
       nets. Equivalence holds, but the patched sources no longer describe
       the layout cell for cell (the check run made with the swapped tie cell
       counted one cell added and one removed).
     - minor
     - Proposed: the RTL patch keeps ``u_bit0`` a TIELOx1 and drives
       ``revision[0]`` from bit 1's tie. Done instead: the patch stays as a
       base release would build REVISION 3, the ECO plan says that the
       netlist takes bit 0 from bit 1's TIEHI and that equivalence proves the
       read value, and the Spare cells paragraph and the sign-off comment
       describe the rewiring, 20 cells of five groups and 46 nets.
     - Sign-off's equiv against the patched synthesis, the frozen
       comparison's cell figures (zero added and removed), and the REVISION
       read in ``+test=clear_done``
   * - E3
     - The plan expects more than 500 ps of setup slack at SS on every new
       path. The ECO stage reports 368.6 to 383.0 ps through the gates of
       ``status[5]``, ``irq_enable[5]`` and ``irq_level``, whose inputs arrive
       late through the released decodes, and 171.1 ps at
       ``response_data[5]``. The released memory read path of that bit now
       passes through the new AO21 and 16 um of wire, and it is the lowest of
       the 32 response bits (bit 10 follows at 184.5 ps).
     - minor
     - The run record gives the routed slack of every new path and of the two
       released paths that the change lengthens (``irq_level`` 509.0 to 383.0
       ps, response bit 5 221.0 to 171.1 ps at SS), against the plan's
       estimate.
     - The ECO stage's timing of the rerouted nets and sign-off's slack, with
       release 2.0's slack at ``response_data[5]`` in the run record
   * - E4
     - A CORR_CLEAR executed in the last cycle of a clear (``clearing`` high
       at address 255) is refused, and the same edge sets bits 4 and 5. The
       specification says that a refused CORR_CLEAR sets only bit 4, and the
       collision table has no row for this case, although the bench expects
       STATUS 0x30.
     - minor
     - A collision row in the interface description. The access ends with
       ERROR and STATUS shows bit 4 and, from the pass that ended, bit 5. The
       Control unit text says that the refusal itself sets only bit 4.
     - ``+test=clear_done`` sweep of the pass end (refused probes)
   * - E5
     - Firmware that issues CORR_CLEAR and then polls bit 5 sees the bit that
       an earlier clear left set, and takes the new clear as done at once.
       The interface description does not ask for bit 5 to be cleared first.
     - minor
     - The interface description tells firmware that waits on bit 5 to write
       0x20 to STATUS before CORR_CLEAR, or else to wait on bit 11.
     - Firmware notes in the interface description; no run starts a clear
       with bit 5 already set
   * - E6
     - Firmware written for release 2.0 that writes ones to all of IRQ_EN
       works there, because bit 5 is ignored. On release 2.1 the same write
       enables clear done, which that firmware never clears, so ``irq``
       stays high after its first CORR_CLEAR.
     - minor
     - The interface description says that bits a release does not define
       read as zero and are to be written as zero.
     - Firmware notes (no run)
   * - E7
     - The plan gives its 20 spare cells as 2.3% of the top's 798 spares.
       Twenty of 798 is 2.5%.
     - minor
     - The specification says 2.5%.
     - The spare report after the ECO (``make spares-dpd_top``)
   * - E8
     - The specification says the clear ends at the edge that writes address
       255. At that edge ``clearing`` falls and the port registers take the
       write, and the macro stores word 255 one edge later. No read is
       affected, since a host read reaches the macro two edges after it
       executes, but the sentence misstates when the word is written.
     - minor
     - The specification says that the pass ends at the edge that issues the
       write of address 255, which the macro stores on the next edge, before
       any host read reaches it.
     - Reasoning only: no run reads node 255 as the first access after bit 11
       falls

These cases were worked and found clean:

* A clear pass from CORR_CLEAR to its end. ``clearing`` rises before the
  acknowledge reaches hclk, and bit 5 is set on the edge at which bit 11
  falls.
* Bit 5 read, a write of zero ignored, a write of one clearing it. The read
  term's ``_0270_`` includes the register page, so no other page aliases it.
* ``irq`` from bit 5 with IRQ_EN bit 5, and a clearing write of STATUS that
  completes after ``irq`` has taken the new status (same path as bits 0 to 4).
* Polling bit 11 against bit 5, which change on the same edge.
* REVISION reads 3 through the moved reader ``u_control._1056_``.
* A core reset in a clear and on the edge at which the pass would end. The
  OAI21's B input on ``reset_n`` wins, and ``clearing`` clears. The bench has
  the first case only.
* An hclk reset in a clear, and the first access after each reset.
* A pass end on the same edge as a write of one to bit 5 (the event wins).
* A CORR_CLEAR refused while clearing sets bit 4 alone.
* IRQ_EN writes during a core reset. The load term is high and the data term
  low, so the flop clears.
* Every gate equation of the plan against the RTL patch, with QN polarity,
  and the function of each of the nine reused nets.
* Spare reach, groups and distances (9.0 to 25.7 um in the stage's log).
* The long nets (88.2, 67.3 and 68.4 um routed), with 617.8 ps of setup slack
  at SS on the clear-done net and no electrical violation.
* Hold at FF, at least 59.2 ps on new nets and 21.5 ps on rerouted released
  nets.
* Reset reaching D of both spare flops, their SE and SI on the tie net, and
  the 13 chains unchanged.
* 20 new and 26 released nets, 46 rerouted as planned.
* Releases 2.0 and earlier read zero at STATUS bit 5 and IRQ_EN bit 5 and
  ignore writes there.

Release 3.0 reading
-------------------

We read the Power section of the specification (breakdown, plan and
targets) with Clocks and modes, Tables, Capture unit, Correlation engine,
Resets, Latency, Floorplan and Budgets, the RTL change (the three memories'
clock gates), the layout's handling of the gates in ``flow/clock.tcl``, the
constraints and both sign-off configurations. We read the partition's first
release 3.0 layout (its stage reports and its sign-off run) against release
2.1's, and the top only at its clock tree stage. We simulated the three
gated memories against the ungated ones of release 2.1 in the four-state
simulator, cycle by cycle with read data and contents compared, over about
11,000 cycles for each of three seeds with X enables at power-up, resets, a
full fill and ``scan_en`` toggled under traffic; a gate enabled by the wrong
signal failed that bench with 2,889 mismatches. We ran no flow, no bench run
of the project and no sign-off of our own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The plan said that the registers' clock tree is untouched. The
       partition's tree came out with 9 levels against 7 on the changed
       netlist (mean register arrival 195.0 to 230.0 ps at SS, spread 21.4 to
       32.9 ps, the lane flops 201 to 251 ps), and at the top's clock tree
       stage the registers reached 500 ps against 349, leaving about 50 ps of
       the 600 ps insertion budget before routing.
     - serious
     - The tree keeps 9 levels (open item). The DAC lane leaf, which the
       tree takes as one register sink, is fed two levels higher up, so the
       lane flops come 52 ps earlier (specification, Power, DAC lane feed).
       On the release layouts (runs flow-091 and flow-092) the top reads
       403.5 ps of insertion and 88.4 ps of skew at SS (253.0 and 53.1 ps at
       FF), against 359.5 and 43.7 ps in release 2.1; see P8 for the skew.
       Traced in release 4.0 (specification, Two-tap derivative, Clock
       tree): the gain table's x1 activity gate hangs two levels deeper on
       the new placement, and the builder pads every branch to it. Sized to
       ICGx4 the gate brings the tree back to 7 levels; the derivative takes
       that fix, and the three-tap block keeps its release 3.0 tree until its
       next base release.
     - Own check ``make own-clock-tree`` on the release 3.0 layouts (run
       record of release 3.0)
   * - P2
     - The DAC window of the partition at SS read -14.19 ps on the setup
       side against release 2.1's -14.12 (the hold side -13.61 against
       -13.79). The target "no worse than release 2.1" missed by 0.07 ps,
       and no goal holds it. At the die pins the first release 3.0 layout
       read -13.3/-14.1 ps at SS against -9.2/-10.9 (run flow-090; found on
       that run, after the reading).
     - serious
     - The lane feed of P1. With it the partition reads -14.115/-13.625 ps
       at SS (release 2.1: -14.116/-13.787) and the die pins -9.15/-10.27
       ps at SS (release 2.1: -9.18/-10.92) and meet at FF (runs flow-091 and
       flow-092). At TT the die pins' setup side reads -2.7 ps against
       release 2.1's -2.1.
     - Sign-off ``slack`` output_setup and output_hold at both levels
       (pending rows with release 3.0's figures)
   * - P3
     - The power goals (72 and 330 mW) lie far above the expected 56.4 and
       256 mW, so a lost gate (2.69 mW) would pass. The layout could also
       lose a gate silently: with a repair buffer between a gate and its
       macro, the macro would hang on a plain buffer and the gate drive a dead
       net.
     - minor
     - The goals stand about 1.5 mW above release 3.0's figures, below the
       cost of one lost gate, with the issue's targets in their comments. The
       layout stops when a buffer stands between a gate and an SRAM clock pin
       (seen to stop on a partition database with such a buffer added).
     - Sign-off ``goals``; the clock tree stage's own stop
   * - P4
     - The plan said the gate enables come from registers that reset low,
       the registered address included; ``port_address`` has no reset.
     - minor
     - Corrected: the request and write-enable registers reset low and the
       address is and'ed with the request.
     - Document
   * - P5
     - A table macro's read and write clocks now come from different cells
       and arrive about 14 ps apart at SS (within 0.7 ps in release 2.1). The
       model returns the old word for a read in a write cycle, and the views
       hold no read-to-write clock check.
     - minor
     - The Tables section records the separation. No cycle reads and writes
       the same word. The integration notes ask for the memory's data sheet
       rule on independent clocks.
     - Not covered (our own timing query only)
   * - P6
     - The gates add faults that scan cannot observe, since the memories are
       in no chain and there is no memory self-test (an enable stuck at zero
       makes a table ignore every write). The ``scan_en`` net into the gates'
       test enable is held by case analysis in both modes and never timed.
     - minor
     - The integration notes ask the test program for a functional pattern
       that writes a table page and a capture block and reads them back
       through a lane and the host port, and say that ``scan_en`` changes
       with the clock low or stopped.
     - Not covered
   * - P7
     - The whole saving is the macro views' charge on unselected clock
       edges; a real memory draws less there. The workload's average falls,
       but during a correlation pass the correlation macro and one capture
       macro are clocked every cycle, so the peak is release 2.1's.
     - minor
     - The Power section says so, and the integration notes give the peak
       beside the workload figure.
     - Not covered (sign-off's power runs the workload only)
   * - P8
     - Found while making the fix of P1 and P2, not by the reading: with the
       lane leaf fed two levels up, the 144 lane flops come before every
       other register, so the top's core_clk skew at SS rose from 53.2 to
       92.8 ps on the first layout with it and reads 88.4 ps on the release's
       (limit 100), and the partition's port skew in sign-off from 21.2 to
       43.9 ps (limit 50). Three levels up read 59.7 ps and failed.
       A later tree with one more level above the lane could cross either
       limit.
     - serious
     - Kept, with the margins stated in the specification (Power, DAC lane
       feed) and the README; the lift is a setting (``lane_leaf_lift``) that
       the clock tree stage reports with the feeding buffer and distance. In
       the two-tap derivative, with the activity gate sized (P1), the lane
       leaf is fed one level up and the partition's port skew reads 24.1 ps.
     - Own check ``make own-clock-tree``; sign-off ``clocks`` port_skew

Cases we worked and found sound:

* Cycle equivalence at the memory ports. Every state update of the three
  models is conditioned on the enable that opens the gate, so a gate passes an
  edge exactly when the memory acts on it (the simulation above, with the
  capture memory's read bank register and the correlation read-modify-write).
* Resets. The enable registers reset synchronously, and on the edge that sees
  the reset they still hold the previous cycle's value, so a store, a
  correlation write or a clear's last write in flight is kept as in release
  2.1, and nothing is clocked until the first request after the reset. The
  hclk and soft resets reach no gate enable.
* Scan shift and back. The test enable opens every gate in shift, so the
  memories see every edge as in release 2.1; in capture the gates follow the
  enables.
* Hold at the gated write pins at FF: at least 18.1 ps (release 2.1: 12.8).
  Gate enable setup at least 472 ps at SS and hold at least 86 ps at FF.
* Lane latency 23 with no spread, and the plan's arithmetic (nothing counted
  twice; the partition measured 56.41 mW against the plan's 56.4).

Release 4.0 reading
-------------------

We read the specification's Two-tap derivative section whole, with Levels,
Floorplan and Spare cells, Latency, the Budgets (Clock, DAC lane skew, IR
drop) and Power, and the interface description's ports and registers. We read
the derivative's settings, floorplan, power grid and clock tree scripts, its
sign-off configurations and the locked limits. The layouts read are the
derivative's trial layouts in its copy of the tree (partition DEF 3eb62527,
top DEF e3c985e4), with their stage logs and reports, the sign-off trial of
their slack and clocks, and the copy's full sign-off of both levels on the same
DEFs, which ended while we read. Release 3.0's figures are those of runs
flow-091 and flow-092 and of its run record. On the trial layouts we ran the
own checks of the clock tree, DAC skew, observation window, layout figures,
spares and SLVT share, with their reports written outside the tree, the pin
comparison against release 3.0's routed DEFs and the bump table. We ran no
flow stage, no bench and no sign-off of our own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The Clock budget says that the insertion of 600 ps holds with more
       room than at three taps, since the partitions' clock pins stand
       closer. On the trial the top's tree comes later. Its earliest sink, a
       partition clock pin, is reached at 173.3 ps at SS against 98.7 ps in
       release 3.0 (final stage latency reports), and sign-off clocks the
       top's own registers at 404.8 to 427.1 ps (mean 417.3) against 335.8 to
       366.3 ps (mean 349.9) in flow-092. Our flat clock tree check reads
       456.2 ps of insertion and 90.5 ps of skew at SS (release 3.0: 403.5
       and 88.4 ps), from branch 2's lane flops at 365.7 ps to a correlator
       register. Both limits hold, but the insertion has 53 ps less room, the
       skew keeps 9.5 ps, and the plan gives neither figure nor a cause. The
       later launch also takes 19 ps of setup slack from the transport paths,
       although they are 40 um shorter (452.2 against 471.6 ps at SS).
     - serious
     - The Clock budget now gives the figures of the first layouts in place
       of the claim, and says that the cause is not found. Before repair the
       top's clock tree stage read 217.7 to 527.3 ps at SS against 126.2 to
       450.6 ps at three taps, with the same settings. The skew margin (9.5
       ps at SS) is an open item of the release.
     - ``make taps2-own-clock-tree`` on the derivative's release layouts at
       SS and FF, and sign-off ``clocks`` of ``dpd_top-taps2``
   * - T2
     - The targets ask for DAC pin windows no worse than release 3.0's. The
       partition reads -14.356/-13.137 ps at SS (release 3.0:
       -14.115/-13.625) and -4.094 ps on the setup side at FF (-4.060), so
       the setup side misses by 0.24 ps. The lift of one level was chosen on
       release 3.0's placement, where the SS view's spread (34.3 against
       33.6 ps) already pointed that way. No lift trial was run on the
       derivative, whose tree has 6 levels, not release 2.0's 7 (clock tree
       stage log, lane leaf fed 29.8 um away). The die pins read
       -8.76/-10.16 ps at SS and meet at FF. No goal holds the windows, and at
       the plan's commit the open rows of the DAC windows carry the names
       ``dpd_branch`` and ``dpd_top``, which do not match
       ``dpd_branch-taps2`` or ``dpd_top-taps2``. The copy's sign-off
       therefore ends FAIL on slack at both levels, not OPEN, although both
       configurations say that the three-tap rows cover them.
     - serious
     - The lift of one level was the derivative's own layout (the trial's),
       and levels 0 and 2 were then built on the derivative too (run record of
       release 4.0). Two levels gave -14.17 ps on the setup side but missed
       shift-mode hold at the die pins. The setup side stays 0.24 ps short of
       release 3.0's and is listed in open rows named for both derivative
       configurations, with the die pins' gain of 0.39 and 0.11 ps.
     - Sign-off ``slack`` output_setup and output_hold of both derivative
       configurations at SS, TT and FF, and ``own-dac-skew`` (26.3 to
       26.7 ps at SS on the trial, release 3.0 26.3 to 26.8)
   * - T3
     - The strip height is derived as 33.6 um plus two 2 um halos, which
       takes the macros as centred. A macro's origin must lie on the row grid
       and on the 48 nm M4 tracks, which in this flow meet every 2.16 um, so
       in the 41 um strip the macros stand from 4.32 to 37.92 um (floorplan
       log) in a core from 1.08 to 39.69 um. Above them 1.77 um remains, less
       than the halo, so no row above the macros takes a cell and the halo
       reaches past the core's edge. Below them four rows remain. The room
       for the nets that cross the row of macros is 3.08 um above and 4.32 um
       below, not about 3.7 um on each side.
     - minor
     - The Sizing paragraph now gives the placed macros, the rows below them
       and the uneven room, and says that the route trials were made with
       this placement.
     - The partition's floorplan log, sign-off ``placement`` (taps at most
       12.42 um from a cell) and the routed trial's 0 violations
   * - T4
     - The same 2.16 um grid moves the partitions and the capture memories
       of the top. The partitions stand at y = 136.08, 92.88, 47.52 and
       2.16 um, so the channels are 2.2, 4.4 and 4.4 um (own layout check),
       not 4.0 um, and the clock pins lie 133.9 um apart, not 135. The
       capture pairs stand from 4.32 to 88.32 and from 90.72 to 174.72 um, so
       2.4 um lie between the pairs, all of it under both halos, and 3.24 and
       4.02 um between the pairs and the core's edges, against the 3.3 um of
       the plan. At three taps the pairs were 15.3 um apart. The link 0 pins
       are centred at 134.08 um, 0.9 um below the middle of their channel.
       The Width paragraph also says that at the aspect of 1.9 the die could
       be 346 um wide. At 180 um that aspect gives 342 um, and 346 um is what
       the contents need (aspect 1.92).
     - minor
     - The Height, Width and Sizing paragraphs now give the placed channels
       and gaps and the aspect figures. The channels stay as placed, all
       within 12 um. The link pins stay 0.9 um off their channel's middle,
       inside the 80 um receiver regions.
     - ``own-layout-dpd_top`` (channels 2.2, 4.4 and 4.4 um, limit 12) and
       the top's floorplan log
   * - T5
     - Two strap offsets follow the 360 um width. The extra M5 pair stands at
       x = 352.48 um and the next regular pair at 357.78 um, while the
       strip's DAC port buffers stand at x = 350.30 um. At three taps the
       strip's first pair (422.58 um) stood at its buffers (422.44 um). The
       copy's sign-off reads 1.15% (VDD) and 1.32% (VSS) of drop against the
       2.5% share, and both worst points now lie in the east strip, at a
       core_clk buffer at (350.57, 93.69) um and an fb_clk1 buffer at
       (355.48, 85.86) um. Release 3.0's lay in the top's region. There are
       36 VDD and 32 VSS bumps in four rows, where the IR drop budget gives
       50 of each net, and the plan gives neither count nor drop.
     - minor
     - We moved the pair over the port buffers (``top_edge_strap`` 349.4
       um). The drop read 1.11% and 1.34% against 1.15% and 1.32%, the worst
       points stayed at feedback clock buffers in the strip, and the rebuilt
       top tree took the die pins' window 0.3 ps and the skew 2.4 ps the
       wrong way, so the pair stays at 351.4 um. The plan now gives the bump
       counts.
     - Sign-off ``ir`` of ``dpd_top-taps2`` fed from its bumps, after
       ``make taps2-bumps-check``
   * - T6
     - The power goals of 40.0 and 200.0 mW stand far above the figures.
       The copy's sign-off reads 32.02 mW for the partition and 158.31 mW for
       the block (top's own 30.25 mW). As in release 3.0's reading (P3), a
       lost table write gate or capture gate (2.69 mW a clock pin) would pass
       under goals 8.0 and 41.7 mW above the figures.
     - minor
     - The goals now stand at 33.5 and 160.0 mW, with the targets of 40.0
       and 200.0 mW in the comments, as for release 3.0.
     - Sign-off ``goals`` of both derivative configurations
   * - T7
     - The plan says that the spare groups are placed by register density as
       at three taps. That holds for the top (40 groups, 760 cells, largest
       register distance 24.8 um). The partition takes the grid of Spare
       cells, which in a 41 um strip is one row of places at y = 20.2 um, so
       it has 6 groups and 114 cells (0.64% of its cells, largest register
       distance 34.9 um), against 12 groups and 228 cells at three taps. The
       reach holds, but the counts are not in the plan.
     - minor
     - The plan now gives the partition's one row of places and its six
       groups. Six groups still give release 1.2's kind of change its two.
     - ``make taps2-spares-dpd_branch`` and ``make taps2-spares-dpd_top``
   * - T8
     - The plan keeps each pin's edge and its order on the edge. The pin
       comparison for a derivative (``--order``) fails on both trial levels
       against release 3.0's DEFs, because it compares the supply pins shape
       by shape, and the smaller outline has fewer straps (VDD and VSS with
       225 against 261 M5 shapes in the partition, 50 against 60 M9 shapes
       at the top). The signal pins pass on every edge, 185 west, 18 east
       and 1 north in the partition.
     - minor
     - The comparison by edge and order now leaves the supply pins out, and
       passes on both levels against release 3.0's routed DEFs.
     - ``make taps2-pins-dpd_branch`` and ``make taps2-pins-dpd_top`` with
       ``PINS_BEFORE_LEVEL``, and ``make pins-bad``
   * - T9
     - A chip integrator of the derivative needs its own pin places (the
       west pins 2.06 um apart instead of 2.59 um, the north pins at least
       0.91 um apart instead of 1.2 um), supply pins (50 M9 straps a net instead of 60), bump table,
       clock insertion and skew at the die, workload and peak power, scan
       chain lengths (3,571 flops a partition on two chains against 4,053)
       and timing views. The plan names none of these, nor says that the
       integration notes and the hand-off get a derivative's block, and it
       does not say that only the ID's low byte tells the two releases apart,
       since both read REVISION 3.
     - minor
     - The integration notes get a section of the derivative, written from
       its release runs, its hand-off views are written and checked apart,
       and the plan says that firmware reads the tap count from ID.
     - The integration tables written for the derivative and
       ``make taps2-handoff-check`` on its release runs

These cases were worked and found sound:

* The partition's area. The plan's 7,733 um2 is (2,587 x 1.12 + 1,124) /
  0.52, and the placed core is 7,754 um2 (143 rows, 203 x 41 um die). Its
  utilization reads 48.6% at the floorplan and 51.6% on the routed trial,
  within 3 points of 52%.
* The partition's west edge. It holds 185 pins (209 less the 24
  ``cfg_data`` bits) over 36.86 um, 0.20 um apart on average and at least
  0.192 um (four M4 tracks), the same least spacing as at three taps.
* The top's outline. 360 x 180 um is 64,800 um2 at aspect 2.0, within the
  target of 68,000 um2 and the locked 97,000 um2 and 1.9 to 2.1, and the
  east strip is 11.848 um wide (limit 12). The top routed with no violation.
* The mirrored pairs. Each pair's channel is 12.21 um wide (at least 10),
  the pairs stand 0.44 um apart behind a blockage, and a spare group stands
  in each channel.
* The correlation macro, from (11.99, 4.32) to (45.24, 88.32) um with its pins
  facing east.
* Transport and tap export budgets at SS. From the transport registers to the
  partition inputs 452.2 ps of setup slack, from the port registers to the
  transport registers 613.6 ps and from the tap exports to the capture
  registers 650.8 ps. Hold reads at least 37.4 ps at SS and 32.6 ps at FF on
  the exports and 64.0 ps at FF on the inputs. Inside the partition the input
  paths keep 178.9 ps and the exports 314.7 ps of setup slack at SS within
  their 400 ps budgets.
* The east strip and the observation links. The die pins' DAC window meets
  at FF (1.0 and 2.8 ps), and our DAC skew check reads 14.9 to 15.2 ps at FF.
  The fb_clk port skew is 38.5 and 32.2 ps at SS (limit 50, release 3.0 32.7
  and 32.9 ps), and our window check keeps 32.7 and 36.7 ps of hold at SS
  (target 14) and at least 127.0 ps of setup. The 80 um receiver regions are
  59% full (53% at 90 um and three taps), and the placer raised their density
  to 0.59 to fit them.
* The partition's tree. One gate took ICGx4, the tree has 6 levels, and the
  port skew is 24.06 ps in sign-off (the plan's 24.5). Partition skew is
  50.3 ps.
* Latency at two taps. No stage count depends on ``TAPS``, which sets the
  number of products and the length of one combinational sum in the tap
  unit, and the bench's workload run at two taps reads 23 cycles with no
  spread.
* The partition's drop, 0.254% (VDD) and 0.231% (VSS) against 0.5%, and the
  SLVT share, 13.9% in the partition, 8.2% at the top and 12.5% in the block.
* The bumps' reach. No point of the die lies farther than 47.5 um from a bump
  of its net (VSS at the north-east corner), against 47.6 um at three taps.
* ID reads the tap count in its low byte, and the spare report reads
  REVISION 3 from its tie cells on the trial top.

We could not settle why the top's tree comes later on the smaller die (T1),
nor whether the 41 um strip routes with the same margin when rebuilt, since
the plan rests on one route trial a height. We did not run flat timing, the
scan shift, the four-state reset or the netlist latency on the derivative's
netlists, and no run measures its peak power.

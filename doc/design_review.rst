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

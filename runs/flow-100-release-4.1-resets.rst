Release 4.1: reset entry and release, FIFO band, AHB after hresetn
==================================================================

Release 4.1 mends four faults that release 4.0 showed at the top-level ports
of both configurations, with a testbench check for each, and runs the
interrupt run with its bus clock drift wherever the bench runs. The RTL
change touches both levels, so both levels of both configurations are laid
out again from their sources. All layouts were built with 8 threads.

Faults and mends
----------------

* DAC lanes at core reset entry (``dpd_lane``, ``dpd_link``). The falling
  lane flops were cleared half a cycle before the rising ones, so for a half
  cycle every pin showed the rising flop alone and ``tx_fclkN`` could stay
  high for a whole cycle. In reset each lane flop now loads its partner, the
  falling flops half a cycle after the rising ones, and the Q half's frame
  register resets with the rising flops. The lane flops have no reset value,
  so the four-state runs start them from a random two-state value.
* TREADY around a core reset (``dpd_input_stage``). TREADY was a register of
  the synchronised reset, one edge late at both ends, so a held sample loaded
  twice after a release and the first sample of a reset was taken and
  dropped. TREADY is now the synchronised reset itself, as is the load.
* Observation FIFO band (``dpd_obs_reader``). At a fill of 12 and 13 the
  reader passed on entries that the writer had already overwritten. The band
  is now 3 to 10 round a centre of 6 (specification, Observation receivers).
* First AHB transfer after hresetn (``dpd_ahb_slave``). An address phase on
  the two hclk edges before the slave's reset synchroniser released ended
  OKAY with no wait state and no effect. It is now held with ``hreadyout``
  low and executed. Sign-off's crossing check failed on the two flops that
  read the raw ``hresetn``; the crossing is listed with its reason.

=======================================  ==========================  ==========================
testbench check (run)                    release 4.0 RTL             release 4.1 RTL
=======================================  ==========================  ==========================
reset entry at ten phases, every lane    10 of 10 resets split the   pass
(``core_reset``)                         sample on all four lanes,
                                         9 of 10 a 1,000 ps clock
                                         phase
TREADY at every edge, held sample        fails at every reset,       pass
across the release (``core_reset``)      both ends
capture from the top of the band at      64 of 64 slots before the   pass, highest fill 10
2,000 ppm (``fb_offset``)                slip 16 entries off, fill
                                         13
transfer on edges 1 to 5 after hresetn   16 failures (edges 1 and    pass
(``ahb_reset``)                          2)
=======================================  ==========================  ==========================

Seeds 1 to 3 in the four-state simulator; sign-off's bench in Verilator
passes 18 of 18 items. The three runs gain 1.7% of simulated time in all.

Layouts
-------

========  ================  ==========  ==============================================
run       level             commit      what
========  ================  ==========  ==============================================
trials    dpd_branch,       working     first layouts of the new RTL: three-tap
          dpd_top           tree        partition and top, sign-off slack
trial     dpd_branch-taps2  working     global route fails at 41 um (below); routes
                            tree        at a placement density of 0.55
trials    dpd_top           working     three-tap top tree 10 levels deep (below);
                            tree        routed repair, a repeater, the tree builder's
                                        view and the partitions' feed
flow-100  dpd_branch        3191523     ``make signoff-config`` from a clone, with
                                        the working tree's stage results (content
                                        hashed, so only changed stages rerun)
flow-101  dpd_top           3191523     the same
flow-102  dpd_branch-taps2  3191523     ``make taps2-signoff-config`` from the same
                                        clone; flows from the clock tree on
flow-103  dpd_top-taps2     3191523     the same
========  ================  ==========  ==============================================

Derivative strip. Release 4.0's 41 um strip is the lowest that routes, with
131% at its tightest place. With the new RTL its first global route left
1,388 tracks over and 6 gcell edges short near the table macros' rows, and
failed; release 4.0's RTL at the same settings ended at 106 tracks with none
short. The partition's placement density goes from 0.60 to 0.55, which
routes (446 tracks over, none short), and the strip stays 41 um.

Three-tap top tree. The top's register tree came out 10 levels deep against
release 3.0's 8, all sinks at the same depth, with the partitions' clock pins
still three levels below the root:

=====================================  =====  ===========  ==========  ==========
three-tap top                          tree   skew at SS   insertion   scan input
                                       depth  (own, ps)    at SS (ps)  (sign-off)
=====================================  =====  ===========  ==========  ==========
release 3.0                            8      88.4         403.5       met
new RTL, as built                      10     127.0        473.2       -8.6 ps
forwarded ports out of the builder's   10     (not run)    (not run)   (not run)
view
partitions fed two levels lower        10     145.4        541.7       (not run)
partitions fed one level lower (4.1)   10     106.8        483.1       -5.2 ps
=====================================  =====  ===========  ==========  ==========

With the partitions fed one level lower their lane flops stop being the
earliest registers, and the spread is set by the partitions themselves. The
routed repair left the scan input path from ``scan_in[6]`` into
``u_branch3``'s falling-edge chain head short at every price of area, and a
repeater at the middle of its longest net made it 21 ps short. Why the tree
builder gives the new placement two more levels is not traced.

Release runs
------------

``make signoff-config`` and ``make taps2-signoff-config`` ran in a clone at
commit 3191523, whose build folder was a copy of the working tree's with the
last layouts: the three-tap stages stood, the derivative's ran again from the
clock tree (its scripts had changed). Three levels' record checks failed on
figures that the layouts had moved (top cell area, wire length and excepted
endpoints; the derivative partition's wire length; the derivative top's
excepted endpoints), so each was signed off again with ``--record`` on the
same DEFs, partition first, and those runs are the excerpts in
``runs/signoff/``.

==========  ================  ==============================================================
run         level             sign-off
==========  ================  ==============================================================
flow-100    dpd_branch        OPEN on the DAC window, 28 passed
flow-101    dpd_top           FAIL on slack: ``scan_in[6]`` to ``u_branch3/scan_in[0]``
                              -5.2 ps at func SS, beside the open DAC windows; 27 passed
flow-102    dpd_branch-taps2  OPEN on the DAC window, 26 passed
flow-103    dpd_top-taps2     FAIL on electrical: ``port_buffers``, ``ant1_tdata[24]``
                              meets logic with no buffer; 25 passed
==========  ================  ==============================================================

=============================  ================  ================  ================  ================
figure (SS unless named)       three taps, 4.0   three taps, 4.1   two taps, 4.0     two taps, 4.1
=============================  ================  ================  ================  ================
partition window (ps)          -14.115/-13.625   -14.147/-13.079   -14.356/-13.137   -14.267/-13.190
die-pin window (ps)            -9.15/-10.27      -7.81/-8.47       -8.76/-10.16      -9.52/-10.84
lane window, own (ps)          26.3 to 26.8      26.0 to 26.2      26.3 to 26.7      26.3 to 26.5
core_clk skew, own (ps)        88.4              106.8             90.5              78.1
insertion SS/FF, own (ps)      403.5/253.0       483.1/310.1       456.2/288.1       454.4/309.5
power, partition/block (mW)    56.33/256.12      56.17/255.11      32.02/158.31      32.01/158.41
IR drop, partition/top (%)     0.22/1.51         0.43/1.31         0.25/1.32         0.21/1.39
observation hold, own (ps)     23.5              27.6              32.7              29.5
mutants, top (all, control)    29/30, 17/20      29/30, 17/20      28/30, 17/20      28/30, 17/20
own checks, top                7 of 9            6 of 9            7 of 9            7 of 9
=============================  ================  ================  ================  ================

Own checks that fail: flat timing and DAC skew at the DAC pins alone (both
configurations), and the three-tap top's clock tree skew. Spares pass at
every level. CI from a clean clone at commit 3191523 passed 20 of 20 steps in
18 min beside these runs.

Not run: ``make handoff-check``, ``make pins-LEVEL`` against release 4.0,
the lane, latency, pin-map and scan chain reports, and any ECO of the two
sign-off misses.

Final layouts of both levels at RTL freeze
==========================================

Runs flow-042 (partition) and flow-043 (top) are the layouts at RTL freeze.
Runs flow-035 to flow-041 ran on working copies between commits 75367d8 and
75e2595, whose changes are all in those commits. Four findings of the whole
sign-off runs of flow-033 and flow-034 were closed on the way, and three new
ones came up and were closed.

Closed from the earlier runs:

- Partition scan chains. The top's RTL tied the partitions' scan inputs low
  and the layout rewired them, so sign-off's equiv and rtl checks saw eight
  differing partition inputs, and rtl left 496 correlator registers undecided
  beside them. The RTL now connects ``scan_in[2n+k]`` and ``scan_out[2n+k]``
  to partition n's chain k, and the flow only checks the connections, through
  any port buffers (flow-037 stopped there before it allowed for them). Both
  checks pass; rtl leaves 12 points to 20,000 random cycles.
- Reset crossing. Synthesis had built the core reset synchroniser's scan
  bypass as one OA222 with a consensus term of the raw and the synchronised
  reset::

      u_core_reset_sync._06_ OA222x2  A2 = rst_n, B1 = scan_mode, C1 = rst_n, C2 = second_stage

  With scan_mode held low the C term still joins rst_n to the core domain's
  synchronous resets and the partitions' reset pins. Each leg of the bypass
  is now a kept net of its own (an AND2 and a NOR2 remain), and the crossings
  check passes.
- The scan link into ``u_branch3`` (-1.5 ps at SS) meets with the connections
  made in the RTL.
- Three M5 markers at the partition's clock pin: gone with the pin between two
  strap pairs (run record flow-038).

Found and closed on the way:

=====  ==========================================  =====================================
run    sign-off finding                            change
=====  ==========================================  =====================================
036    slew 333 ps at nine scan enable tree        10% margin on that tree, and its
       inverters (limit 320)                       repair again on global routes
038    IR drop 0.501% at a BUFx12f SRAM clock      BUFx6f SRAM clock buffers in the
       buffer (limit 0.5%)                         partition: 0.42% and 0.48%
040    an SRAM write address 3.7 ps short of       the routed repair leaves the DAC and
       hold at FF                                  forwarded clock ports out of its view
=====  ==========================================  =====================================

The last one deserves a note. The routed repair keeps a round only if it
betters the worst slacks. The DAC window (its cells are kept as placed) and
the forwarded clock ports (timed as data by the flow's timer, though sign-off
finds no such path) can't be bettered, so every round had been undone, 500
hold buffers with it, and this was true of earlier runs as well. With those
ports out of its view the rounds stay; the path reads +26.8 ps in the flow's
own report.

Sign-off verdicts (excerpts in ``runs/signoff/``):

==========  ======================  ==============================================
level       verdict                 open
==========  ======================  ==============================================
dpd_branch  SIGNOFF OPEN            slack: DAC window -15.4 / -13.1 ps at SS
dpd_top     SIGNOFF OPEN            slack: DAC windows at the die pins -13.8 /
                                    -12.9 ps at SS, -0.5 ps setup at FF; levels
==========  ======================  ==============================================

The project's own flat timing (both levels, each partition's SPEF read with
``-path``) fails on the DAC windows alone, -15.9 ps setup and -14.1 ps hold at
SS, which is no better than sign-off's reading through the partition's timing
model; so the model's lack of credit for the clock path shared inside the
partition, which the earlier open-item row blamed, is not what decides the
top's miss. Every core_clk, hclk and fb_clk path meets in both modes at both
corners in the flat run.

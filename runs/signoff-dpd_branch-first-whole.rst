First whole sign-off of the partition
=====================================

The first whole run of ``signoff/dpd_branch.toml`` on the routed partition
(flow-027) failed in eight checks. Four were the flow's, and are mended in the
flow; the rest are the bench's, or the DAC window of the run records on the
clock tree.

The earlier attempt did not get past the netlist: the SRAM clock buffers had
the names of their own nets, which Yosys refuses
(``Cannot add cell \clock_sram_u_tables_... because a signal with the same name
was already created``). They are now ``clock_sram_buffer_*``.

=====================  =====================================  ======================================
check                  first run (flow-027)                   cause and fix
=====================  =====================================  ======================================
routing                9 markers at three SRAM pin stubs      nets rerouted by the route stage (0)
ir                     VDD 0.64%, VSS 0.74% (at most 0.5)     M5 straps 2.7 um apart (passes)
exceptions             2 false paths match no path            tx_fclk false paths removed
record                 no row in runs/signoff.csv             run with ``--record`` (flow-028)
slack                  DAC window, -21 ps setup, -17 ps hold  open (lane OCV and XOR spread)
bench, coverage,       test=core_reset fails on the RTL       bench and RTL owners'
mutants, gatesim       test=fb_reset fails on both netlists   from random and all-ones starts
                       from random and all-ones starts
=====================  =====================================  ======================================

The drop was worst at the SRAM clock buffers in the table channels::

    fail drop/VDD: 0.64171 % (at most 0.5), 4.49 mV at clock_sram_buffer_u_tables_g_bank__0___...
    fail drop/VSS: 0.74157 % (at most 0.5), 5.19 mV at clock_sram_buffer_u_tables_g_bank__2___...

With the straps twice as dense the whole run of flow-028 passed ir, and routing,
drc, lvs, electrical, exceptions and the rest of the layout group with it. That
run found six new hold misses from the lane's flops into the next scan input
(``u_link.u_lane.rise_state[6]/QN`` to ``u_link.held_q[6]/SI``, -8 ps at FF in
both modes). The flow had timed func mode with scan_en held at 0, and the lane's
QN nets are kept as placed, so no repair could pad them. The lane flops now
drive their other loads through a buffer, and the hold repair after the tree and
after global routing lets the scan controls free and gives the inputs shift
mode's minimum of 0, so that one repair covers both modes with func setup in
sight.

The router's own timer reads tx_fclk's falling edge as data against core_clk's
rising edge (-53 ps in the flow's reports), where sign-off finds no such path,
and the false paths that covered it matched nothing there. The flow's setup
figures in the run table are therefore given for the worst path that sign-off
also times.

Open items of the partition, as sign-off names them:

=========================================  ==============================================
item                                       figure and cause
=========================================  ==============================================
dpd_branch:slack:output_setup/func/*       -21 ps at SS, -7 ps at FF: OCV on the unshared
                                           flop, XOR and buffer, and the XOR's rise/fall
                                           spread, exceed the partition's +-10 ps share
dpd_branch:slack:output_hold/func/*        -15 ps at SS, -4 ps at FF, the same cause
dpd_branch:bench:run/test=core_reset       the first access after the core reset ends
                                           with ERROR (the bench's open item at the top)
dpd_branch:coverage                        cannot run while test=core_reset fails
dpd_branch:mutants                         cannot run while test=core_reset fails
``dpd_branch:gatesim:*/test=core_reset``   as on the RTL
``dpd_branch:gatesim:*/test=fb_reset``     receiver 0 counts 1,120 slips at its start from
                                           random and all-ones start states, on both
                                           netlists; passes from zeros
=========================================  ==============================================

The bench's items were mended in the RTL and the bench before the next whole
run (flow-030), which ended SIGNOFF OPEN with the DAC window alone open. Its
verdict lines are in ``runs/signoff/dpd_branch-flow-030.txt``.

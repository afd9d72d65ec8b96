Partition clock tree and the DAC lane
=====================================

The first clock tree of ``dpd_branch`` met every path but the DAC pins, and
those missed by far. Three causes stood behind them.

The lane's flops stood in the middle of the partition, 130 um from their pins
(``u_link.u_lane.fall_state[*]`` at x = 123 to 136 um), with two slew buffers
on each pin path. We now hold the whole link unit in a region of the link
column, level with the east pins. The Q and frame holding flops go with it,
since they feed the falling flops half a cycle later; with the lane alone in
the column, ``u_link.held_q[2]`` to ``fall_state[2]`` missed by 128 ps at
placement.

Synthesis left an inverter between each data flop's QN and its pin XOR, which
tx_fclk's XOR lacks (``dac_data[12]`` even had an XNOR with one inverted input).
The clock tree stage moves each pin gate onto the flops' QN nets, picks the XOR
or XNOR that keeps the function, and gives all 18 pins the same flops
(SDFHx4/SDFLx4 SLVT), gate (XOR2x2 SLVT) and buffer (BUFx4f SLVT). The 36
flops hang on one leaf buffer that the tree builder takes as a single sink,
and repairs leave the pin paths alone.

tx_fclk was a ``-divide_by 1`` clock. The timer then derived its falling edge
from the rising flop, and credited no common clock path (CRPR 0.0). As
``-edges {1 2 3}`` each edge follows its own core_clk edge and the shared tree
up to the lane leaf is credited (35 ps at SS)::

    before  dac_data[8]   setup  -13.6   hold -132.1   CRPR   0.0
    after   dac_frame     setup  -26.5   hold   -4.2   CRPR -35.8

=====================  ==========  ==========  ===========  =============
run                    setup SS    hold FF     DAC cells    worst end
=====================  ==========  ==========  ===========  =============
CTS, divide_by 1       -191.4      -66.2       as placed    tx_fclk port
CTS, pin gates, edges  -26.5       -8.1        matched      dac_frame
=====================  ==========  ==========  ===========  =============

The rest of the partition meets timing after the tree: the tree reaches the
flops in 236 to 249 ps at SS with 13 ps of skew (CTS-0901), under the
specification's 280 ps. What is left is the pin window itself. The unshared
path (flop, XOR, buffer) is about 110 ps at SS, so 5% OCV on each side costs
11 ps, and the XOR's spread between its rise and fall arcs adds as much again.
The partition's share is +-10 ps, so the window misses by 10 to 20 ps at SS
and by 5 to 7 ps at FF. It stays open in the run records and the sign-off's
open items until the lane's structure or the window's split changes.

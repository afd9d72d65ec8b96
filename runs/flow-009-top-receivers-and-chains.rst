Top at global placement: scan ports, receivers and chain order
==============================================================

Three changes took ``dpd_top`` from -95 ps to +15 ps at global placement.

Scan ports in func mode. The partitions' scan outputs reach the north scan
pins across the die, and func mode gave them the 450 ps core budget
(``scan_out[7]`` at -95 ps). In func mode the scan ports hold still, so the
top keeps no delay on them there; shift mode still times them at 10 ns with a
3 ns budget. Chains 10 to 12 run on ``hclk``, ``fb_clk0`` and ``fb_clk1``, so
their ports now take delays against those clocks.

Receivers in the east strip. Holding each whole ``u_receiverN`` in the east
strip beside its link (flow-007) sent every reader output 300 um west in one
cycle (flow-008, ``u_receiver0.u_reader.sample_fill[1]`` to
``u_control.response_data[17]`` at -809 ps). Only the fb_clk side (writer,
FIFO entries and the two reset synchronisers) is now held there; the core-side
reader is left to the placer.

Chain order. Stitching by row put consecutive flops of a chain at both ends of
a row, which in func mode are 300 um timing paths from QN to SI (-1137 ps in
flow-007). Chains now run up and down 20 um columns from west to east.

=================  ==========  ==========  ===========================
run                WNS (ps)    TNS (ps)    worst end
=================  ==========  ==========  ===========================
flow-005           -95.0       -335        ``scan_out[7]``
flow-007           -1137.1     -14159      ``u_capture.read_data[37]/SI``
flow-008           -809.1      -3002       ``u_control.response_data[17]``
flow-009           +14.8       0           ``u_correlator`` partial sums
=================  ==========  ==========  ===========================

The RTL does not yet register the reader's outputs on their way west, which
the plan asks for; the placer now finds room for them, but a register stage in
the channel would give margin. Not checked: the DAC pin windows and the
observation capture window, which need the clock tree.

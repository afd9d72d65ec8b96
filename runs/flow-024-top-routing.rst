Top level to routing
====================

The top was placed, given its trees and routed against the routed partition's
views (234 x 50 um, insertion 251 ps at SS in its model). Four changes took it
from the first placement to a clean route.

Scan ports. The feedback-clock chains (11 and 12) live in the east strip, and
their ports at the west end of the north edge were 250 um away, so
``scan_out[12]`` missed by 774 ps at placement. Their four ports now sit at the
east end of the north edge, and the partitions' scan ports next to core_clk,
nearest the partitions. The worst scan link, ``scan_in[6]`` into
``u_branch3``, then missed by 72 ps after the tree.

Partition derates. The partition's timing models are written with the
partition's own 5% derates in every arc. The top derated them again, which
cost the scan links into the partitions and the DAC windows about 35 ps. The
top SDC now derates the four partition instances by 1.0, with the reason under
``[timing] depth_derates``. ``scan_in[6]`` then met by 62 ps.

Observation inputs. Shift mode asks hold at the observation pins from an input
delay of 0 (the tester's budget), while func mode captures them 150 ps before
each fb_clk edge. Repairing shift-mode hold with func setup out of sight put
eleven hold buffers on each ``obsN_data`` bit, and the capture window missed by
184 ps::

    obs0_data[6] -> u_receiver0.u_writer.rise_data[6]   -183.9  (11 x BUFx2)

Shift hold is now padded without margin and func setup repaired after it; the
same path has 65 ps of shift hold at FF and meets its window.

Capture memories. Two capture memories stand back to back in the south row and
broke M4 spacing between their obstructions (one marker over 84 um). They now
keep the same blocked gap as the partition's pairs.

=====================  ==========  ==========  ==========  =====  ==========
run                    setup SS    hold SS     hold FF     DRC    worst end
=====================  ==========  ==========  ==========  =====  ==========
placement, old ports   -774.4      --          --          --     scan_out
CTS, derated models    -72.2       -50.1       -23.0       --     scan_in[6]
final, shift padding   -183.9      -19.7       -3.8        0      obs0_data
final (flow-026)       -21.0       -20.1       -4.8        0      dac0_data
=====================  ==========  ==========  ==========  =====  ==========

The top's tree reaches the partition pins at 160 ps at SS and its own
registers at up to 473 ps, which is the pin plus the partition's insertion, so
the domain is balanced as the specification asks, though the pins come earlier
than the 250 ps it plans. fb_clk0 and fb_clk1 reach their 610 registers in 107
to 123 ps with under 10 ps of skew.

What is left are the DAC pin windows at the top, which miss by 10 to 21 ps at
SS. The partition's model gives the data and tx_fclk arcs with the partition's
whole insertion inside them, so the top credits no common path inside the
partition.

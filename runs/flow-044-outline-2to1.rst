Outline of about 2:1
====================

The outline limits now ask for a die of at most 97,000 um2 that is 1.9 to 2.1
times as wide as tall. The frozen layout (flow-043) was 387 x 240 um, 1.6:1.
Runs flow-044 to flow-053 found the new outline. All of them used the routed
partition of flow-042 and differ only in the top's floorplan and flow.

Partition height
----------------

The partition strips set the die's height, and a 2:1 die at 97,000 um2 is at
most 220 um tall. The first try at a lower strip (flow-018, 268 x 44 um) had
failed global routing with 458 nets across the row of table macros. We counted
the nets that cross each cut through that row in the routed flow-042 partition
(x in um from the strip's west edge; the row runs from 107 to 224 um):

=====  =====  ================================================================
cut    nets   largest groups
=====  =====  ================================================================
110    480    bank 0 internal 71, bank 0 to interpolation 64, tap to lanes 13
133    408    bank 0 to interpolation 72, interpolation lanes 19 and 14
162    467    interpolation internal 88, banks 0 and 1 to interpolation 26 each
191    306    interpolation to bank 3 72, lane 5 internal 22
220    56     clock tree, link unit
=====  =====  ================================================================

The interpolation logic spreads along the whole row, above and below the
macros, so that the read data of every bank and the interpolation's own nets
cross it. A 44 um strip leaves about 300 horizontal tracks beside the
macros, so a lower strip would need the interpolation moved out of the row,
that is, a new arrangement of the partition with its own closure. We kept the
strip at 50 um and reached 2:1 with narrower channels instead. The top routes
over the partitions on M6 and M7, so a channel carries no wiring that it must
hold itself.

Top floorplan
-------------

Die 432 x 216 um (area 93,312 um2, aspect 2.0), channels of 4 um, the same
corridor and east strip. Two arrangements of the top's memories were judged at
global route:

=========  ===========================================  ==========  ============  ========
run        memories                                     placed      global route  overflow
=========  ===========================================  ==========  ============  ========
flow-044   L along the west and south sides (as 043)    (reader)    -114.7        4
flow-045   capture pairs beside the corridor            (reader)    -61.8         3
flow-046   as 044, readers in the east strip            -15.1       DAC only      1
flow-047   as 045, readers in the east strip            -3.0        DAC only      1
=========  ===========================================  ==========  ============  ========

Slacks are the flow's, in ps at SS, without the DAC windows. In flow-044 and
flow-045 the receivers' core-side readers were left to the placer. Their read
index and sample register went west while the read mux stayed beside the FIFO
entries in the east strip, and the path crossed the die twice::

    u_receiver0.u_reader.read_index[1] -> ... load_slew5984 BUFx24 (124.5 ps wire)
        -> OA332 ... load_slew4086 BUFx5 (120.1 ps wire) -> sample_data[16]   -114.7 ps

The readers now belong to their receivers' regions, and only their registered
outputs cross the die. With the capture memories as two mirrored pairs beside
the corridor, where the partitions' tap outputs and the readers' data arrive,
placement met with 3 ps to spare, against 15 ps short for the L (u_capture),
so flow-047 was taken.

Nets across the partitions
--------------------------

flow-048 routed flow-047 clean. Sign-off's electrical check failed on slew at
two pins::

    fail slew/func/SS: 2 pins over; worst rebuffer387/A 0.4434 ns (at most 0.32)

Both nets run from the east strip to the west region over 243 um of M6 above
a partition, driven by a BUFx24 at one end with nothing between (M6 has about
12 ohm/um in the kit's RC table). Three ways to mend them were run:

=========  ================================================  =================================
run        change                                            result
=========  ================================================  =================================
flow-049   repair_design -max_wire_length 150 at placement   9 pins over slew; one input port
                                                             lost its buffer
flow-051   5 um channels with rows (halo 1 um)               placer spread u_control into the
                                                             channels: -803 ps before repair,
                                                             26,808 cells placed
flow-052   as 051 with soft blockages over the channels      the same, 27,503 cells placed
flow-053   double width and spacing on M6 and M7 for the     13 pins over: the router took the
           nets across the partitions                        free channels on M4 and M2 instead
flow-054   as 053, with M2 to M4 obstructed in the channels  electrical passes
=========  ================================================  =================================

flow-050 stopped in the floorplan: the memories' grid halo (2 um) overlapped
rows that the 1 um row halo left. In flow-054 the 102 nets across the
partitions take a rule of double width and spacing on M6 and M7, and the
channels hold no wire along them on M2 to M4, so those nets stay on the upper
layers. Sign-off's electrical and routing checks pass, and slack fails only on
the DAC windows (-14.0 ps setup and -15.5 ps hold at SS with the flow-042
partition).

The die is now 432 x 216 um. The record of the release layouts gives the
figures of the layouts that were built from it.

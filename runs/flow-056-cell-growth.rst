Cell growth from synthesis to the routed layout
===============================================

At RTL freeze the partition grew from 18,701 cells at synthesis to 23,929
routed (flow-042), and the top's own cells from 18,842 to 31,165 (flow-043),
against an estimate of 16,000 for the top. ``tools/cell_growth.py`` counts
every cell that a stage adds, from the stage DEFs and the repair messages, and
assigns it to a class and to the command that made it. Its classes add up to
the growth, and it stops on a count that does not match a stage summary.

=====================  ==========  ==========  ==========  ==========
class                  partition   partition   top         top
                       flow-042    flow-056    flow-043    flow-057
=====================  ==========  ==========  ==========  ==========
hold buffers           2,661       1,706       1,135       866
repeaters              1,077       282         10,153      1,544
setup repair           403         885         597         204
port buffers           226         208         169         290
clock tree             239         248         254         246
tie cells              743         743         16          16
DAC lane buffers       36          36
cells removed          -157        -69         -1          0
total growth           5,228       4,039       12,323      3,166
routed cells           23,929      22,563      31,165      22,035
=====================  ==========  ==========  ==========  ==========

Causes found and corrected
--------------------------

- Placement's early repair. The timing-driven placer keeps the buffers of its
  early repair passes by default. At the top they were made while the cells
  were spread at 10% utilization, where every net looks long ("repair_design
  delta area: 658.302 um^2 (+24.73%)"); 2,488 of them stood on nets shorter
  than 50 um. Placement now leaves them out, and repair follows on the placed
  netlist.
- Hold repair beyond the margin. The hold repair kept slack in hand at ends
  that already met the margin. The routed round of flow-042 began with one end
  1.4 ps short ("Found 1 endpoints with hold violations") and inserted 501
  buffers. At the top a partition input that read +26.2 ps against a margin of
  15 ps got three buffers and ended at +61 ps. The repairs now pad only the
  ends that miss.
- Barred cells. The routed repair did not set the flow's dont-use list and
  placed 657 HB1xp67 and HB2xp67 cells. It sets it now.
- The top's floorplan. The receivers' readers crossed the die twice and the
  capture memories' write data ran 184 um at the median to four memories in an
  L. With the readers in the east strip and the memories as two pairs beside
  the corridor (run record of the 2:1 outline), the top's repeaters fell from
  10,153 to 1,544.

Classes left as they are
------------------------

- Scan inputs take most of the partition's hold buffers (1,157 at the clock
  tree stage). Each is a short QN-to-SI hop between flops on different leaves
  of the tree, and sign-off times its hold in both modes. Leaving the scan
  inputs out of the functional repair cut these buffers to 464 in a trial, but
  six scan inputs then missed hold in shift mode by up to 4.2 ps.
- Shift-mode padding of the partition's core inputs (253 buffers in
  flow-042). These inputs get a 0 ps minimum in shift mode. A 20 ps minimum
  saved 733 cells, but sign-off's sdc check asks every input in shift mode for
  a minimum of at most 0 (flow-056), so the 0 stands.
- Hold margins of 15 and 10 ps. A trial at 5 ps with 10 ps more at the SRAM
  clock pins saved 788 cells in the partition but cost 65 at the top, and
  with 5 ps more only one SRAM write address ended short of its target. Not
  taken.
- Tie cells are function: the table SRAMs' write masks and read enables are
  tied high and the unused write data of each bank's second macro low, one tie
  cell a pin.
- Port buffers, the clock trees and the DAC lane's load buffers are function.

The trials ran from copies of the flow on the flow-042 and flow-043 databases,
each with one change, and were judged by the flow's own reports after routing;
none went through sign-off. The figures of flow-056 and flow-057 are from the
routed layouts with all the changes above.

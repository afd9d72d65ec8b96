Both levels at global placement, three taps
===========================================

With ``TAPS = 3`` each bank holds two table macros, so the partition has eight,
placed as four mirrored pairs with 12 um channels at its east end. Its width
follows from the scan netlist's area at 52% utilization with 12% room for
growth: 268 x 44 um. The top is then 420 x 220 um (120 um own region, 20 um
corridor, the partition and a 12 um east strip).

=============  ===========  ==========  =======  ========  ======  ============
level          synthesis    placed      WNS      TNS       SLVT    utilization
=============  ===========  ==========  =======  ========  ======  ============
dpd_branch     18,310       20,523      +10.6    0         11.8%   50.4%
dpd_top        18,745       27,379      +14.1    0         5.0%    66.0%
=============  ===========  ==========  =======  ========  ======  ============

Cells are placed standard cells without taps; WNS and TNS in ps at SS with 5%
derates and 30 ps setup uncertainty, ideal clocks, after ``repair_timing``.
The block holds 4 x 20,523 + 27,379 = 109,471 placed cells and 37 macros.

Before timing repair the worst units were, in the partition,
``u_interpolation`` (-154 ps, the lerp products), ``u_tap`` (-55 ps, the
accumulators) and ``u_shaping`` (-25 ps), and at the top the scan links to the
east strip (-623 ps) and, among functional paths, ``u_input`` (-28 ps) and
``u_correlator`` (-5 ps). The placed netlist of the partition is proved equal
to its RTL with ``scan_en`` held at 0.

With the scan ports given a 50 ps outside budget in func mode (flow-014 and
flow-015), the partition ends at +8.6 ps and the top at +2.0 ps, both with no
negative slack, and both levels pass the early sign-off on their placed DEF.
The top's worst ends are then the scan links from the north pins to the
partitions and to the east strip, which carry no function in func mode.
Both placed netlists are proved equal to their RTL (the top with its
partitions as boxes, ``scan_en`` and ``scan_mode`` held at 0).

Not run yet: clock tree, hold repair, routing, and the DAC and observation
windows, which need the tree.

Release 2.1: a metal-only ECO of the top from spare cells
=========================================================

Release 2.1 adds STATUS bit 5 (clear done), its enable in IRQ_EN and REVISION
3 to release 2.0's routed top, in the metal layers alone (specification,
Release 2.1 ECO). The partition is release 2.0's. Runs:

========  ==========  ==========  =================================================
run       level       commit      what
========  ==========  ==========  =================================================
flow-085  dpd_branch  8600d83     release 2.0's layout, signed off in the patched
                                  copy of the working tree
flow-086  dpd_top     8600d83     the ECO stage and sign-off subsets, working tree
flow-087  dpd_branch  8600d83     ``make eco`` from a clean clone
flow-088  dpd_top     8600d83     ``make eco`` from a clean clone
========  ==========  ==========  =================================================

The clean clone built release 2.0's layouts first at 601a8a8 (the first step
of ``make eco``, 24 minutes) and then ran ``make eco`` at 8600d83, whose
commits change none of the release's inputs. ``make eco`` held both rebuilt
DEFs to release 2.0's recorded sha256 before it went on:

.. code-block:: text

    eco: dpd_branch release DEF 056131791569e06833262a4125cde77d88298b82ad9bb1a0b8c3cc672b8f177a, as recorded
    eco: dpd_top release DEF 917939bc223e56c5259f89bea9a70df929e242f462b539c894d14510c6e8f044, as recorded

==========  ==========  ================================================================
run         level       sha256 of final.def
==========  ==========  ================================================================
flow-087    dpd_branch  056131791569e06833262a4125cde77d88298b82ad9bb1a0b8c3cc672b8f177a
flow-088    dpd_top     e2d54f5664f51f6bdc35435fa7b4c684462fb21363e898ccff305c2fd2fb21a7
==========  ==========  ================================================================

The top's ECO DEF of the working tree (flow-086) is the same byte for byte.

The change found
----------------

``tools/eco_changes.py`` compares release 2.0's synthesis with the patched
RTL's. The two new registers have no partner in the release, so it ties them
at zero, the value the release reads in their place, and counts them, their
readers and the points that then differ:

.. code-block:: text

    eco changes of dpd_top: new registers u_control.irq_enable[5] u_control.status[5], tied at zero; read by u_control.irq_level u_control.response_data[5]
    eco changes of dpd_top: NOT-EQUIVALENT, 1 points differ: u_control.response_data[0]$_DFFE_PP_:data
    eco changes of dpd_top: the changed registers are exactly those the ECO script edits

The plan against the router
---------------------------

The ECO stage took the spares that the plan names (each the nearest free
spare of its kind to the cells it joins), reused the nine released nets of the
plan, and rerouted only the nets that it made or touched. The router left no
violation, the stage took 27 s, and no hold or setup repair was needed, so no
spare buffer was taken.

=====================  ========  ==========  ==========  ==============
new net                planned   routed      layers      pins
=====================  ========  ==========  ==========  ==============
``eco_clear_done``     88 um     88.2 um     M2 to M7    2 (g25 to g31)
``eco_status_bit_n``   65 um     67.3 um     M2 to M6    4 (g31, g00, g05)
``eco_enable_bit_n``   65 um     68.4 um     M2 to M7    4 (g26, g00, g05)
``eco_irq_next``       25 um     25.1 um     M2 to M5    2
``eco_response_next``  16 um     16.1 um     M2 to M4    2
15 others              < 3 um    0.1 to 3.0  M2 to M4    2 each
=====================  ========  ==========  ==========  ==============

Besides the 20 new nets the stage rerouted the 26 released nets of the plan.
The DEF shows two more nets with new wires, ``u_control._0253_`` and
``u_control._0700_``, neighbours that the router shifted: 48 in all.

Timing of the new paths on the stage's own extraction (worst path through
each net, ``eco_timing.txt``), against the 1,000 ps ``core_clk`` cycle:

=========================================  ==============  ==============
path into                                  setup, SS       hold, FF
=========================================  ==============  ==============
``status[5]`` from the clear registers     617.8 ps        77.6 ps
``status[5]`` from the STATUS write        371.7 ps        66.0 ps
``irq_enable[5]``                          368.6 ps        59.2 ps
``irq_level`` through the new term         700.1 ps        64.4 ps
``irq_level``, released term + AO21        383.0 ps        64.4 ps
response bit 5, read of the new bits       463.9 ps        61.6 ps
response bit 5, released term + AO21       171.1 ps        61.6 ps
=========================================  ==============  ==============

The plan expected more than 500 ps of setup on every new path. The paths
that reuse the released write strobes (``u_control._0719_`` and
``_0698_``) start from the command and state decode, which arrives about
half a cycle in, so they keep 368.6 to 371.7 ps. The AO21 that or's a new
term into a released next state costs the released path its delay and wire:
``irq_level`` 509.0 to 383.0 ps and response bit 5 221.0 to 171.1 ps at SS
(the same extraction on release 2.0). Hold is above the plan's 20 ps
everywhere, at 59.2 ps or more.

Spares taken and left, from the spare report after the ECO (``make
spares-dpd_top REVISION_VALUE=3`` with release 2.0's DEF as the base):

=====  ===============  ==============  ======  =====================================
group  centre, um       registers in    taken   cells
                        reach
=====  ===============  ==============  ======  =====================================
g00    (142.6, 125.8)   430             2       NOR2x1, AO21x1
g05    (142.6, 90.2)    611             6       2 INVx2, 2 NAND2x1, AOI21x1, AO21x1
g25    (115.5, 90.2)    861             3       2 OR5x1, NOR2x1
g26    (169.6, 90.2)    654             4       2 NOR2x1, AO21x1, SDFHx1
g31    (169.6, 125.8)   591             5       INVx2, 2 NOR2x1, OAI21x1, SDFHx1
=====  ===============  ==============  ======  =====================================

That is 20 of the top's 798 spares; 778 remain, every other group keeps its
whole mix, and the largest register distance to a group with spares left is
still 35.0 um. REVISION reads 3: bit 0's reader takes bit 1's TIEHI net.

``make eco-picture-dpd_top`` drew the change from flow-086's DEF, which is
flow-088's: ``doc/images/dpd_top_eco.png`` marks the taken spares on the
whole top, ``doc/images/dpd_top_eco_close_up.png`` shows the change's area
(111.5 to 174.5 um by 86.9 to 129.1 um) with the wires of every signal layer,
and ``doc/images/dpd_top_eco_nets.png`` the same area with the 20 new nets
alone, crossing the capture memories on the upper layers.

Masks
-----

``make masks-LEVEL`` (``scripts/compare_masks.py``) compares each level's GDS
with release 2.0's, layer by layer, flattened from the top cell. It passes only
where metal and via layers alone differ, and ``make masks-bad`` shows it
failing on a GDS with one standard cell moved by three sites (13 base layers
listed) and on a missing file. On the ECO's GDS (flow-088 against flow-084):

.. code-block:: text

    masks dpd_top: PASS only metal and via layers differ (20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing,
      30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing, 45/0 V4 drawing, 50/0 M5 drawing, 55/0 V5 drawing,
      60/0 M6 drawing, 65/0 V6 drawing, 70/0 M7 drawing)
    masks dpd_branch: PASS no layer differs in 34 layers

==========  ===============  ===============  ==============
layer       release 2.0      release 2.1      XOR polygons
==========  ===============  ===============  ==============
M2          1,597,257        1,597,420        189
V1          7,144,332        7,144,351        199
V2          669,530          669,629          279
M3          1,263,714        1,263,923        185
V3          294,485          294,518          123
M4          574,160          574,277          83
V4          229,489          229,530          51
M5          247,994          248,127          38
V5          24,651           24,679           28
M6          31,637           31,691           54
V6          51,519           51,527           8
M7          11,829           11,841           12
==========  ===============  ===============  ==============

So twelve masks change: M2 to M7 and V1 to V6. M1, V0, the grid's M8 and M9
with V7 and V8, and every base layer are release 2.0's. Sign-off's frozen
check holds M8, V8 and M9 as well.

What failed on the way
----------------------

* The first ECO stage kept the change to M2 to M5, so that M6, M7 and their
  vias would keep release 2.0's masks, by lowering the detailed router's top
  layer. The router began with 53,495 violations, since the release's wires
  and guides on M6 and M7 lay outside its range, and ended after 20 minutes
  with 1,315 (405 shorts on M2) and setup at -169.5 ps. Two more tries kept
  the router's range whole and held only the change's global routes below
  M6 (a capacity adjustment of 1.0 on M6 and M7, then the global router's
  layer range M2 to M5). Both routed clean, but the detailed router still
  took M6 and M7 for the three long nets. Holding those layers would need the
  other nets made special in a scratch session and the change's wiring
  spliced back, which we did not do, so M6 and M7 are in the mask set.
* The first mapping took REVISION bit 0's new driver from a spare TIEHI 22 um
  away and left bit 0's TIELO with no connection. Sign-off's frozen comparison
  found no change in the base layers, but its goals counted the spare TIEHI,
  whose only pin was now connected, as one cell added and the TIELO as one
  removed. Bit 0's reader now takes bit 1's TIEHI net, 2 um away, and the
  TIELO keeps its own net, so no connection count changes and every spare
  TIEHI stays free.
* The first mapping of the read term took group 0's NAND2 for the last gate,
  since group 5's two were taken, and three nets ran 36 um from group 5 to
  group 0 and back. Group 5's AOI21 with B on the tie net serves as that
  NAND2 now, and the three nets are under 2 um.
* The change finder gave no verdict: the checker refuses a register with no
  partner (``status[5]``, ``irq_enable[5]``). It now ties new registers at
  zero (tools/README.rst).
* The partition's ECO configuration froze its layout against release 2.0's
  DEF, which sign-off refuses as the final layout itself. The partition runs
  from its release configuration in the patched copy.

Carried from the review of release 2.0
--------------------------------------

* Hand-off shift hold. The hand-off check's timing of the delivered views read
  -12.4 ps at FF at ``u_receiver1.u_writer.rise_data[1]`` where sign-off reads
  +3.7 ps. The views are not the cause: with either set of parasitics the
  figure moves by under 1 ps. The SDCs differ only in the input budgets'
  reference registers. The hand-off SDC was written before extraction, so its
  pick of the register nearest the mean clock arrival saw a tree without wire
  delays, and on fb_clk1 it took a reset synchroniser's first stage (54.7 ps
  against a mean of 52.9 ps there, but 73.1 ps against 90.0 ps once the wires
  are in). The budget then counted from 17 ps before the mean arrival that
  the interface promises. Sign-off's reference is ``fall_data[0]``, 84.0 ps.
  ``flow/handoff_sdc.tcl`` now reads the constraints on the extracted layout;
  the same path then reads +4.0 ps on the views (sign-off +3.7 ps), and the
  worst shift hold at FF +2.9 ps at ``rise_data[14]`` of link 0, as in release
  2.0's views. Release 1.2's views had the same fault the other way, with a
  reference 10 ps after the mean, so their link 1 hold figures were about 10
  ps optimistic. Release 2.1's views are written with the fix.
* Observation capture hold at SS, 7.5 ps on link 0 (14.9 ps in release 1.2),
  at ``u_receiver0.u_writer.fall_data[2]`` from ``obs0_data[2]``. Data arrival
  is within 0.6 ps of release 1.2's, with the same cells, and the tree's leaf
  latencies are unchanged. The capture flop moved at global placement from
  y = 148.5 um to 167.9 um, from the leaves at the lower edge of the receiver
  region to one at the upper edge, about 19 ps later at SS. Link 0's
  falling-edge flops now split across two leaves (8 and 9), and the two
  shortest data paths landed on the late one. The trigger is spare group g10,
  which stands inside the receiver region just below the link pins' keep-out
  (2 um beyond the pins' span). Placed again without g10 (a trial outside
  the release, SS func only, own extraction), all 17 falling-edge flops share
  one leaf and link 0 keeps 13.4 ps, but link 1 falls from 15.8 to 11.5 ps,
  so removing the group alone is not a dependable fix. A metal-only release
  cannot move cells. For the next base release: place each link's 34
  capture flops by script in the rows beside their pins on one leaf, as the
  DAC lanes are, and widen each link's spare keep-out to the rows those flops
  take.
* Spare groups in the north-west. The spare report now counts the registers
  within reach of each group. Five of the top's 42 groups serve none: g12,
  g17, g27, g32 and g37, the west column at x = 7.6 and 19.3 um, where the
  top's region holds no logic. They stay (no cell may move), 95 cells and
  about 10 um2. The next base release's plan should place groups only where
  registers lie within reach; every partition group serves registers (184 to
  2,023 each).

Sign-off
--------

The top is signed off from the patched copy with ``signoff/dpd_top_eco.toml``
(the release's limits, a frozen comparison with release 2.0's DEF and the
plan's goals), the partition with its release configuration, since its DEF is
release 2.0's byte for byte and a frozen comparison of a layout with itself is
refused. In ``make eco`` the partition ended SIGNOFF OPEN with 27 passed and
the top SIGNOFF FAIL on the record check alone: with its two new registers
the top has four more endpoints under its timing exceptions (2224 against the
2220 recorded for release 2.0). We renewed that figure (``signoff run --only
exceptions --record`` on the working tree's copy, whose DEF is the same) and
ran the top's sign-off again in the clean clone, at commit 0d0a59d, whose
commits after 8600d83 change only that record, a comment, ``make
eco-reports`` and documents:

.. code-block:: text

    SIGNOFF OPEN dpd_branch (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN dpd_top (not signed off): 28 passed; open: slack, levels; not applicable: lock, antenna, rebuilt, faults

Both levels are OPEN on the DAC window rows of ``signoff/pending`` alone, and
the top's levels check follows from the partition's open window. At the top
frozen passes 8 of 8, goals 12 of 12 (``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` 0, ``nets_rerouted`` 48 of at most 55),
record 21 of 21, and equiv and rtl pass against the patched RTL and its
synthesis; the two spare registers matched their RTL registers with no
setting. The top's run took 27 minutes.

Excerpts: ``runs/signoff/dpd_branch-flow-087.txt`` and
``runs/signoff/dpd_top-flow-088.txt``.

=============================  ===============  ===============  ===============  ===============
item                           partition 2.0    partition 2.1    top 2.0          top 2.1
                               (flow-083)       (flow-087)       (flow-084)       (flow-088)
=============================  ===============  ===============  ===============  ===============
DAC window, SS (setup/hold)    -14.116/-13.787  -14.116/-13.787  -9.180/-10.922   -9.180/-10.922
DAC window, TT (setup/hold)    -7.384/-6.479    -7.384/-6.479    -2.141/-1.980    -2.141/-1.980
frozen                         (none)           (none, see       (none)           pass, 8 of 8
                                                above)
cells added, removed, moved,   (none)           (none)           (none)           0, 0, 0, 0
resized
nets rerouted                  (none)           (none)           (none)           48 (at most 55)
equiv, rtl                     pass             pass             pass             pass
synthesized cells              18,678           18,678           18,813           18,835
wire length                    174,799 um       174,799 um       285,099 um       285,710 um
power at TT (workload)         77.8980 mW       77.8985 mW       355.694 mW       355.70 mW
static drop                    0.28%            0.28%            1.57%            1.57%
timed / excepted endpoints     17,304 / 68      17,304 / 68      22,078 / 2,220   22,082 / 2,224
coverage, lines/branches       100/100%         100/100%         99.25/98.25%     99.25/98.25%
mutants, all/control           28/30, 20/20     28/30, 20/20     28/30, 17/20     28/30, 17/20
own checks                     3 of 3           3 of 3           7 of 9           7 of 9
spares taken / left            0 / 228          0 / 228          0 / 798          20 / 778
masks against release 2.0      (base)           none             (base)           M2-M7, V1-V6
hand-off shift hold, FF        -0.8 ps          +11.5 ps         -12.4 ps         +2.9 ps
lock                           pass             N/A (the copy)   pass             N/A (the copy)
=============================  ===============  ===============  ===============  ===============

The DAC window figures are in ps and equal release 2.0's to the femtosecond:
no lane cell or wire was touched. The partition's layout is the same, and
its power moves by 0.0005 mW because the activity comes from the workload run
of the patched copy's bench. The synthesized cell count at the top is the patched RTL's, which
equiv compares with. The hand-off figure is the worst shift-mode hold at FF
of the hand-off check's own timing of the delivered views of each level;
release 2.0's views were written before the hand-off SDC fix, which moves the
partition's figure too. Power at TT rises by 0.01 mW: the two
spare flops now switch, and the new nets add about 0.6 mm of wire.

Not checked
-----------

* No scan pattern set exists in the project, so the effect of the two
  non-scan registers on test patterns (review row E1) was not simulated.
* The lock check reads N/A in the patched copy, which has no locked folder
  beside it; the copy's limits are the tree's, since ``eco_tree.sh`` refuses
  any patch outside the sources, model, vectors, bench and design files.
* Sign-off's record holds release 2.0's figures except the excepted
  endpoints; the others lie within 2% (wire length +0.2%, power +0.002%).
* The capture-hold trial without g10 was timed at SS in func mode only, with
  the project's own extraction, outside the release.

Release 2.0: spare cells and a metal-programmable REVISION
==========================================================

Release 2.0 is a base release built by ``make signoff`` from sources that hold
release 1.2's function (the rounders saturate to -32767, REVISION at 0x0054),
with two additions for later changes in the metal layers alone: spare cell
groups at both levels (specification, Floorplan, Spare cells) and the eight
REVISION bits on tie cells of their own, which read 2. Runs:

========  ==========  ==========  =================================================
run       level       commit      what
========  ==========  ==========  =================================================
flow-079  dpd_branch  d85c095     first layout with spares, working tree
flow-080  dpd_top     d85c095     first top with spares, working tree
flow-081  dpd_branch  a0fded1     with the fixes below, working tree, ``--record``
flow-082  dpd_top     a0fded1     with the fixes below, working tree, ``--record``
flow-083  dpd_branch  9133604     ``make signoff`` from a clean clone
flow-084  dpd_top     9133604     ``make signoff`` from a clean clone
========  ==========  ==========  =================================================

The commits after a0fded1 up to 9133604 change only the own scan check, new
report scripts and the sign-off record, so flow-083 and flow-084 are
flow-081's and flow-082's DEFs byte for byte. Their sha256, to which later
builds can be held:

==========  ==========  ================================================================
run         level       sha256 of final.def
==========  ==========  ================================================================
flow-083    dpd_branch  056131791569e06833262a4125cde77d88298b82ad9bb1a0b8c3cc672b8f177a
flow-084    dpd_top     917939bc223e56c5259f89bea9a70df929e242f462b539c894d14510c6e8f044
==========  ==========  ================================================================

Function
--------

The RTL takes release 1.2's patches (tag ``release-1.2``): both rounders
saturate to -32767..32767, and ``dpd_control`` reads REVISION at word 0x15.
The value comes from ``revision_ties``, a wrapper of eight kit tie cells
(``u_control.u_revision.u_bit0`` to ``u_bit7``, TIEHIx1 on bit 1 and TIELOx1
on the others) with ``dont_touch`` on the cells and on the bus, so synthesis
keeps the cells and the nets ``u_control.revision[0..7]`` and folds no
constant into the read logic. Model, vectors and bench take the patches'
content; the model's revision setting describes 0 (releases 1.0 and 1.1), 1
(1.2) and 2 (2.0), and the bench expects 2 and keeps the ``clip`` run and the
0x8000 assertion in every run. Model tests: 35 passed. Four-state bench: 11
of 11. Sign-off's design, bench, coverage and mutants pass at both levels
with release 1.2's figures (partition 100/100%, mutants 28 of 30 and 20 of
20; top 99.25/98.25%, 28 of 30 and 17 of 20; the survivors are release
1.1's).

Spare cells
-----------

``flow/spares.tcl`` places the groups at the floorplan stage, after the taps
and before the power grid and global placement, FIRM, at places that each
level's floorplan script derives from its macros and pins. The spare cell
report of the routed layouts (``make spares-LEVEL``, run on flow-081 and
flow-082, whose DEFs flow-083 and flow-084 are):

.. code-block:: text

    groups 12, spare cells 228, functional cells 22166: 1.01% of the level's cells
    spare area 24.8 um2 against 3464.3 um2 of functional cells (0.71% of the cell area)
    registers 4053; largest distance to the nearest group 38.2 um (Manhattan, cell centre to group centre), at u_config.data[5]$_DFF_P_; planned reach 40.0 um; 0 beyond it
    spares dpd_branch: PASS 12 groups, 228 cells, largest register distance 38.2 um

    groups 42, spare cells 798, functional cells 22218: 3.47% of the level's cells
    spare area 87.0 um2 against 3648.4 um2 of functional cells (2.33% of the cell area)
    registers 4812; largest distance to the nearest group 35.0 um (Manhattan, cell centre to group centre), at u_correlator.u_accumulator.term_product[5][6]$_DFF_P_; planned reach 40.0 um; 0 beyond it
    spares dpd_top: PASS 42 groups, 798 cells, largest register distance 35.0 um, REVISION 2 on eight tie nets

Each group holds the planned mix (2 INVx2, 2 BUFx2, 2 NAND2x1, 2 NOR2x1,
NOR3x1, AOI21x1, OAI21x1, AO21x1, AND5x1, 2 OR5x1, XOR2x1, SDFHx1, TIEHIx1,
TIELOx1), every input is on the group's tie-low net, no output is connected,
every spare is fixed, and each spare flop's clock pin is on a core_clk leaf.
The report lists every group, kind and place; the block has 4 x 228 + 798 =
1,710 spare cells. The top's share of cells (3.5%) is above the usual 1 to
2%: its own region is large for its logic, which covers about an eighth of
it, and the plan bounds the distance over the whole region. The REVISION
bits are each driven by their tie cell and read by the read logic (1 or 2
cells each) in the routed netlist.

What sign-off made of the spares, read in the run folders of flow-081 and
flow-082 (no configuration entry was needed for them):

* placement: its survey lists all 228 (partition) and 798 (top) spare
  instances, and the legality check on the layout is clean;
* clocks: the tree item counts 4073 clock pins in the partition (4053
  registers, 12 spare flops, 8 SRAM clock pins), and the clock slew item
  judges 4065 register clock pins, so the spare flops' pins are among them;
* power: every spare is in its instance list, with leakage only and, for
  each spare flop, 1.26 uW of clock power;
* drc: its windows' GDS hold spare cells;
* equiv and rtl: 4053 of 4053 (partition) and 4812 of 4812 (top) registers
  compared, which are the functional ones: a spare flop drives nothing, so it
  is no compare point, and neither are the spare gates;
* structure: 0 constant outputs and 0 unread inputs; a spare's outputs drive
  no net, and its report does not say whether it looked at them.

Pictures: ``doc/images/dpd_branch_spares.png`` and
``doc/images/dpd_top_spares.png`` mark the spare cells in green, and the
close-ups (``*_spares_close_up.png``) show group 00 of each level with the
routing of every signal layer (M1 to M5 in the partition, M1 to M7 at the
top), which a metal-only change would use. The routed pictures of the README
mark them too.

Pins and outline
----------------

``make pins-LEVEL`` compared each level's DEF with release 1.1's (flow-073
and flow-074, sha256 in the release 1.2 run record): die area, and for every
pin its direction, layer, shape, place and orientation, and the order along
each edge.

.. code-block:: text

    pins dpd_branch: PASS die area ( 0 0 ) ( 235000 50000 ), 230 pins with the same direction, layer, shape, place and orientation, and the same order on each edge (18 east, 3 north, 209 west)
    pins dpd_top: PASS die area ( 0 0 ) ( 432000 216000 ), 325 pins with the same direction, layer, shape, place and orientation, and the same order on each edge (110 east, 146 north, 69 west)

Release 1.2's ECO kept release 1.1's pins (its frozen check), so they are
release 1.2's too. ``make pins-bad`` shows the comparison failing on two DAC
pins that trade places and on a die one unit taller.

Release 1.2 against 2.0
-----------------------

Written by ``scripts/release_table.py`` from release 1.2's sign-off reports
and own checks (flow-077 and flow-078) and release 2.0's (flow-081 and
flow-082; flow-083 and flow-084 gave the same, below). Slack in ps, func mode;
"register paths" are the setup and hold items between registers and ports
other than the DAC pins; TNS is the sum of the misses.

.. code-block:: text

    ==========================================  ==================  =============  ==================  ================
    figure                                      1.2 branch          1.2 top        2.0 branch          2.0 top
    ==========================================  ==================  =============  ==================  ================
    sign-off verdict                            OPEN                OPEN           OPEN                OPEN
    functional cells (placed, spares apart)     22362               22283          22166               22218
    spare cells                                 none                none           228 in 12 groups    798 in 42 groups
    utilization (sign-off)                      51.9%               64.5%          52.0%               64.6%
    setup WNS / TNS at SS, ps (register paths)  +15.4 / 0.0         +25.4 / 0.0    +26.1 / 0.0         +29.0 / 0.0
    setup WNS / TNS at FF, ps                   +261.4 / 0.0        +121.7 / 0.0   +259.1 / 0.0        +124.8 / 0.0
    hold WNS / TNS at SS, ps                    +21.3 / 0.0         +14.9 / 0.0    +25.4 / 0.0         +7.5 / 0.0
    hold WNS / TNS at FF, ps                    +9.8 / 0.0          +9.7 / 0.0     +11.9 / 0.0         +9.9 / 0.0
    DAC window at SS: setup / hold slack, ps    -14.5 / -13.6       -11.6 / -12.9  -14.1 / -13.8       -9.2 / -10.9
    DAC window at TT, ps                        -7.6 / -6.4         -4.6 / -3.1    -7.4 / -6.5         -2.1 / -2.0
    DAC window at FF, ps                        -4.2 / -3.0         -1.0 / +1.2    -4.1 / -3.1         +1.3 / +2.3
    core_clk skew / insertion at SS, ps (own)   (whole block: top)  69.5 / 406.8   (whole block: top)  43.7 / 359.5
    core_clk skew / insertion at FF, ps (own)   (whole block: top)  55.4 / 258.7   (whole block: top)  35.3 / 226.4
    SLVT share (own)                            18.8%               8.1%           19.3%               8.6%
    static IR drop, worst rail                  0.47%               1.65%          0.28%               1.57%
    power at TT, workload                       77.9 mW             355.6 mW       77.9 mW             355.7 mW
    ==========================================  ==================  =============  ==================  ================

Notes on the table:

* Cells. The partition has 196 fewer functional cells and the top 65 fewer
  than release 1.2, whose ECO had added 10 and 7 to release 1.1's; the
  rounders' change is in synthesis now (18,678 cells, as the ECO's patched
  synthesis), and repair and the trees came out smaller.
* DAC window. No lane cell moved: the lane's flops, pin gates and buffers
  are placed by the same script in the same rows, and the east strip's
  buffers at the partition pins. The clock trees above them were rebuilt
  (the spare flops are sinks, and placement moved), so the lanes' clocks
  arrive earlier: the partition's lane leaf buffer at 172 ps at SS, 23 ps
  earlier than in release 1.2, which leaves less common path for the
  reconvergence credit. The partition's window moved by about 0.3 ps
  towards hold: its setup side is 0.4 ps better at SS (0.2 at TT, 0.1 at FF)
  and its hold side 0.2 ps worse at SS (0.1 at TT and FF); its width is
  0.1 ps better. At the die pins both sides are about 2 ps better in
  sign-off, and FF now meets. The own flat skew at SS is 26.7, 26.8, 27.2 and
  26.9 ps on lanes 0 to 3 (26.8, 26.8, 26.9, 26.9 in release 1.2), so lane 2
  is 0.3 ps worse; at FF 15.1 to 15.3 ps (15.4 to 15.6). So the DAC figures
  are not all "no worse": the partition's hold side and lane 2's flat skew
  lost 0.2 and 0.3 ps, while the worst miss at each level improved.
* Hold at the top, SS: 7.5 ps, at an observation capture flop of link 0 (the
  own observation window reads the same 7.5 ps; 14.9 ps in release 1.2). The
  strip's spare group nearest link 0 stands just below the link pins'
  keep-out; it was not shown to be the cause.
* SLVT. The spares are LVT, so they add none; the share rose 0.5 points at
  each level through the repairs (about 120 more SLVT cells in the partition
  and 170 at the top).
* IR. The partition's worst drop is 0.28% now that the SRAM clock buffers
  stand on strap pairs (below); the top's 1.57%.

What failed on the way
----------------------

* Partition IR, flow-079: VSS at the bank 1 SRAM clock buffer dropped 0.516%
  against 0.5% (0.474% in release 1.2, at the same buffer and place). Its
  current, the largest of any cell there, ran 2.3 um along the M1 and M2
  rails to the next strap pair, and the rail now also carried a flop's
  current: within 3 um the neighbours drew 63 uW against 56 uW before. Fix
  (a0fded1): each SRAM clock buffer of the partition is centred on the nearest
  strap pair on the channel side. Drop 0.28% (flow-081).
* Sign-off record, flow-079: wire length 1.8186e+05 um against 1.7696e+05
  recorded. The layouts of release 2.0 were recorded with ``signoff run
  --record`` (flow-081 and flow-082) and the file committed before the clean
  clone's run, which compared and passed.
* REVISION bit 1, flow-080: placement repair took the TIEHIx1 of bit 1 for a
  constant and removed it; ``u_control.revision[1]`` was gone from the routed
  netlist (spare report FAIL). The REVISION tie cells and their nets are now
  dont_touch from the floorplan (settings ``metal_programmable``); all eight
  survive (flow-082).
* Reach, flow-080: 23 top registers lay 40.0 to 42.7 um from a group, beside
  the west capture macros and in the east strip between the receivers. A
  place under a capture macro had moved into the channel beside its group and
  been left out, and the strip had groups only beside the receivers. A place
  now moves to the nearest free sites within the reach where no group stands
  within half of it, and the strip gets a group at each row of places: 42
  groups instead of 34; largest distance 35.0 um (flow-082).
* Own scan check, flow-081: it counted the spare flops among the scan flops
  (4053 of 4065 on chains). The spare flops are now counted apart.

Sign-off
--------

``make signoff`` in a clean clone at 9133604 took 110 minutes on 15 cores
(beside a CI run for part of it). It built flow-083 and flow-084, the DEFs of
flow-081 and flow-082 byte for byte, and every figure of their sign-off
reports equals the working tree's (the record check, written from flow-081
and flow-082, passed):

.. code-block:: text

    SIGNOFF OPEN dpd_branch (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN dpd_top (not signed off): 28 passed; open: slack, levels; not applicable: frozen, antenna, rebuilt, faults

The open items are the DAC window rows of ``signoff/pending`` and, at the
top, the levels check, which follows from the partition's OPEN verdict.
``signoff run --release`` was not run again; with the slack rows open it
cannot pass. The own checks that followed gave 3 of 3 on the partition and 7
of 9 on the top, flat timing and the DAC skew at SS failing at the DAC pins
alone, and both spare reports passed (excerpts in
``runs/signoff/dpd_branch-flow-083.txt`` and
``runs/signoff/dpd_top-flow-084.txt``; own checks, Results, Release 2.0).

Hand-off: ``make handoff HANDOFF_RUN_dpd_branch=flow-083
HANDOFF_RUN_dpd_top=flow-084`` in the clone wrote 23 views with a manifest
naming both runs and commit 9133604 (clean), and ``make handoff-check``
passed 29 of 29. Its own timing of the views, which asks only that each mode
and corner times, read shift-mode hold -12.4 ps at FF at
``u_receiver1.u_writer.rise_data[1]`` (from ``obs1_data[1]``), where sign-off
reads +3.7 ps on that path and release 1.2's views read +2.0 ps at worst.
The path's capture flop sits on another fb_clk1 leaf than the reference flop
of the input budget (22 ps apart at FF in sign-off); the difference between
the two timings was not traced.

Supply bumps and input hold after release 1.0
=============================================

Release 1.0 (flow-065 and flow-066) left two items that were not in sign-off's
pending list: the top's static drop had been judged with every M9 strap fed
along its length, as no bump plan was set, and the project's flat timing found
hold misses at die inputs that sign-off meets. This record covers the runs
that closed both. Runs flow-067 to flow-070 were built in a working tree on
the release layouts, with the partition held (flow-067 and flow-068 with
scripts that were changed again before commit 0dcd938; flow-069 and flow-070
with the scripts of that commit). The figures named here are sign-off's
unless the flat timing is named.

Supply bumps
------------

The plan calls for bumps on M9, about 35 to 50 um apart for each net, each
taken as feed points across its pad width. ``scripts/bumps.py`` places them
from the routed DEF: a bump every 43.2 um in x and y for each net, VDD and VSS
rows staggered by half a pitch, a 16 um pad over a strap of its own net, and
feed points 2 um apart along every strap of that net under the pad. Sign-off
reads them as ``power.sources`` of the top.

=========================  ===========  ==============================================
layout                     static drop  finding
=========================  ===========  ==============================================
flow-066, every strap fed  1.98%        release figure
flow-066 with bumps        2.93%        fails 2.5%; worst at u_branch0 (303, 189)
flow-067 with bumps        (not used)   the partition's GDS had been streamed again in
                                        the working tree, so sign-off did not take the
                                        partition's run and counted no partition power
                                        (44 mW in all against 355 mW)
flow-070 with bumps        1.65%        passes; 11.5 mV, 355.5 mW
=========================  ===========  ==============================================

Where the 2.93% went, from the currents that sign-off's analysis wrote for VSS
and the kit's sheet resistances (0.38 to 0.40 ohm a square on M6 to M9), taken
segment by segment as current times resistance:

- M9: 2.36 mA along one 20 um segment of a 1.6 um strap below a bump, 12.0 mV;
- M8: 2.1 mA along 20 um, 10.7 mV;
- M7: 3.7 mA along 2.5 um of a 0.544 um strap, 6.9 mV, where one M8 crossing
  fed the strap for 10.8 um either way.

The drop lay in the mesh between the bumps, not in the vias or the
partition's pins. M8 and M9 carry no signals, so the change was to their
straps alone: 2 um wide, the widest that the kit's rules allow for a long wire
(1.6 um spacing), every 7.2 um instead of 1.6 um every 21.6 um. That is 3.75
times the metal of each net on each layer, and an M8 crossing every 7.2 um of
each M7 strap. Flow-070 then drops 1.65% at the same bumps, less than the
release figure with every strap fed. The grid, routing and DRC checks of
sign-off ran on flow-070 (grid and routing pass; DRC: see below).

Input hold against flat timing
------------------------------

Flat timing counts the die's input budgets from the mean core_clk arrival over
every register, the partitions' included; sign-off counts them from the top's
own registers, since the partitions are timing models there. On flow-066 the
first reference stood 35.7 ps (SS) and 16.3 ps (FF) before the second. The
west input register ``u_input.port_data1[31]`` met sign-off's hold by 23.6 ps
(SS) and 8.6 ps (FF) and missed flat hold by 12.1 ps and 7.7 ps; 13 west
input registers and the correlator's scan input from ``scan_in[9]`` missed in
all. (The release record gave the FF figure alone; the SS one was larger.)

The flow now repairs the hold of the west inputs and of ``scan_in[8]`` and
``scan_in[9]`` with the minimum input delay 40 ps lower, in the flow's hold
view only; the constraints that sign-off and the hand-off read are unchanged.
The partitions' scan inputs are left out: their paths cross the die, keep only
28 ps of setup at SS in func mode, and meet flat hold.

=========  =============================================  =====================================
run        change                                         result
=========  =============================================  =====================================
flow-067   40 ps offset at the west and top scan inputs;  flat: the west inputs meet hold at SS
           built first with the old mesh, then again      and FF; shift mode at FF misses 3.8 ps
           from the floorplan with the new M8/M9 mesh     at obs1_data[3]. Sign-off (second
           (stage reports below M8 equal)                 build): slack fails hold in shift mode
                                                          at obs1_data[3], -3.8 ps at FF and
                                                          -0.8 ps at TT. 22,271 cells.
flow-068   a last routed repair round in the view of      rejected: with the scan controls free,
           both modes                                     the scan enable came into func setup
                                                          (-213 ps) and the round added 252
                                                          repeaters for paths that never occur
flow-069   partition, built again with the new scripts    DEF the same as flow-065, byte for
                                                          byte: the new round finds nothing
flow-070   a last routed repair round in the func view    sign-off slack: only the DAC windows
           with the inputs' shift-mode minimum and the    (the same figures as flow-066); flat
           flat offset added, LVT padding only            timing: only the DAC windows miss.
                                                          22,276 cells.
=========  =============================================  =====================================

The observation input had no hold buffer in flow-067. Its path was repaired
at global route with 2 ps in hand, and extraction moved it by about 6 ps; in
the release it had happened to get a buffer. Shift-mode hold was not looked at
again after detailed routing; the new round does, on extracted wires. The
offset cost 249 cells at the top (22,027 to 22,276).

Release 1.1
-----------

Runs flow-071 (partition) and flow-072 (top) are ``make signoff`` from a
clean clone at commit 0dcd938, 69 minutes on 15 cores. The partition's DEF is
that of flow-065 and flow-069 byte for byte, and the top's that of flow-070.
The bump check of ``make signoff`` passed before the top's run.

=================  ================================  ================================
item               partition, flow-071               top, flow-072
=================  ================================  ================================
verdict            SIGNOFF OPEN, 28 passed           SIGNOFF OPEN, 28 passed
open               slack: DAC window only            slack: DAC windows; levels
DAC window, SS     -14.5 ps setup, -13.6 ps hold     -11.6 ps setup, -12.9 ps hold
DAC window, TT     -7.6 ps setup, -6.4 ps hold       -4.6 ps setup, -3.1 ps hold
DAC window, FF     -4.2 ps setup, -3.0 ps hold       -1.0 ps setup, hold met
static drop        0.47%, fed at its M5 pins         1.65%, fed from the bumps
routed cells       22,352                            22,276
=================  ================================  ================================

The record check passed at both levels without recording anew. Own checks:
3 of 3 on the partition, 7 of 9 on the top; flat timing and the DAC skew at
SS fail at the DAC pins alone (figures in the own checks' document, Results).

The partition's mutant check passed with 28 of 30 caught, one fewer than in
flow-065: the proof that found mutant 21 equivalent in release 1.0 ended
without a verdict in this run, so it counted as a survivor (the verification
document gives the mutant and why it is equivalent). The ``--release`` runs
ended SIGNOFF FAIL at both levels with 28 checks passed, on slack (and levels
at the top), as they allow nothing open.

ECO of release 1.2
==================

Release 1.2 changes two things on release 1.1's routed layouts: the tap unit
saturates to -32767 instead of -32768 at both rounders of each partition, and
the top gains a read-only REVISION register at 0x0054 that reads 1. Both are
made as an ECO (specification, Release 1.2 ECO). Runs flow-075 (partition)
and flow-076 (top) were built in the working tree at commit 4892efd, and
flow-077 and flow-078 are ``make eco`` from a clean clone at the same commit.
The ECO DEFs of both builds are the same byte for byte, as are their start
DEFs, which are release 1.1's layouts rebuilt on this machine (flow-073 and
flow-074).

Start
-----

The machine that held flow-071 and flow-072 was replaced, and their DEFs went
with it, so we could not compare the rebuilt layouts with them byte for byte.
``make signoff`` in the clean clone at 4892efd, after ``make eco`` had built
the release databases there, signed off the rebuilt layouts of release 1.1.
Every line of both sign-off reports equals that of flow-071 and flow-072 but
the pending rows' text and the run times: the same verdicts (SIGNOFF OPEN, 28
passed at each level), every slack to the femtosecond, and the same figures
(cells, cell area, wire length 1.7835e+05 and 2.8336e+05 um, power 77.893
and 355.53 mW). Both builds of this session gave these DEFs, whose hashes
later builds can be held to:

==========  ==========  ================================================================
run         level       sha256 of final.def
==========  ==========  ================================================================
flow-073    dpd_branch  5261303fc9432a3e11822fb3fef62b956432b7bee131284d8ca1ff8bf7c0bfa9
flow-074    dpd_top     494347c3c00d86d20331f81aec47a9e45b60106fb204d7fe11154e59fdd0fe34
flow-075    dpd_branch  624b41a7b00059289b5ef1c659f9136f0ce54411d61044f08afcb5a71c7b5d62
flow-076    dpd_top     1fc5691788932311de6e479637ffcdbd19426eb50d2c4c0cc453740e637430d6
==========  ==========  ================================================================

The logic change found
----------------------

``tools/eco_changes.py`` compares the release's synthesis with the patched
RTL's, register by register. It lists every point that differs, and fails
unless they are exactly the registers that the level's ECO script edits:

.. code-block:: text

    eco changes of dpd_branch: NOT-EQUIVALENT, 2 points differ:
      u_tap.u_round_i.result[0]$_DFF_P_:data u_tap.u_round_q.result[0]$_DFF_P_:data
    eco changes of dpd_top: NOT-EQUIVALENT, 1 points differ: u_control.response_data[0]$_DFFE_PP_:data

On two equal netlists it fails (``make eco-bad``). The edits follow from the
RTL and are written out in the ECO scripts:

* Partition. -32768 and -32767 differ in bit 0 alone, so bit 0 of each
  result is or'ed with a match of the released data pins of bits 15 to 1
  against 0x4000 (bit 15 high, 14 to 1 low). Five gates a rounder: two OR5,
  an OR4, a NOR3 and an AO21.
* Top. Bit 0 of the response is or'ed with a match of 20 register outputs: a
  read (``command_write`` low) in EXECUTE (``state`` 001) of word 0x15 of the
  register page (``command_address[17:2]`` = 0x0015). A read never waits for
  the commit holdoff, so EXECUTE alone means the access executes. The flops
  have QN alone, so the match takes each output in the polarity it has: four
  AND gates, an OR2, a NOR3 and an AO21.

Layout
------

Each level's ECO stage starts from the released ``final.odb``. Fillers within
1 um of the edited register make room, every other cell is locked while the
legaliser places the new ones, and only the nets that gained or lost a pin
lose their wires, within one incremental global route and one detailed route.
The gaps are filled again under another prefix, so no start filler changes
name. Both levels routed with no violation in the router or in the check
after fill, and the stage's timing through every rerouted net met, so nothing
was repaired:

=============================  ================  ================
figure                         partition          top
=============================  ================  ================
cells added                    10                 7
fillers removed / added        145 / 106          60 / 34
largest move from the anchor   0.86 um            1.08 um
nets routed again (stage)      42                 28
worst setup through them, SS   72.1 ps            104.7 ps
worst hold through them, FF    29.1 ps            29.2 ps
ECO stage time                 7 s                18 s
=============================  ================  ================

The routed pictures mark the new cells in green
(``doc/images/dpd_branch_eco_close_up.png``,
``doc/images/dpd_top_eco_close_up.png``; ``make eco-picture-LEVEL``).

Sign-off
--------

Each revision is signed off from the patched copy of the tree with its own
configuration (``signoff/dpd_branch_eco.toml``, ``signoff/dpd_top_eco.toml``),
which includes the release's and adds the frozen comparison with the start
DEF and the plan's goals.

Both ECO levels end SIGNOFF OPEN with only the DAC window rows of the
pending list open (and at the top the levels check, which follows from the
partition's open window), as release 1.1 did. Frozen, equiv and the goals
pass at both levels:

.. code-block:: text

    SIGNOFF OPEN dpd_branch (not signed off): 28 passed; open: slack; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN dpd_top (not signed off): 28 passed; open: slack, levels; not applicable: lock, antenna, rebuilt, faults

=============================  ===============  ===============  ===============  ===============
item                           partition 1.1    partition 1.2    top 1.1          top 1.2
                               (flow-071)       (flow-077)       (flow-072)       (flow-078)
=============================  ===============  ===============  ===============  ===============
DAC window, SS (setup/hold)    -14.479/-13.562  -14.479/-13.562  -11.609/-12.938  -11.609/-12.938
DAC window, TT (setup/hold)    -7.631/-6.353    -7.631/-6.353    -4.582/-3.145    -4.582/-3.145
DAC window, FF (setup/hold)    -4.221/-2.954    -4.221/-2.954    -1.032/met       -1.032/met
frozen                         (none)           pass, 5 of 5     (none)           pass, 5 of 5
cells added, removed, moved    (none)           10, 0, 0         (none)           7, 0, 0
nets rerouted                  (none)           43 (at most 50)  (none)           29 (at most 35)
equiv, rtl                     pass             pass             pass             pass
synthesized cells              18,701           18,678           18,820           18,853
wire length                    178,350 um       178,530 um       283,360 um       283,780 um
power at TT (workload)         77.893 mW        77.899 mW        355.53 mW        355.55 mW
static drop                    0.47%            0.47%            1.65%            1.65%
coverage, lines/branches       100/100%         100/100%         99.2/98.2%       99.25/98.25%
mutants, all/control           28/30, 20/20     28/30, 20/20     28/30, 17/20     28/30, 17/20
lock                           pass             N/A (the copy)   pass             N/A (the copy)
=============================  ===============  ===============  ===============  ===============

The DAC window figures are in ps and equal release 1.1's to the femtosecond,
since no lane cell was touched. The synthesized cell counts are those of the
patched RTL's synthesis, which equiv compares with. The stage's 42 and 28
nets are those it rerouted on purpose; the router also rewired one neighbour
each (below). The gate-level bench runs, the patched bench with ``clip``
included, pass on the ECO's routed netlists (gatesim, 22 of 22 at both
levels), and the own checks give the figures of release 1.1 (own checks,
Results).

What failed on the way
----------------------

* The first synthesis of the patched partition was given the release's RTL,
  because a hand-written file list prefixed only its first file; the change
  finder reported no difference and failed, as it must. The make rule builds
  the list from the copy's design file.
* The top's first frozen check had no start DEF, because the ECO stage of
  that build ran before the stage copied it; it copies it now.
* The first frozen runs showed that release-named pending rows do not cover a
  configuration of another name, so the ECO configurations keep the block's
  names (``dpd_branch``, ``dpd_top``).
* The close-up picture shows cells and M1 pins only: the signal layers above
  M1 were not drawn in a close-up window.

Not checked
-----------

* The sign-off lock check reads N/A in the patched copy, which has no locked
  folder beside it. ``eco_tree.sh`` refuses any patch outside the sources,
  model, vectors, bench and design files, so the copy's limits are the tree's,
  which ``make check`` compares with the lock.
* The router also rewired clock leaf net ``clknet_leaf_89_core_clk`` in the
  partition and net ``_0627_`` at the top, beside the changed nets. The clock
  tree's cells, places and sinks are unchanged (frozen), and timing is in
  sign-off.

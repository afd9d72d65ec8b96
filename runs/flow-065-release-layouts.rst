Layouts of release 1.0
======================

Runs flow-065 (partition) and flow-066 (top) are ``make signoff`` from a clean
clone at commit a259248. Their DEFs are the same, byte for byte, as those of
flow-058 and flow-062, which were built from the same inputs in the working
tree, so the findings below name those runs.

From the 2:1 outline to the release
-----------------------------------

The partition of flow-058 and the top of flow-059 were the first layouts of
the new outline with the lane and cell changes of the other records. Whole
sign-off runs and the project's own checks on them found these, closed before
the release:

==========  ===============================================  ============================================
run         finding                                          change
==========  ===============================================  ============================================
059         ir: 3.77% on VDD and 4.81% on VSS at the east    M7 and M9 pairs over the strip, M8 pairs
            strip's corners (limit 2.5%); no M7 or M9 pair   centred (flow-060: 3.68% and 3.30%), then one
            lay over the strip, and its cells stood 8 um     more M5 pair in the strip (flow-062: passes)
            from the last M5 pair
059         clocks: 66 clock pins at 66 ps of slew at TT     feedback leaves within 25 um (flow-060: 24
            (limit 60), feedback clock leaves of 35 sinks    pins at 65 ps, BUFx8 leaves of 24 sinks),
            over 57 um in the east strip                     then built to 40 ps (flow-062: passes)
061         slack: obs1_data[8] 2.6 ps short of the          leaves of 16 sinks had made the feedback
            tester's hold at FF                              tree deeper; flow-062 keeps 24 sinks
059         slack: obs1_data[14] 0.14 ps short of hold at    shift-mode hold repair keeps 2 ps in hand
            FF in shift mode
063         sdc: the partition's DAC budgets at -+20.5 ps    the share stays +-10 ps (specification,
            break its configuration's -+20 ps                Budgets, DAC lane skew)
058         record: cell area 3462 um2 against 3554 um2      recorded anew
==========  ===============================================  ============================================

Sign-off
--------

=================  ================================  ================================
item               partition, flow-065               top, flow-066
=================  ================================  ================================
verdict            SIGNOFF OPEN, 28 passed           SIGNOFF OPEN, 28 passed
open               slack: DAC window only            slack: DAC windows; levels
DAC window, SS     -14.5 ps setup, -13.6 ps hold     -11.6 ps setup, -13.0 ps hold
DAC window, TT     -7.6 ps setup, -6.4 ps hold       -4.4 ps setup, -3.2 ps hold
DAC window, FF     -4.2 ps setup, -3.0 ps hold       -0.9 ps setup, hold met
static drop        0.47%                             1.98%
routed cells       22,352                            22,027
=================  ================================  ================================

Every other path of both modes meets at SS, TT and FF. The DAC windows are
the fourth lane layout's best figures, with the cause in the lane record, and
stand in ``signoff/pending``. No ECO stage was added: the only violations
left are the DAC windows, which no repair of a path mends, since data and
tx_fclk take the same cells and the spread is in the cells' arcs.

Own checks
----------

The own checks ran as the last step of the same ``make signoff``: 3 of 3 pass
on the partition and 7 of 9 on the top (figures in the own checks'
document, Results). The two failures:

- DAC skew at the die pins at SS: 26.9 to 27.0 ps against 25 ps (15.3 to
  15.5 ps at FF, met).
- Flat timing: the DAC windows, and hold at FF of up to 7.7 ps at 13 west
  input registers and 1.9 ps at one correlator scan input, which sign-off
  meets. Flat timing counts the input budgets from the mean arrival over the
  whole block, sign-off from the top's own registers; on flow-059 the same
  ends met with 0.6 ps to spare. Not mended before the release.

The ``--release`` runs of both levels ended SIGNOFF FAIL on slack (and levels
at the top), since they allow nothing open. The hand-off views were built and
opened by ``make handoff-check`` (29 passed).

Branch partition at global placement: timing repair
===================================================

The first placement of ``dpd_branch`` with the RTL (two taps, 17,405 cells, no
timing repair after global placement) missed 1.0 ns by 138 ps, with 179 failing
endpoints. The synthesis estimate had met the clock by 7 ps.

The worst paths were carry chains of full-adder cells of one stage each::

    u_tap.low_i_20[0][5] -> u_tap.accumulator_i_21[29]        -137.7 ps
    u_interpolation.g_lane[2].u_peaking.product[15]           -130.7 ps
    u_shaping.average_9[1][14]                                  -97.7 ps

The start flop of the worst path was an SDFHx1 driving 17 fF (147 ps from the
clock), so the scan flops and the placed wires took what the estimate had left.
Timing-driven global placement sizes cells, but only repair against the slack
closes such a chain. We added ``repair_timing -setup -skip_pin_swap`` after
``repair_design`` in the place stage. It takes about six seconds.

=====================  ==========  ==========  =========
run                    WNS (ps)    TNS (ps)    cells
=====================  ==========  ==========  =========
before (flow-002)      -137.7      -9229       17,405
after (flow-003)       +11.2       0           17,419
=====================  ==========  ==========  =========

The SLVT share stayed at 12 to 14% of the cells. The DAC window paths are timed
against ``core_clk`` until the clock tree is built, so they do not bind here.
Hold is not repaired before the tree, and the hold figure is the uncertainty.

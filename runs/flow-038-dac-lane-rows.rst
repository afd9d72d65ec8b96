DAC lane in pin rows, and the partition's clock pin
===================================================

The partition's DAC window was the third attempt on the lane. At flow-033 the
slowest pin was 20.7 ps past its share at SS, and the path showed why::

    flow-033  u_link.u_lane.rise_state[10] QN   49.2 ps  3.0 fF  (XOR, load buffer, next scan input)
              _1077_ XOR2x2 rise                39.0 ps  2.5 fF  (10 um to its pin buffer)
              tx_fclk's XOR2x2 rise             19.1 ps  0.8 fF

The legaliser had scattered the 18 pin gates through the link column, so
their loads ranged from 0.8 to 2.5 fF. The scan stitching had also left some
lane flops driving the next flop's scan input directly, because the step that
moves a flop's other loads behind its load buffer took every lane flop for a
pin gate. Synthesis had put the rising flop on pin A of some gates and on pin
B of others.

What changed (commits after 75367d8):

- Each pin's cells stand in the row at the pin's height, east to west: pin
  buffer, the rising flop's load buffer, the rising flop mirrored, the pin
  gate, the falling flop and its load buffer. The cells are firm and leave the
  link unit's placement group.
- Every lane flop drives its pin gate and its load buffer alone.
- The falling flop drives the gate input nearer the gate's west side at every
  pin, and the rising flop the other.
- The clock pin stands in the middle of the gap between two strap pairs
  (118.9 um on the 235 um north edge), and the three M5 markers are gone.

An XNOR variant, with the rising flops holding their state inverted, was run
to the clock tree once. From the Liberty tables its arcs should spread 3 ps
less than the XOR's; placed, it read -14.8 ps setup and -17.2 ps hold at SS,
against -15.2 and -13.5 ps for the XOR in the same rows, so the RTL stayed as
it was.

=============================  ===========  ===========  ===========  ===========
run                            setup SS     hold SS      setup FF     hold FF
=============================  ===========  ===========  ===========  ===========
flow-033 (sign-off)            -20.7        -15.8        -5.3         -4.4
flow-035 rows, gates as laid   -15.3        -14.2        (flow)       (flow)
flow-038 rows, mirrored flops  -15.4        -13.1        -4.1         -2.3
=============================  ===========  ===========  ===========  ===========

Figures are slacks in ps against the partition's +-10 ps share beside 10 ps of
uncertainty; flow-035 is the flow's own report after routing, the others are
sign-off's. The lane now shows what the cells themselves allow. At the slow
corner the XOR2x2's rising output follows a falling input 11 ps later when
the other input is high than when it is low, the flops' rise and fall
clock-to-output differ by about 4 ps, and 5% OCV on the 100 ps of unshared
flop, gate and buffer path costs about 10 ps on each side. Data and tx_fclk
go through the same gate arcs, since tx_fclk's pair alternates its states, so
setup and hold each see the whole spread. This is the third attempt that
misses the share, and the window stays listed with these figures.

The worst setup path of flow-042 at SS, against the tx_fclk edge that the same
core_clk edge makes (sign-off's report, late data and early clock derated)::

    piece                 data (dac_data[0])        clock (tx_fclk)
    leaf to flop clock    5.0                       3.3
    flop to QN            50.6  SDFLx4, QN falls    41.2  SDFLx4, QN rises
    XOR2x2                35.0  output rises        23.0  output falls
    BUFx4f to the pin     21.4                      19.1
    total                 112.0                     86.6

The clock reconvergence credit covers the shared tree (31.2 ps). Without the
derates the two sides differ by 15.5 ps, of which the gate gives 9 ps and the
flop 5 ps; the 5% derates add 10 ps, the uncertainty 10 ps, and the share
allows 20 ps, which leaves -15.4 ps.

The same rebuild first failed sign-off's slew check: the scan enable tree,
built with a placement estimate, reached 333 ps at nine inverter inputs
against 320 ps once extracted. The tree now keeps 10% of the slew and load
limits in hand, and is repaired again on global routes.

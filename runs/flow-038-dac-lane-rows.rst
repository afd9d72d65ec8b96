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

Fourth layout: the pin gate drives the pin
------------------------------------------

The first three layouts kept the same cells and the XOR pin gate, and the
figures above show that the cells' arcs and 5% OCV on about 100 ps of
unshared path decide the window. Before building a fourth, each candidate
lane was computed from the SS and FF Liberty tables with the loads and slews
of the routed flow-042 partition (``tests/cases/lane_loads.json``, read from
sign-off's extraction). ``scripts/lane_arcs.py`` prints the table and stops
unless its figures for the present lane agree with sign-off's within 1 ps
(-15.36 / -13.15 ps at SS against sign-off's -15.37 / -13.12)::

    candidate                               spread SS  OCV SS  setup SS  hold SS  setup FF  hold FF  SLVT
    (a) present lane                        16.1       10.1    -15.4     -13.2    -4.0      -2.2     +0
    (b) all SLVT                            16.1       10.1    -15.4     -13.2    -4.0      -2.2     +0
    (c) gate drives the pin                 15.9       8.9     -15.5     -11.3    -3.2      -1.2     -18
    (d) XNOR2x2 and an inverter             14.6       9.5     -16.1     -17.2    -4.7      -5.0     +0
    (d') Q-output flops                     10.2       11.6    -13.3     -13.2    -5.3      -5.3     +0
    (d'') XNOR2x2 drives the pin            11.8       8.9     -12.0     -10.6    -2.7      -2.0     -18
    (g) BUFx5 pin buffer                    16.1       10.3    -14.2     -13.1    -4.1      -2.3     +0
    (h) XNOR2x1 and an INVx2                15.7       8.9     -13.7     -13.6    -3.6      -2.5     +0
    (e) clock-selected pin                  6.2        5.1     -4.7      -2.2     -0.4      1.0      +0
    (e') clock-selected pin with consensus  3.0        5.5     -3.8      -3.4     0.4       -0.7     +18
    (f) e' with tx_fclk centred             3.0        5.5     -3.8      -3.4     0.4       -0.7     +18

Spread and OCV share are in ps from the lane's leaf buffer, slacks in ps
against the +-10 ps share with 10 ps of uncertainty, SLVT in cells per lane.

- (b) changes nothing: every lane cell is SLVT already.
- (c) The XOR2x2 drives the pin and its 5 fF with 32 ps of slew at SS (limit
  320 ps), but its slow rising arc grows by as much as the buffer took away.
- (d) An inverter after an XNOR pairs the pin's rise and fall, but the gate's
  dependence on its other input stays, and tx_fclk, whose pair alternates,
  moves by up to 10 ps on its own.
- (d') The kit's Q-output flops have no scan twin, and their longer path costs
  more OCV than the spread saves.
- (d'') With the rising flops holding their state inverted the gate is an
  XNOR2x2, which drives the pin with less spread than the XOR.
- (e) and (e') The lane's leaf selects the pin between data set up half a
  cycle earlier by opposite-edge flops, through NAND gates (the kit has no
  MUX2). Without a consensus term, the final gate's inputs cross within
  3.6 ps at SS when both data are 1, which OCV can turn into a glitch; (e')
  adds the term and is hazard-free. Its clock gating margins would be 85 ps
  (hold) and 328 ps (setup) at SS, set by hand with set_data_check, since the
  timer infers none where the gated clock reaches only a port. Sign-off
  would time the pin as clock used as data, and OpenSTA gives such paths no
  reconvergence credit: checked on a small netlist, the shared 31 ps of tree
  at SS (17 ps at FF) would count against the window, so (e') would read
  about -35 ps. Only a clock defined at the lane's leaf would restore the
  credit, and the architecture has no such clock.
- (f) tx_fclk already lies within 0.3 ps of the middle of (e')'s spread; no
  delay cell helped (a) or (d'').

Rows (g) and (h), buffered variants, were added once the first build came
back, as below.

We built (d''), the best lane that sign-off times with the architecture's
clocks, in run flow-056: the rising flops held their state inverted, and the
clock-tree step took out the port buffer so that the XNOR2x2 drove the pin.
Its window improved, but sign-off's electrical check failed it::

    fail port_buffers: 18 ports meet logic with no buffer or pad between: dac_data[0], ...

Every port that switches needs a buffer, so (c) and (d'') are out. Of the
buffered lanes, (g) keeps the RTL and the flops as they were and spreads
least without resting on an inverter counting as a port buffer, so run
flow-058 has the XOR lane with a BUFx5 at each pin. At the top, flow-057 also
showed that the east strip's buffers must stand at the partition pins: placed
freely, their wires from the partition pins ran 1 to 4 um, the pin loads
differed by up to 1.7 fF, and the die pins read -16.1 / -18.2 ps at SS. They
now stand firm in the row of their pin at the partition's edge.

=============================  ===========  ===========  ===========  ===========
run                            setup SS     hold SS      setup FF     hold FF
=============================  ===========  ===========  ===========  ===========
flow-042, XOR and BUFx4f       -15.4        -13.1        -4.0         -2.3
flow-056, XNOR drives the pin  -10.3        -12.1        -1.5         -3.3
flow-058, XOR and BUFx5        -14.5        -13.6        -4.2         -3.0
=============================  ===========  ===========  ===========  ===========

Figures are sign-off's for the partition. flow-056 failed the port buffer
rule and is not a candidate. flow-058 gains 0.9 ps of setup at SS and loses
0.5 ps of hold, against 1.2 ps and 0.1 ps from the table. The window still
misses its share, and flow-058's figures are listed as the fourth attempt's
best.

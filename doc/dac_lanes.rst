DAC lane skew at the pins
=========================

Branch n of Kinglet-DPD drives DAC lane n at the east edge of ``dpd_top``:
16 data pins ``dacN_data[15:0]``, the frame pin ``dacN_frame`` and the
forwarded clock ``tx_fclkN``. The link is DDR. The rising edge of
``tx_fclkN`` carries I and the falling edge Q, and every pin leaves the
partition from a rising-edge flop and a falling-edge flop joined by an XOR,
so a transition after a rising core_clk edge belongs to the clock's rising
edge and one after a falling core_clk edge to its falling edge. The
specification (Budgets, DAC lane skew) requires every data and frame bit to
switch within 25 ps of its tx_fclk edge at the die pins, with OCV.

These notes give the lag and lead of every pin on the routed layouts, as
``make lane-report`` measures them.

Measurement
-----------

The report times both levels flat, the partition's netlist linked into the
top four times, each level with the parasitics extracted from its routed
layout. The constraints are the top's SDC as committed, in func mode, with
every clock propagated. One timing session runs at each corner (SS and FF).

For each pin and each tx_fclk edge we take two figures:

* lag, the latest data transition at the pin less the earliest tx_fclk
  transition of that edge,
* lead, the latest tx_fclk transition less the earliest data transition.

Late paths are derated by 1.05 and early ones by 0.95, as the SDC sets them,
and the clock path that data and tx_fclk share up to the lane's leaf buffer is
credited. Both figures are read from the setup and hold checks against the
SDC's pin window, whose output delays are -25 ps (max) and +25 ps (min)
around each edge. The report takes tx_fclk's 10 ps uncertainty off first, so
lag is the window less the setup slack and lead the window less the hold
slack. A positive lead means that the data switches before its clock edge.

The worst of a lane is the largest lag or lead over its 17 pins and both
edges. It is set beside the 25 ps target. Sign-off deducts the uncertainty
from the window as well, so a lane passes there only within 15 ps. The
own check of the DAC skew reads the same window, but gives only the worst pin
of each lane.

The report writes RST and CSV tables into ``build/reports/``, with every pin
at both edges and both corners. The lane table below is copied from it by
``make lane-doc``. The layouts' run is named with ``REPORT_RUN``,
and the report then checks that the netlists read hold the cell counts of
those runs in the run records.

Results
-------

.. begin of the tables written by make lane-doc

Written by ``make lane-report`` at commit 93e52ca with uncommitted changes,
from the routed layouts of runs flow-108 (dpd_branch, commit 93e52ca) and
flow-109 (dpd_top, commit 93e52ca), at SS and FF, in 280 s.

====  ======  ==========================  ==========================  =========  ==========  ======
lane  corner  lag, ps (pin, edge)         lead, ps (pin, edge)        worst, ps  target, ps  result
====  ======  ==========================  ==========================  =========  ==========  ======
0     SS      24.1 (dac0_data[14], rise)  24.4 (dac0_data[11], fall)  24.4       25          within
0     FF      14.5 (dac0_data[1], fall)   12.1 (dac0_frame, rise)     14.5       25          within
1     SS      24.1 (dac1_data[1], rise)   24.6 (dac1_frame, fall)     24.6       25          within
1     FF      14.5 (dac1_data[1], fall)   12.2 (dac1_frame, rise)     14.5       25          within
2     SS      23.9 (dac2_data[1], fall)   24.7 (dac2_frame, fall)     24.7       25          within
2     FF      14.4 (dac2_data[1], fall)   12.2 (dac2_frame, rise)     14.4       25          within
3     SS      23.4 (dac3_data[1], fall)   25.1 (dac3_frame, fall)     25.1       25          over
3     FF      14.1 (dac3_data[1], fall)   12.6 (dac3_frame, rise)     14.1       25          within
====  ======  ==========================  ==========================  =========  ==========  ======

.. end of the tables written by make lane-doc

At SS lanes 0 to 2 are within the 25 ps target, with 0.3 to 0.6 ps to
spare, and lane 3 is over by 0.1 ps; every lane meets it at FF. At SS the
worst pin of each lane is a lead at the falling edge. The cause of a window
this tight is in the run record "DAC lane in pin rows, and the partition's
clock pin":
the flop, gate and buffer paths of data and tx_fclk are not shared below the
leaf buffer, so 5% OCV on each side costs about 10 ps on about 100 ps of
path, and the XOR's rising output follows a falling input about 11 ps later
with its other input high than with it low.

The two-tap derivative's lanes, on its own layouts (``make taps2-lane-report``,
copied by ``make lane-doc-taps2``):

.. begin of the tables written by make lane-doc-taps2

Written by ``make lane-report`` at commit 82ad5e1 with uncommitted changes,
from the routed layouts of runs flow-112 (dpd_branch-taps2, commit 82ad5e1)
and flow-113 (dpd_top-taps2, commit 82ad5e1), at SS and FF, in 203 s.

====  ======  =========================  ==========================  =========  ==========  ======
lane  corner  lag, ps (pin, edge)        lead, ps (pin, edge)        worst, ps  target, ps  result
====  ======  =========================  ==========================  =========  ==========  ======
0     SS      24.9 (dac0_data[2], rise)  24.5 (dac0_data[12], fall)  24.9       25          within
0     FF      14.8 (dac0_data[2], fall)  12.3 (dac0_data[9], rise)   14.8       25          within
1     SS      24.2 (dac1_data[2], rise)  25.1 (dac1_data[12], fall)  25.1       25          over
1     FF      14.4 (dac1_data[2], fall)  12.7 (dac1_data[9], rise)   14.4       25          within
2     SS      24.4 (dac2_data[5], rise)  24.7 (dac2_data[12], fall)  24.7       25          within
2     FF      14.5 (dac2_data[2], fall)  12.5 (dac2_data[8], rise)   14.5       25          within
3     SS      24.4 (dac3_data[2], rise)  25.1 (dac3_data[12], fall)  25.1       25          over
3     FF      14.5 (dac3_data[2], fall)  12.6 (dac3_data[8], rise)   14.5       25          within
====  ======  =========================  ==========================  =========  ==========  ======

.. end of the tables written by make lane-doc-taps2

Failures
--------

A report that cannot measure fails with a ``lane_report ...: FAIL`` line
and writes no table. This happens when a level has no routed layout, when a
timing session crashes or runs past ``OWN_TIMEOUT``, when the parasitics do
not match the netlist, when a pin has no path from its core_clk edge or is
timed against another clock than its own tx_fclk, and when the tables lack a
pin or a corner. ``make reports-bad`` runs the report on a missing layout and
on a top netlist with the driver of ``dac2_frame`` cut from its pin, and
passes only if both fail.

Not measured
------------

* The platform has one RC corner, and TT is not run.
* Lag and lead take the worse of the rising and the falling data transition
  at each pin. The CSV does not separate them.
* tx_fclk's uncertainty (jitter of the source clock) is outside the figures.

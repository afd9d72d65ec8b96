Latency from the west ports to the DAC pins
===========================================

Every unit of Kinglet-DPD advances once a cycle, so the latency of a lane is
a fixed count of core cycles. The specification (Latency) counts it from the
edge that loads a sample into the west port register (cycle 1) to the edge
that launches its I half at the DAC pins (cycle L), and sets L = 23 on all
four lanes. Lanes 0 and 1 take antenna 0, lanes 2 and 3 antenna 1.

These notes give the count on the routed netlist, the testbench's figure
beside it, and the time in ps on the routed layouts, as ``make
latency-report`` measures them.

Measurement
-----------

The report takes three measurements:

* Cycles on the netlist. The latency bench of the own checks runs on the
  routed top's netlist with the kit's cell models and timing checks off. It
  sets unity gain and a tap-0 coefficient of 1.0, sends one marker sample on
  each antenna and counts the rising edges until the marker's I half is at
  each lane's pins, with the frame bit and ``tx_fclkN`` as they should be.
* Cycles in the testbench. The testbench's workload run on the RTL prints
  ``FIGURE latency_cycles``, the count of its slowest lane.
* Time at the pins. Flat timing of both levels with their extracted
  parasitics, as in the DAC lane report, gives the arrival of the I half at
  each of the lane's 17 data and frame pins after the rising core_clk edge at
  the core_clk pin, with the clock tree, the link flop, its XOR and the east
  buffers in it.

The time in ps is counted from the core_clk edge at the die's core_clk pin
that loads the sample into the west port register. The I half leaves on the
edge L - 1 periods later, so::

    latency = (L - 1) x 1000 ps + A

where A is the arrival at the pins. The earliest figure takes the earliest
pin with early derates (0.95), the latest takes the latest pin with late
derates (1.05). The second table adds the clock arrival at the west port
register (early from its setup paths, late from its hold paths) and the time
from that register's clock pin, which is the latency less the arrival: its
earliest figure subtracts the late arrival and its latest the early one, with
no credit for the shared clock path.

The report writes RST and CSV tables into ``build/reports/``. The tables
below are copied from it by ``make latency-doc``. The run is named with
``REPORT_RUN`` as for the DAC lane report.

Results
-------

.. begin of the tables written by make latency-doc

Written by ``make latency-report`` at commit 13001a7, from the routed layouts
of runs flow-096 (dpd_branch, commit 7bd3a17) and flow-097 (dpd_top, commit
7bd3a17), at SS and FF, in 392 s.

====  ===============  =================  ====================  ====================
lane  cycles, netlist  cycles, testbench  latency at SS, ps     latency at FF, ps
====  ===============  =================  ====================  ====================
0     23               23                 22,375.2 to 22,443.9  22,237.5 to 22,278.2
1     23               23                 22,371.6 to 22,439.7  22,233.6 to 22,273.7
2     23               23                 22,379.5 to 22,448.4  22,241.4 to 22,282.5
3     23               23                 22,380.9 to 22,450.6  22,243.0 to 22,284.5
====  ===============  =================  ====================  ====================

====  ======  =======================  ======================  ===========================
lane  corner  west register clock, ps  I half at the pins, ps  from the register clock, ps
====  ======  =======================  ======================  ===========================
0     SS      337.6 to 392.2           375.2 to 443.9          21,983.1 to 22,106.3
0     FF      214.5 to 249.1           237.5 to 278.2          21,988.4 to 22,063.8
1     SS      337.6 to 392.2           371.6 to 439.7          21,979.5 to 22,102.1
1     FF      214.5 to 249.1           233.6 to 273.6          21,984.5 to 22,059.2
2     SS      320.7 to 375.2           379.5 to 448.4          22,004.3 to 22,127.7
2     FF      194.7 to 227.7           241.4 to 282.4          22,013.7 to 22,087.8
3     SS      320.7 to 375.2           380.9 to 450.6          22,005.7 to 22,129.9
3     FF      194.7 to 227.7           243.0 to 284.5          22,015.3 to 22,089.8
====  ======  =======================  ======================  ===========================

.. end of the tables written by make latency-doc

The netlist and the testbench agree on 23 cycles for every lane, as the
specification requires. At either corner the lanes reach their pins within
about 10 ps of each other. The spread inside a lane, about 80 ps at SS and 45
ps at FF, is the OCV on the clock tree and the difference between pins.

The two-tap derivative's lanes, on its own layouts (``make taps2-latency-report``,
copied by ``make latency-doc-taps2``):

.. begin of the tables written by make latency-doc-taps2

Written by ``make latency-report`` at commit 770966c, from the routed layouts
of runs flow-098 (dpd_branch-taps2, commit 7bd3a17) and flow-099
(dpd_top-taps2, commit 7bd3a17), at SS and FF, in 183 s.

====  ===============  =================  ====================  ====================
lane  cycles, netlist  cycles, testbench  latency at SS, ps     latency at FF, ps
====  ===============  =================  ====================  ====================
0     23               23                 22,423.6 to 22,497.7  22,272.2 to 22,316.2
1     23               23                 22,425.1 to 22,498.9  22,271.0 to 22,314.5
2     23               23                 22,417.1 to 22,489.8  22,264.9 to 22,307.5
3     23               23                 22,434.1 to 22,508.6  22,281.3 to 22,326.3
====  ===============  =================  ====================  ====================

====  ======  =======================  ======================  ===========================
lane  corner  west register clock, ps  I half at the pins, ps  from the register clock, ps
====  ======  =======================  ======================  ===========================
0     SS      382.9 to 443.7           423.6 to 497.7          21,979.9 to 22,114.8
0     FF      217.5 to 252.7           272.2 to 316.2          22,019.5 to 22,098.6
1     SS      382.9 to 443.7           425.1 to 498.9          21,981.4 to 22,116.0
1     FF      217.5 to 252.7           271.0 to 314.5          22,018.2 to 22,096.9
2     SS      385.7 to 449.9           417.1 to 489.8          21,967.2 to 22,104.1
2     FF      216.8 to 252.0           264.9 to 307.5          22,012.8 to 22,090.7
3     SS      385.7 to 449.9           434.1 to 508.6          21,984.2 to 22,122.9
3     FF      216.8 to 252.0           281.3 to 326.3          22,029.2 to 22,109.5
====  ======  =======================  ======================  ===========================

.. end of the tables written by make latency-doc-taps2

Failures
--------

A report that cannot measure fails with a ``latency_report ...: FAIL`` line
and writes no table. This happens when a level has no routed layout, when the
netlist simulation gives no verdict, sees an unknown or wrong value at a lane's
pins or never sees the marker on a lane, when the testbench's workload run
fails or prints no figure, and when a timing session fails as in the DAC lane
report or a lane's pins have no path from the rising core_clk edge. ``make
reports-bad`` runs the report on a netlist with the driver of ``dac2_frame``
cut from its pin, and passes only if it fails.

Not measured
------------

* The netlist simulation has no delays, so the cycle count and the time come
  from different tools. No simulation annotated with the extracted delays was
  run.
* The Q half leaves half a period after the I half and is not timed here.
* The input delay of the west ports before the register, and TT, are left
  out.

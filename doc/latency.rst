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

Written by ``make latency-report`` at commit 5a47eac, from the routed layouts
of runs flow-104 (dpd_branch, commit 5a47eac) and flow-105 (dpd_top, commit
5a47eac), at SS and FF, in 626 s.

====  ===============  =================  ====================  ====================
lane  cycles, netlist  cycles, testbench  latency at SS, ps     latency at FF, ps
====  ===============  =================  ====================  ====================
0     23               23                 22,375.3 to 22,442.9  22,245.0 to 22,285.8
1     23               23                 22,369.4 to 22,435.8  22,238.9 to 22,278.8
2     23               23                 22,378.6 to 22,446.5  22,246.7 to 22,287.8
3     23               23                 22,375.2 to 22,442.8  22,244.7 to 22,285.6
====  ===============  =================  ====================  ====================

====  ======  =======================  ======================  ===========================
lane  corner  west register clock, ps  I half at the pins, ps  from the register clock, ps
====  ======  =======================  ======================  ===========================
0     SS      315.5 to 368.8           375.3 to 442.9          22,006.5 to 22,127.4
0     FF      190.0 to 222.6           245.0 to 285.8          22,022.4 to 22,095.7
1     SS      315.5 to 368.8           369.4 to 435.8          22,000.6 to 22,120.4
1     FF      190.0 to 222.6           238.9 to 278.9          22,016.3 to 22,088.8
2     SS      301.2 to 360.8           378.6 to 446.5          22,017.8 to 22,145.3
2     FF      177.5 to 214.9           246.7 to 287.8          22,031.8 to 22,110.3
3     SS      301.2 to 360.8           375.1 to 442.8          22,014.4 to 22,141.5
3     FF      177.5 to 214.9           244.7 to 285.6          22,029.7 to 22,108.1
====  ======  =======================  ======================  ===========================

.. end of the tables written by make latency-doc

The netlist and the testbench agree on 23 cycles for every lane, as the
specification requires. At either corner the lanes reach their pins within
about 10 ps of each other. The spread inside a lane, about 80 ps at SS and 45
ps at FF, is the OCV on the clock tree and the difference between pins.

The two-tap derivative's lanes, on its own layouts (``make taps2-latency-report``,
copied by ``make latency-doc-taps2``):

.. begin of the tables written by make latency-doc-taps2

Written by ``make latency-report`` at commit 5a47eac, from the routed layouts
of runs flow-106 (dpd_branch-taps2, commit 5a47eac) and flow-107
(dpd_top-taps2, commit 5a47eac), at SS and FF, in 486 s.

====  ===============  =================  ====================  ====================
lane  cycles, netlist  cycles, testbench  latency at SS, ps     latency at FF, ps
====  ===============  =================  ====================  ====================
0     23               23                 22,348.1 to 22,414.2  22,221.0 to 22,259.5
1     23               23                 22,346.1 to 22,411.8  22,218.7 to 22,256.7
2     23               23                 22,349.4 to 22,415.0  22,221.3 to 22,259.5
3     23               23                 22,350.1 to 22,416.5  22,222.9 to 22,261.7
====  ===============  =================  ====================  ====================

====  ======  =======================  ======================  ===========================
lane  corner  west register clock, ps  I half at the pins, ps  from the register clock, ps
====  ======  =======================  ======================  ===========================
0     SS      276.3 to 355.9           348.1 to 414.2          21,992.2 to 22,137.9
0     FF      162.4 to 214.2           220.9 to 259.5          22,006.7 to 22,097.0
1     SS      276.3 to 355.9           346.1 to 411.8          21,990.2 to 22,135.5
1     FF      162.4 to 214.2           218.7 to 256.7          22,004.5 to 22,094.3
2     SS      286.4 to 352.8           349.4 to 415.0          21,996.7 to 22,128.6
2     FF      168.2 to 214.5           221.3 to 259.5          22,006.8 to 22,091.2
3     SS      286.4 to 352.8           350.1 to 416.5          21,997.3 to 22,130.1
3     FF      168.2 to 214.5           222.9 to 261.6          22,008.4 to 22,093.4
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

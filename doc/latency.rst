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

Written by ``make latency-report`` at commit 1fd2d0b with uncommitted changes,
from the routed layouts of runs flow-042 (dpd_branch, commit 75e2595) and
flow-043 (dpd_top, commit 75e2595), at SS and FF, in 411 s.

====  ===============  =================  ====================  ====================
lane  cycles, netlist  cycles, testbench  latency at SS, ps     latency at FF, ps
====  ===============  =================  ====================  ====================
0     23               23                 22,431.4 to 22,510.6  22,265.5 to 22,310.8
1     23               23                 22,435.4 to 22,514.7  22,268.2 to 22,312.8
2     23               23                 22,430.1 to 22,510.2  22,266.0 to 22,311.9
3     23               23                 22,428.3 to 22,506.0  22,263.9 to 22,307.7
====  ===============  =================  ====================  ====================

====  ======  =======================  ======================  ===========================
lane  corner  west register clock, ps  I half at the pins, ps  from the register clock, ps
====  ======  =======================  ======================  ===========================
0     SS      349.2 to 405.7           431.4 to 510.6          22,025.7 to 22,161.4
0     FF      214.2 to 247.6           265.5 to 310.8          22,017.9 to 22,096.5
1     SS      349.2 to 405.7           435.4 to 514.7          22,029.7 to 22,165.5
1     FF      214.2 to 247.6           268.2 to 312.8          22,020.6 to 22,098.6
2     SS      351.2 to 409.9           430.1 to 510.2          22,020.2 to 22,159.0
2     FF      214.3 to 249.4           266.0 to 311.9          22,016.7 to 22,097.6
3     SS      351.2 to 409.9           428.3 to 506.0          22,018.5 to 22,154.8
3     FF      214.3 to 249.4           263.9 to 307.7          22,014.5 to 22,093.4
====  ======  =======================  ======================  ===========================

.. end of the tables written by make latency-doc

The netlist and the testbench agree on 23 cycles for every lane, as the
specification requires. At either corner the lanes reach their pins within
about 10 ps of each other. The spread inside a lane, about 80 ps at SS and 45
ps at FF, is the OCV on the clock tree and the difference between pins.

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

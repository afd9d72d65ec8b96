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

Written by ``make latency-report`` at commit release-1.0-3-g2b55360 with
uncommitted changes, from the routed layouts of runs flow-071 (dpd_branch,
commit 0dcd938) and flow-072 (dpd_top, commit 0dcd938), at SS and FF, in 451
s.

====  ===============  =================  ====================  ====================
lane  cycles, netlist  cycles, testbench  latency at SS, ps     latency at FF, ps
====  ===============  =================  ====================  ====================
0     23               23                 22,410.0 to 22,485.5  22,261.0 to 22,306.0
1     23               23                 22,403.4 to 22,477.7  22,254.2 to 22,298.1
2     23               23                 22,410.8 to 22,486.0  22,261.3 to 22,306.2
3     23               23                 22,410.7 to 22,486.8  22,262.0 to 22,307.3
====  ===============  =================  ====================  ====================

====  ======  =======================  ======================  ===========================
lane  corner  west register clock, ps  I half at the pins, ps  from the register clock, ps
====  ======  =======================  ======================  ===========================
0     SS      337.8 to 406.0           410.0 to 485.5          22,004.1 to 22,147.7
0     FF      211.0 to 254.8           261.0 to 306.0          22,006.3 to 22,095.0
1     SS      337.8 to 406.0           403.4 to 477.7          21,997.4 to 22,139.9
1     FF      211.0 to 254.8           254.2 to 298.1          21,999.5 to 22,087.1
2     SS      336.3 to 398.2           410.8 to 486.1          22,012.6 to 22,149.7
2     FF      203.5 to 244.1           261.3 to 306.2          22,017.3 to 22,102.7
3     SS      336.3 to 398.2           410.7 to 486.8          22,012.5 to 22,150.4
3     FF      203.5 to 244.1           262.0 to 307.3          22,017.9 to 22,103.8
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

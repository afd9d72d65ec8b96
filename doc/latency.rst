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

Written by ``make latency-report`` at commit 4e8adfb, from the routed layouts
of runs flow-087 (dpd_branch, commit 8600d83) and flow-088 (dpd_top, commit
8600d83), at SS and FF, in 367 s.

====  ===============  =================  ====================  ====================
lane  cycles, netlist  cycles, testbench  latency at SS, ps     latency at FF, ps
====  ===============  =================  ====================  ====================
0     23               23                 22,376.2 to 22,445.5  22,233.5 to 22,273.5
1     23               23                 22,372.5 to 22,441.2  22,229.6 to 22,268.9
2     23               23                 22,390.9 to 22,462.5  22,246.1 to 22,287.8
3     23               23                 22,384.6 to 22,455.8  22,241.8 to 22,283.4
====  ===============  =================  ====================  ====================

====  ======  =======================  ======================  ===========================
lane  corner  west register clock, ps  I half at the pins, ps  from the register clock, ps
====  ======  =======================  ======================  ===========================
0     SS      280.6 to 330.2           376.2 to 445.5          22,046.0 to 22,164.8
0     FF      172.1 to 199.8           233.5 to 273.4          22,033.6 to 22,101.3
1     SS      280.6 to 330.2           372.6 to 441.2          22,042.3 to 22,160.6
1     FF      172.1 to 199.8           229.6 to 268.9          22,029.8 to 22,096.8
2     SS      278.0 to 328.7           390.9 to 462.5          22,062.2 to 22,184.6
2     FF      171.6 to 204.3           246.1 to 287.8          22,041.7 to 22,116.2
3     SS      278.0 to 328.7           384.6 to 455.8          22,055.9 to 22,177.8
3     FF      171.6 to 204.3           241.8 to 283.4          22,037.5 to 22,111.8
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

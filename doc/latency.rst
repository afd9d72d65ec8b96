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

Written by ``make latency-report`` at commit 93e52ca with uncommitted changes,
from the routed layouts of runs flow-108 (dpd_branch, commit 93e52ca) and
flow-109 (dpd_top, commit 93e52ca), at SS and FF, in 352 s.

====  ===============  =================  ====================  ====================
lane  cycles, netlist  cycles, testbench  latency at SS, ps     latency at FF, ps
====  ===============  =================  ====================  ====================
0     23               23                 22,346.9 to 22,411.6  22,218.8 to 22,256.2
1     23               23                 22,343.7 to 22,407.6  22,215.2 to 22,252.1
2     23               23                 22,345.7 to 22,409.7  22,216.9 to 22,253.9
3     23               23                 22,347.4 to 22,412.0  22,219.2 to 22,256.6
====  ===============  =================  ====================  ====================

====  ======  =======================  ======================  ===========================
lane  corner  west register clock, ps  I half at the pins, ps  from the register clock, ps
====  ======  =======================  ======================  ===========================
0     SS      291.1 to 342.2           346.9 to 411.6          22,004.7 to 22,120.5
0     FF      171.2 to 200.8           218.8 to 256.2          22,018.0 to 22,085.0
1     SS      291.1 to 342.2           343.7 to 407.6          22,001.5 to 22,116.5
1     FF      171.2 to 200.8           215.2 to 252.1          22,014.4 to 22,080.9
2     SS      280.2 to 343.3           345.7 to 409.7          22,002.5 to 22,129.5
2     FF      164.2 to 200.9           216.9 to 253.9          22,016.0 to 22,089.6
3     SS      280.2 to 343.3           347.4 to 412.0          22,004.1 to 22,131.8
3     FF      164.2 to 200.9           219.2 to 256.6          22,018.2 to 22,092.3
====  ======  =======================  ======================  ===========================

.. end of the tables written by make latency-doc

The netlist and the testbench agree on 23 cycles for every lane, as the
specification requires. At either corner the lanes reach their pins within
about 10 ps of each other. The spread inside a lane, about 65 ps at SS and 37
ps at FF (61 and 36 ps in the derivative), is the OCV on the clock tree and
the difference between pins.

The two-tap derivative's lanes, on its own layouts (``make taps2-latency-report``,
copied by ``make latency-doc-taps2``):

.. begin of the tables written by make latency-doc-taps2

Written by ``make latency-report`` at commit 82ad5e1 with uncommitted changes,
from the routed layouts of runs flow-112 (dpd_branch-taps2, commit 82ad5e1)
and flow-113 (dpd_top-taps2, commit 82ad5e1), at SS and FF, in 262 s.

====  ===============  =================  ====================  ====================
lane  cycles, netlist  cycles, testbench  latency at SS, ps     latency at FF, ps
====  ===============  =================  ====================  ====================
0     23               23                 22,319.7 to 22,381.4  22,205.1 to 22,241.0
1     23               23                 22,317.6 to 22,378.5  22,202.7 to 22,237.9
2     23               23                 22,325.0 to 22,386.6  22,208.9 to 22,244.8
3     23               23                 22,321.0 to 22,382.8  22,206.4 to 22,242.4
====  ===============  =================  ====================  ====================

====  ======  =======================  ======================  ===========================
lane  corner  west register clock, ps  I half at the pins, ps  from the register clock, ps
====  ======  =======================  ======================  ===========================
0     SS      274.2 to 323.5           319.7 to 381.4          21,996.2 to 22,107.2
0     FF      160.8 to 187.8           205.1 to 241.0          22,017.4 to 22,080.3
1     SS      274.2 to 323.5           317.6 to 378.5          21,994.0 to 22,104.3
1     FF      160.8 to 187.8           202.7 to 237.9          22,014.9 to 22,077.1
2     SS      268.5 to 330.2           325.0 to 386.6          21,994.8 to 22,118.1
2     FF      156.4 to 190.9           208.9 to 244.8          22,018.0 to 22,088.4
3     SS      268.5 to 330.2           321.0 to 382.8          21,990.9 to 22,114.4
3     FF      156.4 to 190.9           206.4 to 242.4          22,015.5 to 22,086.0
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

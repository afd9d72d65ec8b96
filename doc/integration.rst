Integration notes
=================

Kinglet-DPD is delivered as one hard block, ``dpd_top``, in ASAP7 with a
1.0 GHz core clock. Four copies of the branch partition ``dpd_branch`` stand
inside it as strips stacked along the east edge, branch 0 northmost, and the
top's own logic (input stage, observation receivers, capture and correlation
memories, AHB-Lite slave) fills the west part. Antenna samples enter on the
west edge. The four DAC links and the two observation links are on the east
edge, and the clocks, resets, scan ports and the AHB-Lite slave on the north
edge. The south edge has no pins. The crest-factor stage abuts the west edge
and the on-die DACs the east edge, so the west and east pins face them.

These notes give what the chip needs around the block. Port behaviour and the
register map are in the interface description (Top ports, AHB-Lite slave), and
the reasons for the sizes and budgets in the specification (Floorplan,
Budgets). The block is not signed off (see Open items).

Every figure taken from a layout names its run. The tables between the marker
comments are written from the last routed layouts by ``make pin-map
scan-chains REPORT_RUN="..."`` and copied here by ``make integration-doc``.
The other figures name the run and the check that gave them, and will be
measured again on the released layouts.

Outline and pins
----------------

The die is about twice as wide as tall. The partitions stand at one x with
narrow channels between them, and the top routes its nets across them on M6
and M7. The east strip holds the DAC port buffers and the two observation
receivers. How the outline was found is in the run record "Outline of about
2:1".

Each DAC lane stands level with its partition's east pins, with ``tx_fclkN``
and ``dacN_frame`` between data bits 8 and 7. Observation link 0 enters beside
the channel between branches 0 and 1, and link 1 beside the channel between
branches 2 and 3. The scan ports of chains 11 and 12 sit at the east end of
the north edge, above the receivers whose flops they reach. Antenna 0 is above
antenna 1 on the west edge.

.. begin of the tables written by make pin-map-dpd_top

Written by ``make pin-map-dpd_top`` at commit 93e52ca with uncommitted
changes, from the routed layout of run flow-109 (dpd_top, commit 93e52ca), in
2 s.

========================  =============================================
item                      value
========================  =============================================
die                       432.000 x 216.000 um, 93,312 um2, aspect 2.00
partition                 235.000 x 50.000 um
channels, north to south  4.000, 4.000, 4.000 um
north and south margins   1.840 and 2.160 um
east strip                11.672 um, partition edge to die edge
========================  =============================================

=============  ==================  ==================  ===========
instance       lower left, um      upper right, um     orientation
=============  ==================  ==================  ===========
``u_branch0``  (185.328, 164.160)  (420.328, 214.160)  R0 (N)
``u_branch1``  (185.328, 110.160)  (420.328, 160.160)  R0 (N)
``u_branch2``  (185.328, 56.160)   (420.328, 106.160)  R0 (N)
``u_branch3``  (185.328, 2.160)    (420.328, 52.160)   R0 (N)
=============  ==================  ==================  ===========

Signal pins by edge, each edge from its north or west end. The first and last
coordinates are the centres of the first and last bit of the range as written.

=====  ====================  =====  =====  ==================  ==================  ==============
edge   pins                  count  layer  first, um           last, um            pitch, um
=====  ====================  =====  =====  ==================  ==================  ==============
north  ``hclk``              1      M5     (9.996, 215.958)
north  ``hresetn``           1      M5     (11.196, 215.958)
north  ``hsel``              1      M5     (12.396, 215.958)
north  ``htrans[1:0]``       2      M5     (13.644, 215.958)   (14.844, 215.958)   1.200
north  ``hwrite``            1      M5     (16.044, 215.958)
north  ``hsize[2:0]``        3      M5     (17.244, 215.958)   (19.644, 215.958)   1.200
north  ``hburst[2:0]``       3      M5     (20.892, 215.958)   (23.292, 215.958)   1.200
north  ``hprot[3:0]``        4      M5     (24.492, 215.958)   (28.140, 215.958)   1.200 to 1.248
north  ``hready``            1      M5     (29.340, 215.958)
north  ``haddr[31:0]``       32     M5     (30.540, 215.958)   (67.980, 215.958)   1.200 to 1.248
north  ``hwdata[31:0]``      32     M5     (69.180, 215.958)   (106.620, 215.958)  1.200 to 1.248
north  ``hrdata[31:0]``      32     M5     (107.868, 215.958)  (145.308, 215.958)  1.200 to 1.248
north  ``hreadyout``         1      M5     (146.508, 215.958)
north  ``hresp``             1      M5     (147.708, 215.958)
north  ``irq``               1      M5     (148.908, 215.958)
north  ``scan_en``           1      M5     (150.108, 215.958)
north  ``scan_mode``         1      M5     (151.356, 215.958)
north  ``scan_in[10:0]``     11     M5     (152.556, 215.958)  (164.604, 215.958)  1.200 to 1.248
north  ``scan_out[10:0]``    11     M5     (165.852, 215.958)  (177.900, 215.958)  1.200 to 1.248
north  ``rst_n``             1      M5     (179.100, 215.958)
north  ``core_clk``          1      M5     (180.348, 215.958)
north  ``scan_in[12:11]``    2      M5     (427.020, 215.958)  (422.988, 215.958)  4.032
north  ``scan_out[12:11]``   2      M5     (428.988, 215.958)  (425.004, 215.958)  3.984
east   ``dac0_data[15:8]``   8      M4     (431.958, 193.644)  (431.958, 189.948)  0.528
east   ``tx_fclk0``          1      M4     (431.958, 189.420)
east   ``dac0_frame``        1      M4     (431.958, 188.892)
east   ``dac0_data[7:0]``    8      M4     (431.958, 188.364)  (431.958, 184.668)  0.528
east   ``fb_clk0``           1      M4     (431.958, 167.580)
east   ``obs0_valid``        1      M4     (431.958, 166.908)
east   ``obs0_data[15:0]``   16     M4     (431.958, 166.284)  (431.958, 156.780)  0.624 to 0.672
east   ``dac1_data[15:8]``   8      M4     (431.958, 139.644)  (431.958, 135.948)  0.528
east   ``tx_fclk1``          1      M4     (431.958, 135.420)
east   ``dac1_frame``        1      M4     (431.958, 134.892)
east   ``dac1_data[7:0]``    8      M4     (431.958, 134.364)  (431.958, 130.668)  0.528
east   ``dac2_data[15:8]``   8      M4     (431.958, 85.644)   (431.958, 81.948)   0.528
east   ``tx_fclk2``          1      M4     (431.958, 81.420)
east   ``dac2_frame``        1      M4     (431.958, 80.892)
east   ``dac2_data[7:0]``    8      M4     (431.958, 80.364)   (431.958, 76.668)   0.528
east   ``fb_clk1``           1      M4     (431.958, 59.580)
east   ``obs1_valid``        1      M4     (431.958, 58.908)
east   ``obs1_data[15:0]``   16     M4     (431.958, 58.284)   (431.958, 48.780)   0.624 to 0.672
east   ``dac3_data[15:8]``   8      M4     (431.958, 31.644)   (431.958, 27.948)   0.528
east   ``tx_fclk3``          1      M4     (431.958, 27.420)
east   ``dac3_frame``        1      M4     (431.958, 26.892)
east   ``dac3_data[7:0]``    8      M4     (431.958, 26.364)   (431.958, 22.668)   0.528
west   ``ant0_tvalid``       1      M4     (0.042, 195.996)
west   ``ant0_tready``       1      M4     (0.042, 193.404)
west   ``ant0_tdata[31:0]``  32     M4     (0.042, 190.812)    (0.042, 110.604)    2.544 to 2.592
west   ``frame_sync``        1      M4     (0.042, 108.012)
west   ``ant1_tvalid``       1      M4     (0.042, 105.420)
west   ``ant1_tready``       1      M4     (0.042, 102.828)
west   ``ant1_tdata[31:0]``  32     M4     (0.042, 100.236)    (0.042, 19.980)     2.544 to 2.592
=====  ====================  =====  =====  ==================  ==================  ==============

=======  ======  =====  ======  =========  =========  =========  ===========  =========  ====================
pin      use     layer  straps  direction  width, um  first      last         pitch, um  length
=======  ======  =====  ======  =========  =========  =========  ===========  =========  ====================
``VDD``  power   M9     60      vertical   2          x = 5.480  x = 430.280  7.200      y = 1.071 to 215.280
``VSS``  ground  M9     60      vertical   2          x = 1.880  x = 426.680  7.200      y = 0.880 to 214.929
=======  ======  =====  ======  =========  =========  =========  ===========  =========  ====================

Sign-off of this layout gives a static drop of 1.33% (9.3 mV) against the
level's share of 2.5%, and its drop check passed.

.. end of the tables written by make pin-map-dpd_top

Partition
~~~~~~~~~

The partition's pins matter to the hand-off views and to anyone who places
the partition again. Its clock pin is on M5 in the middle of its north edge,
its DAC link on its east edge in the order of the die's pins, and every other
pin on its west edge in data-flow order. Its supply pins are its own M5 straps,
which the top's M6 straps cross.

.. begin of the tables written by make pin-map-dpd_branch

Written by ``make pin-map-dpd_branch`` at commit 93e52ca with uncommitted
changes, from the routed layout of run flow-108 (dpd_branch, commit 93e52ca),
in 2 s.

====  ============================================
item  value
====  ============================================
die   235.000 x 50.000 um, 11,750 um2, aspect 4.70
====  ============================================

Signal pins by edge, each edge from its north or west end. The first and last
coordinates are the centres of the first and last bit of the range as written.

=====  =====================  =====  =====  =================  =================  ==============
edge   pins                   count  layer  first, um          last, um           pitch, um
=====  =====================  =====  =====  =================  =================  ==============
north  ``core_clk``           1      M5     (116.220, 49.958)
east   ``dac_data[15:8]``     8      M4     (234.958, 29.484)  (234.958, 25.788)  0.528
east   ``tx_fclk``            1      M4     (234.958, 25.260)
east   ``dac_frame``          1      M4     (234.958, 24.732)
east   ``dac_data[7:0]``      8      M4     (234.958, 24.204)  (234.958, 20.508)  0.528
west   ``in_valid``           1      M4     (0.042, 47.916)
west   ``in_frame``           1      M4     (0.042, 47.724)
west   ``in_data[31:0]``      32     M4     (0.042, 47.484)    (0.042, 40.668)    0.192 to 0.240
west   ``cfg_valid``          1      M4     (0.042, 40.428)
west   ``cfg_op[1:0]``        2      M4     (0.042, 40.188)    (0.042, 39.996)    0.192
west   ``cfg_data[71:0]``     72     M4     (0.042, 39.756)    (0.042, 24.108)    0.192 to 0.240
west   ``cfg_addr[7:0]``      8      M4     (0.042, 23.916)    (0.042, 22.332)    0.192 to 0.240
west   ``peaking``            1      M4     (0.042, 22.140)
west   ``rst_n``              1      M4     (0.042, 21.900)
west   ``scan_en``            1      M4     (0.042, 21.708)
west   ``scan_in[1:0]``       2      M4     (0.042, 21.468)    (0.042, 21.276)    0.192
west   ``tap_valid``          1      M4     (0.042, 21.036)
west   ``tap_peaking[31:0]``  32     M4     (0.042, 20.796)    (0.042, 13.980)    0.192 to 0.240
west   ``tap_input[31:0]``    32     M4     (0.042, 13.740)    (0.042, 6.924)     0.192 to 0.240
west   ``tap_index[17:0]``    18     M4     (0.042, 6.732)     (0.042, 2.940)     0.192 to 0.240
west   ``tap_frame``          1      M4     (0.042, 2.748)
west   ``scan_out[1:0]``      2      M4     (0.042, 2.508)     (0.042, 2.316)     0.192
west   ``out_enable``         1      M4     (0.042, 2.076)
=====  =====================  =====  =====  =================  =================  ==============

=======  ======  =====  ======  =========  =========  =========  ===========  =========  ===================
pin      use     layer  straps  direction  width, um  first      last         pitch, um  length
=======  ======  =====  ======  =========  =========  =========  ===========  =========  ===================
``VDD``  power   M5     87      vertical   0.12       x = 1.572  x = 233.772  2.700      y = 0.000 to 50.000
``VSS``  ground  M5     87      vertical   0.12       x = 1.380  x = 233.580  2.700      y = 0.000 to 50.000
=======  ======  =====  ======  =========  =========  =========  ===========  =========  ===================

Sign-off of this layout gives a static drop of 0.17% (1.2 mV) against the
level's share of 0.5%, and its drop check passed.

.. end of the tables written by make pin-map-dpd_branch

Clocks
------

All four clocks enter on pins of the block, and ``tx_fclk0`` to ``tx_fclk3``
leave with their links. Timing is signed off at SS (0.63 V, 100 C) with 5%
OCV and at FF for hold, with 30 ps setup and 10 ps hold uncertainty on the
input clocks and 10 ps on ``tx_fclkN`` (specification, Clocks and modes).

===============  ==============================  ==========================================
clock            source                          at the pins
===============  ==============================  ==========================================
``core_clk``     north pin, chip PLL, 1.0 GHz    main clock of the core domain
``tx_fclkN``     east pins, made in partition N  DDR, the rising edge carries I and the
                 from ``core_clk``               falling edge Q, low while the core is in
                                                 reset
``fb_clkN``      east pins, observation ADCs,    asynchronous to ``core_clk``, and must
                 1.0 GHz nominal                 stay within 2,000 ppm of it, so that a
                                                 capture of 1,024 slots holds at most
                                                 one re-centring
``hclk``         north pin, AHB fabric, 250 MHz  asynchronous to the others
===============  ==============================  ==========================================

The clock trees as achieved:

==================  ==============================================  ==============  ==============================
clock               figure                                          limit           source
==================  ==============================================  ==============  ==============================
``core_clk``        insertion to every flop of the top and the      600 ps, 100 ps  own clock-tree check, runs
                    partitions 377.7 ps at SS and 237.5 ps at FF,                   flow-108 and flow-109
                    skew 92.7 ps at SS and 57.4 ps at FF
``tx_fclkN``        data and frame bits within 24.4 to 25.1 ps of   25 ps           lane report, runs flow-108 and
                    their clock edge at SS and 14.1 to 14.5 ps at                   flow-109 (DAC lane skew at the
                    FF, worst pin of each lane                                      pins, Results)
``tx_fclkN``        falls 359.2 (early) to 424.6 ps (late) after                    latency report's log, runs
                    the falling ``core_clk`` edge at the                            flow-108 and flow-109 (late
                    ``core_clk`` pin at SS, 223.1 to 263.6 ps at                    per lane at SS: 423.3, 419.1,
                    FF, derates included                                            421.6, 424.6 ps)
``dacN_*`` pins     I half 343.7 to 412.0 ps after its                              latency report, runs flow-108
                    ``core_clk`` edge at the pin at SS, 215.2 to                    and flow-109 (Latency from the
                    256.6 ps at FF                                                  west ports to the DAC pins,
                                                                                    Results)
``fb_clk0``         77.6 to 156.8 ps, skew 79.2 ps at SS, 40.7 to                   the flow's final clock report
                    92.6 ps, skew 51.9 ps at FF                                     of run flow-109
``fb_clk1``         76.9 to 171.8 ps, skew 94.9 ps at SS, 40.5 to                   the flow's final clock report
                    100.1 ps, skew 59.7 ps at FF                                    of run flow-109
``hclk``            130.9 to 153.8 ps, skew 22.9 ps at SS, 76.2 to                  the flow's final clock report
                    91.8 ps, skew 15.6 ps at FF                                     of run flow-109
==================  ==============================================  ==============  ==============================

The ``core_clk`` figures are flat, the partitions' netlists linked into the
top's, and include the partitions' own trees. The ``tx_fclkN`` fall came from
release 1.1's final timing until release 2.0 (472.1 to 480.8 ps, late); the
latency report now measures it on each layout, from the capture clock of the
DAC pins' falling-edge checks. The top's registers are
balanced to the partition flops' arrival, not to the partition clock pins, so
that the skew holds across the whole domain.

Port budgets
------------

Budgets of the core and AHB ports count from the clock edge as the block's
registers see it (the registers' mean clock arrival), so the chip does not
need the block's insertion delay. The observation and DAC windows count from
the clock at the pins. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output loaded by 5 fF, in both modes. The timing views of the hand-off
are written without the driving cell, which would otherwise be counted into
every arc.

In func mode ``scan_en`` and ``scan_mode`` are held low:

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - ports
     - clock
     - input delay, ps
     - output delay, ps
   * - ``antN_tdata``, ``antN_tvalid``, ``frame_sync``
     - ``core_clk``
     - 0 to 450
     -
   * - ``antN_tready``
     - ``core_clk``
     -
     - 0 to 450
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hwdata``, ``hready``
     - ``hclk``
     - 0 to 2,000
     -
   * - ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - ``hclk``
     -
     - 0 to 2,000
   * - ``scan_en``, ``scan_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``core_clk``
     - 0 to 50
     - 0 to 50
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``hclk``
     - 0 to 50
     - 0 to 50
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``fb_clk0``
     - 0 to 50
     - 0 to 50
   * - ``scan_in[12]``, ``scan_out[12]``
     - ``fb_clk1``
     - 0 to 50
     - 0 to 50
   * - ``rst_n``, ``hresetn``
     - ``core_clk``, ``hclk``
     - 0, and at most 1,000 to the synchronisers with no hold check
     -
   * - ``obsN_data``, ``obsN_valid``
     - ``fb_clkN`` at the pin, both edges
     - 150 to 350 after each edge, so stable 150 before and after the next
     -
   * - ``dacN_data``, ``dacN_frame``
     - ``tx_fclkN`` at the pin, both edges
     -
     - -25 (setup) and +25 (hold), a window of 25 either side of each edge
   * - ``tx_fclkN``
     - ``core_clk``, both edges
     -
     - 0 to 450

In shift mode (see Scan) every input takes 0 to 3,000 ps and every output 0
to 3,000 ps against the clock of its registers. That is ``core_clk`` for the
antenna, scan, reset and DAC ports and ``tx_fclkN``, ``hclk`` for the AHB
port, ``fb_clkN`` for the observation links, and each chain's own clock for
the scan ports of chains 10 to 12.

Sign-off deducts ``tx_fclkN``'s 10 ps of uncertainty from the DAC window, so
a lane passes there within 15 ps. Of those, the partition takes 10 ps (its
own DAC ports stand at -20 and +20 ps against its ``tx_fclk`` pin) and the
east strip 5 ps (specification, Budgets, DAC lane skew). The partition's other
ports are registered on both sides, and the top's registers leave them 400 ps
of each cycle in func mode (inputs 20 to 400 ps, outputs 0 to 400 ps, scan
inputs 0 to 50 ps) and 0 to 3,000 ps in shift mode.

Sign-off's slack check on the release 4.3 layout (run flow-109, with the
partition of run flow-108 through its timing views) meets every budget above
except these:

==========  ======  =============================  =============================
mode        corner  setup                          hold
==========  ======  =============================  =============================
func        SS      -8.51 ps, ``dac1_data[10]``,   -9.02 ps, ``dac3_data[11]``,
                    68 of 118 ends                 68 of 118 ends
func        TT      -2.05 ps, 68 ends              -0.16 ps, 3 ends
func        FF      met                            met
==========  ======  =============================  =============================

Every other port of both modes meets at SS, TT and FF. Sign-off times the top
through the partition's Liberty views and the memories through their typical
views, so the figures on paths that touch a memory are estimates (see SRAM
models).

Power
-----

The block has one supply, VDD with its ground VSS, at 0.7 V nominal and
0.63 V at SS. Its supply pins are the M9 straps of the top's pin map above,
which run the whole height of the die. The grids:

==========  ========  ==========================  ==========  ==========
level       layers    use                         width, um   pitch, um
==========  ========  ==========================  ==========  ==========
top         M1, M2    rails along the rows        0.018       0.54
top         M5        straps over the top's rows  0.12        10.8, and one
                                                              more pair in the
                                                              east strip
top         M6        straps                      0.288       5.4
top         M7        straps that carry M6 up     0.544       21.6
top         M8, M9    mesh, M9 is the pins        2.0         7.2
partition   M1, M2    rails along the rows        0.018       0.54
partition   M5        straps, which are the pins  0.12        2.7
==========  ========  ==========================  ==========  ==========

Each partition takes its supply from the top's M6 straps where they cross its
M5 pins. One M7 pair stands over the east strip, whose port buffers and
receivers would otherwise draw their current along M6 and the rails. The memories' M4 rails join the M5 straps that cross them, in both
levels. The partition's straps are this dense because at twice their pitch its
rails dropped 0.64% of the supply against its 0.5% share.

The static drop is held to 3% a rail, shared as 0.5% inside a partition and
2.5% at the top, because the drops of the two levels add. Sign-off takes the
table macros at 2.5 mW and the top's memories at 4 mW. The partition is fed
over its M5 pins. The top is fed from supply bumps on M9: 16 um pads, which
sign-off takes as feed points 2 um apart along every M9 strap of the pad's net
under it. Each net has a bump every 43.2 um in x and y, and the rows of the two
nets are staggered by half a pitch. ``make bumps-table`` prints the plan from
the routed top DEF; for the release layout it printed:

=====  ====  ============================================================
net    rows  bump centres
=====  ====  ============================================================
VDD    5     x 5.48 to 394.28 um every 43.2 um; y 10.8, 54.0, 97.2,
             140.4, 183.6 um
VSS    5     x 23.48 to 412.28 um every 43.2 um; y 32.4, 75.6, 118.8,
             162.0, 205.2 um
=====  ====  ============================================================

The chip's bumps must stand over straps of their own net at this pitch or
closer, with pads at least this wide, for the top's figure below to hold.

==========  ====================================  ============  ===========
level       static drop                           share         run
==========  ====================================  ============  ===========
partition   0.17% (1.2 mV)                        0.5%          flow-108
top         1.33% (9.3 mV), fed from the bumps    2.5%          flow-109
==========  ====================================  ============  ===========

The figures are from the whole sign-off runs of the release.

Scan
----

The block has 13 scan chains, each on one clock, and each starting with its
falling-edge flops. ``scan_in[n]`` feeds chain n and ``scan_out[n]`` ends it.
Partition n holds chains 2n and 2n+1 (its own chains 0 and 1), and the reset
synchronisers' flops are on no chain.

==========  ===========  =============  ==============================
mode        ``scan_en``  ``scan_mode``  clocks
==========  ===========  =============  ==============================
func        0            0              as in Clocks
shift       1            1              every clock pin at 100 MHz from
                                        the tester
==========  ===========  =============  ==============================

``scan_mode`` passes every reset past its synchroniser to the tester, and
must be low in func mode. The own scan check shifts a random pattern through
every chain with ``rst_n`` and ``hresetn`` held high, and sees each bit leave
after exactly its chain's length. Chain lengths from the released netlists:

.. begin of the tables written by make scan-chains

Written by ``make scan-chains`` at commit 93e52ca with uncommitted changes,
from the routed netlists of runs flow-108 (dpd_branch, commit 93e52ca) and
flow-109 (dpd_top, commit 93e52ca), in 7 s.

=====  ============  ==========  =====  ==================  ========================
chain  clock         level       flops  falling-edge flops  scan_out against scan_in
=====  ============  ==========  =====  ==================  ========================
0      ``core_clk``  dpd_branch  2,027  18                  inverting
1      ``core_clk``  dpd_branch  2,027  0                   inverting
2      ``core_clk``  dpd_branch  2,027  18                  inverting
3      ``core_clk``  dpd_branch  2,027  0                   inverting
4      ``core_clk``  dpd_branch  2,027  18                  inverting
5      ``core_clk``  dpd_branch  2,027  0                   inverting
6      ``core_clk``  dpd_branch  2,027  18                  inverting
7      ``core_clk``  dpd_branch  2,027  0                   inverting
8      ``core_clk``  dpd_top     1,741  0                   inverting
9      ``core_clk``  dpd_top     1,740  0                   not inverting
10     ``hclk``      dpd_top     109    0                   inverting
11     ``fb_clk0``   dpd_top     608    17                  not inverting
12     ``fb_clk1``   dpd_top     608    17                  not inverting
=====  ============  ==========  =====  ==================  ========================

The chains hold 21,022 flops in all.

.. end of the tables written by make scan-chains

A chain whose ``scan_out`` is inverting returns the complement of what was
shifted in, because the kit's scan flops have an inverting output and the
chain holds an odd number of inversions.

Release 2.1 keeps these chains. Its two new registers (``status[5]`` and
``irq_enable[5]``, spare flops ``spare_g31_SDFHx1_16`` and
``spare_g26_SDFHx1_16``) are on no chain: they load their functional D in
shift too, and their outputs reach ``irq_level`` and bit 5 of the bus
response, which are on chains. A pattern set for release 2.0 is therefore not
valid on release 2.1 as it stands. The test program treats the two as
non-scan flops, holds ``rst_n`` low in the last shift cycle of each pattern,
which clears both through D, and is simulated again on the release 2.1
netlist. The project holds no pattern set, so this was not run.

Resets
------

Both reset pins are active low and may assert at any time. Each is
synchronised into its own domain, asserted at once and released through two
flops, and all other logic resets synchronously from the synchronised copy,
because the kit's scan flops have no asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - domain
     - reset
     - rule
   * - core, ``core_clk``
     - ``rst_n``
     - Held for at least 32 ``core_clk`` cycles with the clock running, so
       that zero samples fill the pipeline. ``antN_tready`` is low from the
       first edge and every lane sends zero once its last sample is out. The
       lane flops have no reset value, so a four-state simulation of the
       block must start them from a two-state value.
   * - partitions
     - ``rst_n``, from the top's core synchroniser
     - Synchronous in the partition.
   * - observation link N, ``fb_clkN``
     - ``rst_n`` or the link's soft reset bit
     - Each receiver has its own synchroniser. After release its writer starts
       on the next ``fb_clkN`` cycles and its reader centres the FIFO again.
   * - AHB, ``hclk``
     - ``hresetn``
     - A pending access is abandoned and ``hreadyout`` returns high. The core
       domain is not affected.

The SDC bounds each reset pin to one core cycle (1,000 ps in func mode) to its
synchronisers and checks no hold from it. Sign-off's recovery and removal
checks on run flow-072 met. What a reset of one domain does to
the others, and to an access in flight, is in the specification (Resets) and
the interface description (Resets during an access).

SRAM models
-----------

The block holds 37 macros of the kit, none with a layout of its own:

======================  ======  ===============================  ===================
macro                   count   use                              clocks
======================  ======  ===============================  ===================
``fakeregfile_128x64``  32      tables, eight in each partition  ``core_clk`` (read
                                                                 and write)
``fakeram_256x128``     4       capture memory, at the top       ``core_clk``
``fakeram7_256x256``    1       correlation memory, at the top   ``core_clk``
======================  ======  ===============================  ===================

Their views are stand-ins:

* Timing. Each Liberty view is typical only (0.7 V, 25 C). The SDC of each
  level uses it at every corner with 10% on its own delays (0.90 early, 1.10
  late). Every slack on a path that starts or ends at a memory, and the
  memories' 50 ps input hold, is therefore an estimate.
* Layout. The LEF is an abstract with pins and obstructions. The kit has no
  GDS, so each macro is an empty cell in the block's GDS.
* Power. Sign-off adds 2.5 mW for each table macro and 4 mW for each top
  memory, so the static drop figures are estimates as well.
* Simulation. The kit's models write by OR into the old word, and its register
  file model has one port, so the benches and gate-level runs use models of
  our own with whole-word writes.

The partition is timed at the top through its own Liberty views (SS, TT and
FF), which carry its 5% OCV in every arc. Sign-off's top-level slack is read
through that abstract model, and the own flat timing, with the partition's
netlist and parasitics linked in, is the cross-check (Own sign-off checks).

Release 1.2
-----------

Release 1.2 is an ECO of release 1.1 with two changes that the chip sees:

* The DAC samples range from -32767 to 32767 on every lane. Release 1.1 could
  drive code -32768 on negative saturation (specification, Tap unit).
* REVISION at 0x0054 reads 1, where release 1.x has no register and reads
  zero, so firmware can tell which range a block drives (interface
  description, Registers).

Nothing changed at any pin. Sign-off's frozen comparison of each ECO layout
with the released DEF finds the pins, pin order, outline, clock tree and the
place of every start cell unchanged (runs flow-077 and flow-078), and the
partition's LEF abstract is the same byte for byte. The timing views differ
from release 1.1's by at most 0.01 ps in a few tables, and by the ten new
cells' 1.2 um2 of area and their leakage, and the DAC windows are release
1.1's to the femtosecond. ``make eco`` writes the revision's hand-off views into
``build/eco/tree/build/handoff/`` with their manifest.

Release 1.x has no spare cells, so the ECO placed new cells on free sites and
changed the base layers. A later change that must keep the base layers (a
metal-only ECO) needs spare cells, which only a new base release can add:
release 2.0 is that release.

Release 2.0
-----------

Release 2.0 is a new base release, built by ``make signoff`` from sources
that hold release 1.2's function, with spare cells and a REVISION number that
a change in the metal layers alone can set. For the chip:

* Pins, pin order and outline are release 1.1's (and 1.2's) at both levels:
  ``make pins-LEVEL`` compared the die area and every pin's direction, layer,
  shape, place and orientation, and the order along each edge, with release
  1.1's routed DEFs (runs flow-073 and flow-074, the sha256 of each in the
  release 1.2 run record): 230 pins of the partition and 325 of the top, the
  same. The placed block needs no change.
* Function: release 1.2's. The DAC samples range from -32767 to 32767 and
  REVISION at 0x0054 reads 2 (interface description, Registers).
* Spare cells (specification, Floorplan, Spare cells): groups of 19 LVT cells
  (two INVx2, two BUFx2, two NAND2x1, two NOR2x1, NOR3x1, AOI21x1, OAI21x1,
  AO21x1, AND5x1, two OR5x1, XOR2x1, SDFHx1, TIEHIx1 and TIELOx1), named
  ``spare_gNN_CELL_K``, fixed at the floorplan stage so that no register lies
  more than 40 um from a group. Each partition has 12 groups (228 cells), the
  top's own region 42 (798 cells), 1,710 in the block. Every spare input is
  on its group's tie-low net and every output is free; the spare flops are on
  the core_clk tree and off the scan chains. They are in the netlists, the
  LEF abstracts' obstructions and the GDS like any cell, and draw leakage and
  the spare flops' clock power only.
* A metal-only revision change rewires a REVISION bit's net
  ``u_control.revision[k]`` from its tie cell ``u_control.u_revision.u_bitk``
  to a tie of the other value: a spare group's TIEHIx1 to raise a bit, a
  TIELOx1 to clear one. Raising 2 to 3 takes one spare TIEHIx1 and wires.

Release 2.1
-----------

Release 2.1 is a metal-only change of release 2.0's top, made by ``make eco``
on release 2.0's routed databases from the spare cells alone (specification,
Release 2.1 ECO). For the chip:

* Function: STATUS bit 5 (clear done) is set at the end of each correlation
  clear, IRQ_EN bit 5 enables it into ``irq``, and REVISION reads 3
  (interface description, Registers). Releases 2.0 and earlier read both
  bits as zero.
* No cell was added, removed, moved or resized, and the fill is unchanged.
  Pins, pin order, outline and the clock tree are release 2.0's (sign-off's
  frozen comparison, runs flow-086 and flow-088). The partition is release
  2.0's byte for byte in all four instances, so its views are unchanged.
* The top's new mask set is M2 to M7 and V1 to V6. Every other layer of both
  GDS files equals release 2.0's, M1, V0, M8, V7 to V9 and all base layers
  included (``make masks-LEVEL``, run flow-088):

==========  ======================================================
level       layers that differ from release 2.0
==========  ======================================================
top         M2, M3, M4, M5, M6, M7 and V1, V2, V3, V4, V5, V6
partition   none
==========  ======================================================

* Two spare flops became functional registers (``status[5]`` and
  ``irq_enable[5]``, as ``spare_g31_SDFHx1_16`` and ``spare_g26_SDFHx1_16``).
  They stay off the scan chains, so the 13 chains and their lengths are
  release 2.0's; these two of the top's 4,814 registers are neither loaded
  nor read by scan.
* The timing views of the top differ from release 2.0's only on paths that
  the new nets touch: the DAC windows equal release 2.0's to the femtosecond
  (runs flow-087 and flow-088), and the worst new path keeps 368.6 ps of setup
  at SS and 59.2 ps of hold at FF.

``make eco`` writes the revision's hand-off views into
``build/eco/tree/build/handoff/`` with their manifest.

Release 3.0
-----------

Release 3.0 is a new base release with release 2.1's function and registers
(REVISION 3 from its tie cells) and gated macro clocks (specification,
Power). Its layouts are built again, so its pins, pin order and outline are
compared with release 1.1's (``make pins-LEVEL``; both levels equal them,
runs flow-091 and flow-092) and every mask changes. What the chip needs to know:

* Memory clocks. Each table macro's write clock, each capture macro's clock
  and the correlation macro's clock pass a clock gate that opens only in
  cycles in which the macro acts. A table macro's read and write clocks now
  come from different cells and arrive about 14 ps apart at SS (within 0.7 ps
  in release 2.1). No cycle reads and writes the same word, but the memory
  that replaces the table model must allow independent read and write
  clocks at that offset; its data sheet decides, and the views hold no check
  between the two.
* Test. In shift mode every gate is open, so scan behaves as in release 2.1.
  The gates add faults that scan cannot observe: the memories are in no chain
  and there is no memory self-test, so a gate enable stuck at zero makes a
  macro ignore its writes. The test program needs a functional pattern that
  writes a table page and a capture block and reads them back through a
  lane and the host port. ``scan_en`` reaches the gates' test enables and is
  held by case analysis in both modes, so it is never timed there: change it
  only with the core clock low or stopped.
* DAC lanes. The partition's lane flops are clocked 52 ps earlier behind its
  clock pin than in release 2.1 (its lane leaf is fed two tree levels up), so
  the partition's Liberty arcs from core_clk to the DAC pins and tx_fclk are
  about 55 ps shorter at SS (about 249 to 284 ps, against 304 to 343 ps
  before the change). The window between each data pin and tx_fclk is what
  the DAC sees; it is no worse than release 2.1's at either level (runs
  flow-091 and flow-092). The lane flops are now the earliest registers of
  the block: the core_clk skew over every flop is 88.4 ps at SS against the
  100 ps budget, so a top that adds registers on an early leaf has little
  room.
* Power. The figures are the macro views': the workload's average falls
  (partition 77.90 to 56.33 mW and block 355.69 to 256.12 mW at TT, runs
  flow-091 and flow-092), but its peak does not.
  During a correlation pass the correlation macro and one capture macro are
  clocked in every cycle, and during a table write burst the written bank's
  two macros are, as in release 2.1; size the supply for that peak.
* Metal-only changes after release 3.0. Release 2.1's change took M6 and M7
  for three long nets even with their global routes held below M6 (run
  record of release 2.1). The next metal-only change can keep its routes on
  M2 to M5 only by routing its new nets in a scratch session from the routed
  DEF with M5 as the top routing layer and splicing those wires into the
  routed database, a step the project has not written yet; without it the
  router may again take M6 and M7, and the mask list then includes them.
  Release 3.0's spare groups stand only where registers are, which shortens
  such nets, but that does not remove the need for the splice.

Two-tap derivative
------------------

The two-tap derivative (release 4.0) is a second block, ``dpd_top`` with
``TAPS`` 2, for a radio that needs two memory taps. Its ports, pin edges, pin
order, clocks, modes, budgets, resets and register map are the three-tap
block's. ID reads 2 in its low byte (3 in the three-tap block), and both read
REVISION 3, so firmware reads the tap count from ID. Each table bank is one
macro, and ``TAB_DATA2`` reads zero. The hand-off views of the derivative are
written and checked apart (``make taps2-handoff``, ``make
taps2-handoff-check``) into the copy's ``build/handoff``.

* Outline. 360 x 180 um (64,800 um2, aspect 2.0), against 432 x 216 um. The
  partitions are 203 x 41 um, so every pin of the die moves with the outline.
  The tables below give the places.
* Partition pins. ``cfg_data`` has 48 bits (72 at three taps); every other
  pin is the three-tap partition's, in the same order on the same edges.
* Power. At TT on the workload the partition draws 32.18 mW and the block
  159.12 mW (56.35 and 255.94 mW at three taps), with the macro figures from
  the views as estimates. The peak falls in proportion: a table write burst
  clocks one macro of the bank, where the three-tap bank clocks two.
* Bumps. The top is fed from bumps every 43.2 um a net as at three taps, which
  on the smaller die are 36 VDD and 32 VSS bumps in four rows of each net. The
  plan printed by ``make taps2-bumps-table`` for the release layout (flow-113)
  is in the table after this list.
* Clocks. The core_clk tree of the derivative's top is earlier than the
  three-tap block's (insertion 337.1 ps against 377.7 ps at SS, release 4.3,
  runs flow-113 and flow-109) and its skew has 18.4 ps to spare against
  100 ps (7.3 ps at three taps).
  A top that adds registers on the derivative needs to check both.

=====  ====  ============================================================
net    rows  bump centres
=====  ====  ============================================================
VDD    4     x 5.48 to 351.08 um every 43.2 um; y 36.0, 79.2, 122.4,
             165.6 um
VSS    4     x 23.48 to 325.88 um every 43.2 um; y 14.4, 57.6, 100.8,
             144.0 um
=====  ====  ============================================================

.. begin of the tables written by make pin-map-dpd_top-taps2

Written by ``make pin-map-dpd_top`` at commit 82ad5e1 with uncommitted
changes, from the routed layout of run flow-113 (dpd_top-taps2, commit
82ad5e1), in 1 s.

========================  =============================================
item                      value
========================  =============================================
die                       360.000 x 180.000 um, 64,800 um2, aspect 2.00
partition                 203.000 x 41.000 um
channels, north to south  2.200, 4.360, 4.360 um
north and south margins   2.920 and 2.160 um
east strip                11.848 um, partition edge to die edge
========================  =============================================

=============  ==================  ==================  ===========
instance       lower left, um      upper right, um     orientation
=============  ==================  ==================  ===========
``u_branch0``  (145.152, 136.080)  (348.152, 177.080)  R0 (N)
``u_branch1``  (145.152, 92.880)   (348.152, 133.880)  R0 (N)
``u_branch2``  (145.152, 47.520)   (348.152, 88.520)   R0 (N)
``u_branch3``  (145.152, 2.160)    (348.152, 43.160)   R0 (N)
=============  ==================  ==================  ===========

Signal pins by edge, each edge from its north or west end. The first and last
coordinates are the centres of the first and last bit of the range as written.

=====  ====================  =====  =====  ==================  ==================  ==============
edge   pins                  count  layer  first, um           last, um            pitch, um
=====  ====================  =====  =====  ==================  ==================  ==============
north  ``hclk``              1      M5     (9.996, 179.958)
north  ``hresetn``           1      M5     (10.908, 179.958)
north  ``hsel``              1      M5     (11.868, 179.958)
north  ``htrans[1:0]``       2      M5     (12.780, 179.958)   (13.692, 179.958)   0.912
north  ``hwrite``            1      M5     (14.604, 179.958)
north  ``hsize[2:0]``        3      M5     (15.516, 179.958)   (17.388, 179.958)   0.912 to 0.960
north  ``hburst[2:0]``       3      M5     (18.300, 179.958)   (20.172, 179.958)   0.912 to 0.960
north  ``hprot[3:0]``        4      M5     (21.084, 179.958)   (23.868, 179.958)   0.912 to 0.960
north  ``hready``            1      M5     (24.780, 179.958)
north  ``haddr[31:0]``       32     M5     (25.692, 179.958)   (54.300, 179.958)   0.912 to 0.960
north  ``hwdata[31:0]``      32     M5     (55.212, 179.958)   (83.868, 179.958)   0.912 to 0.960
north  ``hrdata[31:0]``      32     M5     (84.780, 179.958)   (113.388, 179.958)  0.912 to 0.960
north  ``hreadyout``         1      M5     (114.300, 179.958)
north  ``hresp``             1      M5     (115.212, 179.958)
north  ``irq``               1      M5     (116.172, 179.958)
north  ``scan_en``           1      M5     (117.084, 179.958)
north  ``scan_mode``         1      M5     (117.996, 179.958)
north  ``scan_in[10:0]``     11     M5     (118.908, 179.958)  (128.172, 179.958)  0.912 to 0.960
north  ``scan_out[10:0]``    11     M5     (129.084, 179.958)  (138.300, 179.958)  0.912 to 0.960
north  ``rst_n``             1      M5     (139.212, 179.958)
north  ``core_clk``          1      M5     (140.172, 179.958)
north  ``scan_in[12:11]``    2      M5     (355.020, 179.958)  (350.988, 179.958)  4.032
north  ``scan_out[12:11]``   2      M5     (356.988, 179.958)  (353.004, 179.958)  3.984
east   ``dac0_data[15:8]``   8      M4     (359.958, 161.100)  (359.958, 157.356)  0.528 to 0.576
east   ``tx_fclk0``          1      M4     (359.958, 156.828)
east   ``dac0_frame``        1      M4     (359.958, 156.300)
east   ``dac0_data[7:0]``    8      M4     (359.958, 155.772)  (359.958, 152.076)  0.528
east   ``fb_clk0``           1      M4     (359.958, 139.500)
east   ``obs0_valid``        1      M4     (359.958, 138.828)
east   ``obs0_data[15:0]``   16     M4     (359.958, 138.204)  (359.958, 128.700)  0.624 to 0.672
east   ``dac1_data[15:8]``   8      M4     (359.958, 117.900)  (359.958, 114.156)  0.528 to 0.576
east   ``tx_fclk1``          1      M4     (359.958, 113.628)
east   ``dac1_frame``        1      M4     (359.958, 113.100)
east   ``dac1_data[7:0]``    8      M4     (359.958, 112.572)  (359.958, 108.876)  0.528
east   ``dac2_data[15:8]``   8      M4     (359.958, 72.540)   (359.958, 68.796)   0.528 to 0.576
east   ``tx_fclk2``          1      M4     (359.958, 68.268)
east   ``dac2_frame``        1      M4     (359.958, 67.740)
east   ``dac2_data[7:0]``    8      M4     (359.958, 67.212)   (359.958, 63.516)   0.528
east   ``fb_clk1``           1      M4     (359.958, 50.940)
east   ``obs1_valid``        1      M4     (359.958, 50.268)
east   ``obs1_data[15:0]``   16     M4     (359.958, 49.644)   (359.958, 40.140)   0.624 to 0.672
east   ``dac3_data[15:8]``   8      M4     (359.958, 27.180)   (359.958, 23.436)   0.528 to 0.576
east   ``tx_fclk3``          1      M4     (359.958, 22.908)
east   ``dac3_frame``        1      M4     (359.958, 22.380)
east   ``dac3_data[7:0]``    8      M4     (359.958, 21.852)   (359.958, 18.156)   0.528
west   ``ant0_tvalid``       1      M4     (0.042, 159.996)
west   ``ant0_tready``       1      M4     (0.042, 157.932)
west   ``ant0_tdata[31:0]``  32     M4     (0.042, 155.868)    (0.042, 92.076)     2.016 to 2.064
west   ``frame_sync``        1      M4     (0.042, 90.012)
west   ``ant1_tvalid``       1      M4     (0.042, 87.948)
west   ``ant1_tready``       1      M4     (0.042, 85.884)
west   ``ant1_tdata[31:0]``  32     M4     (0.042, 83.820)     (0.042, 19.980)     2.016 to 2.064
=====  ====================  =====  =====  ==================  ==================  ==============

=======  ======  =====  ======  =========  =========  =========  ===========  =========  ====================
pin      use     layer  straps  direction  width, um  first      last         pitch, um  length
=======  ======  =====  ======  =========  =========  =========  ===========  =========  ====================
``VDD``  power   M9     50      vertical   2          x = 5.480  x = 358.280  7.200      y = 1.071 to 179.280
``VSS``  ground  M9     50      vertical   2          x = 1.880  x = 354.680  7.200      y = 0.880 to 178.749
=======  ======  =====  ======  =========  =========  =========  ===========  =========  ====================

Sign-off of this layout gives a static drop of 1.17% (8.2 mV) against the
level's share of 2.5%, and its drop check passed.

.. end of the tables written by make pin-map-dpd_top-taps2

.. begin of the tables written by make pin-map-dpd_branch-taps2

Written by ``make pin-map-dpd_branch`` at commit 82ad5e1 with uncommitted
changes, from the routed layout of run flow-112 (dpd_branch-taps2, commit
82ad5e1), in 1 s.

====  ===========================================
item  value
====  ===========================================
die   203.000 x 41.000 um, 8,323 um2, aspect 4.95
====  ===========================================

Signal pins by edge, each edge from its north or west end. The first and last
coordinates are the centres of the first and last bit of the range as written.

=====  =====================  =====  =====  =================  =================  ==============
edge   pins                   count  layer  first, um          last, um           pitch, um
=====  =====================  =====  =====  =================  =================  ==============
north  ``core_clk``           1      M5     (102.732, 40.958)
east   ``dac_data[15:8]``     8      M4     (202.958, 25.020)  (202.958, 21.276)  0.528 to 0.576
east   ``tx_fclk``            1      M4     (202.958, 20.748)
east   ``dac_frame``          1      M4     (202.958, 20.220)
east   ``dac_data[7:0]``      8      M4     (202.958, 19.692)  (202.958, 15.996)  0.528
west   ``in_valid``           1      M4     (0.042, 38.940)
west   ``in_frame``           1      M4     (0.042, 38.700)
west   ``in_data[31:0]``      32     M4     (0.042, 38.508)    (0.042, 32.316)    0.192 to 0.240
west   ``cfg_valid``          1      M4     (0.042, 32.124)
west   ``cfg_op[1:0]``        2      M4     (0.042, 31.932)    (0.042, 31.692)    0.240
west   ``cfg_data[47:0]``     48     M4     (0.042, 31.500)    (0.042, 22.092)    0.192 to 0.240
west   ``cfg_addr[7:0]``      8      M4     (0.042, 21.900)    (0.042, 20.508)    0.192 to 0.240
west   ``peaking``            1      M4     (0.042, 20.316)
west   ``rst_n``              1      M4     (0.042, 20.124)
west   ``scan_en``            1      M4     (0.042, 19.884)
west   ``scan_in[1:0]``       2      M4     (0.042, 19.692)    (0.042, 19.500)    0.192
west   ``tap_valid``          1      M4     (0.042, 19.308)
west   ``tap_peaking[31:0]``  32     M4     (0.042, 19.116)    (0.042, 12.876)    0.192 to 0.240
west   ``tap_input[31:0]``    32     M4     (0.042, 12.684)    (0.042, 6.492)     0.192 to 0.240
west   ``tap_index[17:0]``    18     M4     (0.042, 6.300)     (0.042, 2.892)     0.192 to 0.240
west   ``tap_frame``          1      M4     (0.042, 2.700)
west   ``scan_out[1:0]``      2      M4     (0.042, 2.460)     (0.042, 2.268)     0.192
west   ``out_enable``         1      M4     (0.042, 2.076)
=====  =====================  =====  =====  =================  =================  ==============

=======  ======  =====  ======  =========  =========  =========  ===========  =========  ===================
pin      use     layer  straps  direction  width, um  first      last         pitch, um  length
=======  ======  =====  ======  =========  =========  =========  ===========  =========  ===================
``VDD``  power   M5     75      vertical   0.12       x = 1.572  x = 201.372  2.700      y = 0.000 to 41.000
``VSS``  ground  M5     75      vertical   0.12       x = 1.380  x = 201.180  2.700      y = 0.000 to 41.000
=======  ======  =====  ======  =========  =========  =========  ===========  =========  ===================

Sign-off of this layout gives a static drop of 0.24% (1.6 mV) against the
level's share of 0.5%, and its drop check passed.

.. end of the tables written by make pin-map-dpd_branch-taps2

.. begin of the tables written by make scan-chains-taps2

Written by ``make scan-chains`` at commit 82ad5e1 with uncommitted changes,
from the routed netlists of runs flow-112 (dpd_branch-taps2, commit 82ad5e1)
and flow-113 (dpd_top-taps2, commit 82ad5e1), in 4 s.

=====  ============  ==========  =====  ==================  ========================
chain  clock         level       flops  falling-edge flops  scan_out against scan_in
=====  ============  ==========  =====  ==================  ========================
0      ``core_clk``  dpd_branch  1,786  18                  not inverting
1      ``core_clk``  dpd_branch  1,786  0                   not inverting
2      ``core_clk``  dpd_branch  1,786  18                  not inverting
3      ``core_clk``  dpd_branch  1,786  0                   not inverting
4      ``core_clk``  dpd_branch  1,786  18                  not inverting
5      ``core_clk``  dpd_branch  1,786  0                   not inverting
6      ``core_clk``  dpd_branch  1,786  18                  not inverting
7      ``core_clk``  dpd_branch  1,786  0                   not inverting
8      ``core_clk``  dpd_top     1,717  0                   inverting
9      ``core_clk``  dpd_top     1,716  0                   not inverting
10     ``hclk``      dpd_top     109    0                   inverting
11     ``fb_clk0``   dpd_top     608    17                  not inverting
12     ``fb_clk1``   dpd_top     608    17                  not inverting
=====  ============  ==========  =====  ==================  ========================

The chains hold 19,046 flops in all.

.. end of the tables written by make scan-chains-taps2

Hand-off views
--------------

``make handoff HANDOFF_RUN=...`` writes the GDS, LEF, netlist, Liberty and
SPEF at SS, TT and FF, and the SDC of both modes, of both levels into
``build/handoff/`` with a manifest that names the layout run of each file.
The kit's rule file holds one RC corner, so the three SPEF files hold the same
extraction. None of the views is committed.

The SDC of each mode is written from the routed database after extraction, so
each port budget counts from the register nearest the mean clock arrival of
the delivered views, as sign-off's does. Release 2.0's views were written
before extraction: on ``fb_clk1`` their reference was a reset synchroniser 17
ps before the mean arrival, and timing them gave shift-mode hold -12.4 ps at
FF at ``u_receiver1.u_writer.rise_data[1]``, where sign-off reads +3.7 ps. The
sign-off figure is the right one for the block, and release 2.1's views give
it (run record of release 2.1). Release 1.2's views had the reference 10 ps
after the mean, so their link 1 hold figures were about 10 ps optimistic.

Open items
----------

* Neither block is signed off. Both levels of both blocks end SIGNOFF OPEN on
  the DAC pin windows alone, and at the top on the levels check, which follows
  from the partition's open window (release 4.3, runs flow-108 and flow-109,
  derivative flow-112 and flow-113).
* DAC pin windows. At SS the data at the die pins miss the 15 ps left after
  the uncertainty by up to 8.51 ps late and 9.02 ps early, and by 8.31 and
  8.92 ps in the derivative; the partitions miss their own share by 12.96 and
  11.73 ps (derivative 13.53 and 11.64 ps). The flop-to-pin paths of data and
  clock are not shared below the lane's leaf buffer, so 5% OCV on about 100 ps
  of path and the pin gate's arcs take the whole budget. The window also
  misses at TT and meets at FF at the die pins. Each miss is listed with its
  figure and cause among the sign-off configuration's open items.
* Clock skew. The three-tap block's core_clk skew is 92.7 ps at SS and the
  derivative's 81.6 ps, against 100 ps (release 4.3), with the DAC lane flops
  the earliest registers.
* The bump plan above is this block's assumption, not the chip's. If the
  chip's bumps stand further apart or off the straps, the top's drop must be
  run again with them as sources (``make bumps`` writes them from the DEF).

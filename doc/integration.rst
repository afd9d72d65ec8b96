Integration notes
=================

Kinglet-DPD is delivered as one hard block, ``dpd_top``, with its four branch
partitions placed inside it. An 8T8R part places four such blocks. These
notes give what the chip needs around the block: pins, clocks, resets, loads
and power. Port behaviour and the register map are in the interface
description.

Pins by edge
------------

=======  ==============================================================
edge     pins
=======  ==============================================================
west     ``ant0_*``, ``ant1_*``, ``frame_sync`` (69 pins)
east     four DAC links, each ``dacN_data[15:0]``, ``dacN_frame`` and
         ``tx_fclkN`` in that order, lane 0 northmost (72 pins); two
         observation links, each ``fb_clkN``, ``obsN_data[15:0]`` and
         ``obsN_valid`` (36 pins), link 0 beside the channel between
         branches 0 and 1, link 1 beside the channel between branches 2
         and 3
north    ``core_clk``, ``rst_n``, ``scan_en``, ``scan_mode``,
         ``scan_in[12:0]``, ``scan_out[12:0]``, and the AHB-Lite slave
         with ``hclk``, ``hresetn`` and ``irq`` (146 pins)
south    none
=======  ==============================================================

The crest-factor stage abuts the west edge and the on-die DACs the east edge,
so the west and east pins are placed to face them.

Clocks
------

* ``core_clk`` comes from the chip PLL at 1.0 GHz. The block's own tree
  reaches every flop within 600 ps of the pin, with at most 100 ps of skew.
* ``tx_fclk0`` to ``tx_fclk3`` are made inside the block from ``core_clk``
  and leave with their links. Each lane's data and frame bits switch within
  25 ps of their clock edge at the pins, at SS and FF.
* ``fb_clk0`` and ``fb_clk1`` come from the observation ADCs, nominally at
  1.0 GHz and asynchronous to ``core_clk``. Data must be valid 150 ps before
  and after each edge at the pins.
* ``hclk`` is the fabric's 250 MHz AHB clock, asynchronous to the others.
* In scan shift every clock port is driven at 100 MHz.

Resets
------

``rst_n`` and ``hresetn`` are active low and may assert asynchronously. The
block synchronises each into its own domain. ``rst_n`` must be held for at
least 32 ``core_clk`` cycles with the clock running. ``scan_mode`` must be
low in functional operation; it hands every reset to the tester.

Scan
----

The block has 13 scan chains, each on one clock and each starting with its
falling-edge flops. ``scan_in[n]`` feeds chain n and ``scan_out[n]`` ends it.

==========  =========================================  ===================
chains      flops                                      clock
==========  =========================================  ===================
0 to 7      partition n holds chains 2n and 2n+1,      ``core_clk``
            about 2,030 flops each
8, 9        the top's core-domain flops, about 1,740   ``core_clk``
            each
10          the AHB slave's flops (107)                ``hclk``
11, 12      observation receivers 0 and 1 (608 each)   ``fb_clk0``,
                                                       ``fb_clk1``
==========  =========================================  ===================

In shift mode ``scan_en`` and ``scan_mode`` are high and every clock port
runs at 100 MHz. The chains invert along their length, because the scan flops
have an inverting output. The reset synchronisers' flops are on no chain.

Port timing and loads
---------------------

=====================  ========================================================
interface              assumption
=====================  ========================================================
antenna streams        input delay 0 to 450 ps after ``core_clk`` at the
                       registers' mean clock arrival; ``antN_tready`` output
                       the same
AHB-Lite               input and output delay 0 to 2.0 ns in ``hclk``
DAC links              edge-aligned with ``tx_fclkN``, within 25 ps
observation links      centre-aligned, 150 ps either side of each edge
every port             driven by a BUFx4 cell, loaded by 5 fF
=====================  ========================================================

Power
-----

The block's mesh is on M8 and M9 and is fed from supply bumps on M9, each
feeding the straps across its pad width. The static drop is held to 2.5% at
the top and 0.5% inside a partition, together within the chip's 3% a rail.
Table macros are taken at 2.5 mW and top macros at 4 mW. The bump pitch (35
to 50 um a net) is set from the first power run and will be stated here with
its figure.

Routing
-------

Partitions route signals and power on M1 to M5 and bring their supplies out
on M5. The top routes signals up to M7 and its grid on M8 and M9, so the chip
may route over the block only above M9.

Hand-off views
--------------

``make handoff`` builds the GDS, LEF, Liberty (SS, TT and FF, each written in
a session of its own), netlist, SPEF and SDC of both modes for ``dpd_top``
into ``build/handoff/``. None is committed.

First whole sign-off of the top
===============================

The first whole run of ``signoff/dpd_top.toml`` (flow-031) was stopped after
the timing and netlist checks, since they had found a fault in the flow. The
clock tree stage hung each SRAM's clock pins on the nearest register leaf,
whatever its clock. The first capture memory stands in the west column beside
the AHB logic, and was clocked from the hclk tree::

    fail unlisted/func: 268 crossings with no [[crossing]] entry:
        u_capture.port_address[9] (core_clk) to u_capture.u_memory.g_bank[0].u_ram.ce_in (hclk), ...
    fail final/test=workload: ... captured slot 0 matches no input slot from 55021 to 55093

The same fault failed five gate-level runs of the final netlist, the activity
run that power and drop need, and the SRAM's clock pin in the equivalence
checks. The partition had passed, since it has one clock and its only gated
leaves were never the nearest. Leaves are now found by following buffers down
from the SRAM's own clock net before the tree was built, so neither another
clock's leaf nor one behind a clock gate can be taken.

The run also showed what the configuration lacked, and the fixes went into the
next run:

=========================  ==========================================  =============================
check                      first run                                   fix
=========================  ==========================================  =============================
structure                  27 unread AHB inputs                        listed under [[allow]] with the
                                                                       interface description's reason
crossings                  ``u_ahb.request*`` took in the qualified    ``u_ahb.request$*``
                           request fields as synchronisers
slack, shift mode          rst_n into fb_clk registers -2.99 ns,       crossing and reset bounds in
(earlier slack run)        recovery -2.57 ns, against 800 ps bounds    core cycles (10 ns in shift)
=========================  ==========================================  =============================

Three misses stay open, each in ``signoff/pending``:

* The DAC windows at the die pins, -20 ps setup and -19 ps hold at SS. The
  partition's timing model carries its whole clock insertion inside the data
  and tx_fclk arcs, so the top credits no common path, on top of the
  partition's own miss.
* The observation capture window, -11 ps setup at SS in func mode against
  shift mode's hold, -9 ps at FF. Shift mode takes the tester's outside
  minimum of 0 ps at the same pins whose func window opens 150 ps after each
  edge. With RVT feedback clock trees (129 to 164 ps at SS), which slow down
  between FF and SS like the padding does, the window closes to a few ps, and
  the padding lands on one side or the other from run to run.
* The core reset reaches the partitions' rst_n pins and the core domain's
  synchronous-reset registers through its synchroniser's clear arc (the reset
  asserts at once by design), which the reset crossing check does not accept.
  The reset scheme is the RTL's.

The partitions' scan_in pins, tied low in the RTL and stitched to the top's
chains in the layout, differ in both equivalence checks (``equiv`` and ``rtl``
item macros); they are open too.

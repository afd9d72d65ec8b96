Kinglet-DPD interface
=====================

This is what is seen at the ports and registers of ``dpd_top`` and
``dpd_branch``. The formats and the datapath are in the specification.

Top ports
---------

========================  =====  ========  ==========================================
port                      dir    clock     behaviour
========================  =====  ========  ==========================================
``core_clk``              in     own       1.0 GHz main clock
``rst_n``                 in     async     core reset, active low, at least 32 cycles
``antN_tdata[31:0]``      in     core_clk  I in 15:0, Q in 31:16
``antN_tvalid``           in     core_clk  sample valid
``antN_tready``           out    core_clk  high when the core domain is out of reset
``frame_sync``            in     core_clk  marks the samples of both antennas
``dacN_data[15:0]``       out    tx_fclkN  I after the rising edge, Q after the
                                           falling edge
``dacN_frame``            out    tx_fclkN  high for both halves of a marked sample
``tx_fclkN``              out    core_clk  forwarded clock, low in reset
``fb_clkN``               in     own       observation clock, 1.0 GHz nominal
``obsN_data[15:0]``       in     fb_clkN   I on the rising edge, Q on the falling
``obsN_valid``            in     fb_clkN   sampled on both edges
``hclk``                  in     own       250 MHz AHB clock
``hresetn``               in     async     AHB reset, active low
``hsel`` to ``hrdata``    --     hclk      AHB-Lite slave, below
``irq``                   out    hclk      level, enabled status bits
``scan_en``               in     -         scan shift enable
``scan_mode``             in     -         scan mode: bypasses reset synchronisers
``scan_in[12:0]``         in     -         chain inputs
``scan_out[12:0]``        out    -         chain outputs
========================  =====  ========  ==========================================

N is 0 or 1 for the antenna and observation ports, and 0 to 3 for the DAC
links. ``tx_fclkN``, ``dacN_data`` and ``dacN_frame`` switch together, edge
aligned. ``obsN_data`` and ``obsN_valid`` are stable from 150 ps before to
150 ps after each fb_clk edge at the pins.

Scan chains 0 to 7 run through the partitions (branch n holds chains 2n and
2n+1), 8 and 9 through the top's core_clk flops, 10 through hclk flops and 11
and 12 through the fb_clk0 and fb_clk1 flops. Falling-edge flops come first in
their chain.

Partition ports
---------------

All partition ports are in the core_clk domain and registered on both sides.

===========================  =====  =============================================
port                         dir    behaviour
===========================  =====  =============================================
``core_clk``                 in     clock
``rst_n``                    in     synchronous reset from the top, active low
``peaking``                  in     static: 0 carrier branch, 1 peaking branch
``in_valid``                 in     slot valid
``in_frame``                 in     slot frame bit
``in_data[31:0]``            in     sample, I in 15:0 and Q in 31:16
``cfg_valid``                in     configuration operation this cycle
``cfg_op[1:0]``              in     0 table, 1 gain table, 2 shifts, 3 commit
``cfg_addr[7:0]``            in     node or gain entry
``cfg_data[24*TAPS-1:0]``    in     word, gain or shifts
``out_enable``               in     lane output enable
``tap_valid``                out    export slot valid
``tap_frame``                out    export slot frame bit
``tap_input[31:0]``          out    carrier drive c
``tap_peaking[31:0]``        out    peaking drive p
``tap_index[17:0]``          out    ``coord_p`` in 17:9, ``coord_c`` in 8:0
``dac_data[15:0]``           out    DDR data
``dac_frame``                out    DDR frame
``tx_fclk``                  out    forwarded clock
``scan_en``                  in     scan shift enable
``scan_in[1:0]``             in     chain inputs
``scan_out[1:0]``            out    chain outputs
===========================  =====  =============================================

AHB-Lite slave
--------------

The slave decodes ``haddr[17:0]`` and takes 32-bit transfers only. A transfer
with ``hsize`` other than 2 ends with ERROR and has no effect. ``hburst`` and
``hprot`` are ignored, and SEQ is treated as NONSEQ. An IDLE or BUSY transfer
gets an OKAY response with no wait state. Every NONSEQ or SEQ transfer waits
with ``hreadyout`` low until the core domain has executed it, also one whose
address phase falls in the first hclk cycles after ``hresetn`` rises. An ERROR
response takes two cycles, with ``hreadyout`` low in the first.

Addresses not in the map read as zero and ignore writes, with OKAY, and so
do writes to the CAPTURE and CORRELATION windows. ``haddr[31:18]`` is not
decoded. Bits that a release does not define read as zero and must be written
as zero: firmware for release 2.0 that writes ones to all of IRQ_EN enables
clear done on release 2.1, and ``irq`` then stays high after a clear until
STATUS bit 5 is cleared.

Registers
---------

========  ===============  ======  ==========================================
offset    name             access  fields
========  ===============  ======  ==========================================
0x0000    ID               RO      31:8 0x4B4450, 7:0 TAPS
0x0004    LANE_EN          RW      3:0 output enable of lanes 0 to 3
0x0008    COMMIT           WO      0 antenna 0, 1 antenna 1
0x000C    PAGE             RO      0 antenna 0 active page, 1 antenna 1
0x0010    STATUS           RW1C    0 capture done, 1 correlation done,
                                   2 slip on receiver 0, 3 slip on
                                   receiver 1, 4 busy error, 5 clear
                                   done (release 2.1 and later);
                                   RO: 8 armed, 9 capturing,
                                   10 correlating, 11 clearing
0x0014    IRQ_EN           RW      5:0 enables for STATUS 5:0 (bit 5
                                   from release 2.1; 4:0 before)
0x0018    SHIFT0           WO      4:0 gain shift, 12:8 carrier shift,
                                   20:16 peaking shift, antenna 0
0x001C    SHIFT1           WO      the same for antenna 1
0x0020    TAB_DATA0        RW      23:12 tap 0 Q, 11:0 tap 0 I
0x0024    TAB_DATA1        RW      23:12 tap 1 Q, 11:0 tap 1 I
0x0028    TAB_DATA2        RW      tap 2 (TAPS = 3 only, else reads zero)
0x002C    TAB_WRITE        WO      3:0 node b, 7:4 node a, 9:8 branch
0x0030    CAP_CTRL         RW      0 antenna, 1 start at next frame
0x0034    CAP_START        WO      any value starts or arms a capture
0x0038    CORR_CFG         RW      0 SRC_A (0 input, 1 peaking),
                                   2:1 SRC_B (0 input, 1 peaking,
                                   2 feedback), 26:16 OFFSET (signed)
0x003C    CORR_START       WO      any value starts a pass
0x0040    CORR_CLEAR       WO      any value clears the node words
0x0044    CORR_CYCLES      RO      15:0 cycles of the last pass
0x0048    FB_CTRL          RW      0 receiver 0 soft reset, 1 receiver 1
0x004C    FB0_STATUS       RO      15:0 slips, 20:16 fill, 24 running,
                                   28:25 jump count
0x0050    FB1_STATUS       RO      the same for receiver 1
0x0054    REVISION         RO      7:0 revision: 3 in release 2.1, 2 in
                                   release 2.0, 1 in release 1.2
                                   (unmapped in releases 1.0 and 1.1:
                                   reads zero)
0x0400    GAIN0[0..31]     WO      15:0 shadow gain entry, antenna 0,
                                   one word each up to 0x047C
0x0480    GAIN1[0..31]     WO      the same for antenna 1, to 0x04FC
0x10000   CAPTURE          RO      slot s word k at 0x10000 + 16s + 4k,
                                   k = 0 holds bits 31:0
0x20000   CORRELATION      RO      node (a, b) word k at
                                   0x20000 + 32(16a + b) + 4k
========  ===============  ======  ==========================================

Write-only registers read as zero. All registers but REVISION, SHIFTn and GAINn
reset with the core domain, to zero. REVISION is a constant and ignores writes.
Firmware reads it to tell which DAC range a block has: release 1.1 reads zero
there and can drive code -32768, while releases 1.2 (1), 2.0 (2) and 2.1 (3)
drive -32767 to 32767. A REVISION of 3 or more also tells firmware that STATUS
bit 5 and IRQ_EN bit 5 exist; releases 2.0 and earlier read both as zero and
ignore writes to them.
Each bit of REVISION comes from a tie cell of its own (specification,
Floorplan, Spare cells), so that a change in the metal layers alone can set a
later revision number. The
slip and jump counts of a receiver survive its soft reset.
A LANE_EN write switches each lane on a whole sample, at the DAC pins before
the write completes. CAP_CTRL takes effect at the next CAP_START, and CORR_CFG
is taken when a pass starts, so writing either while busy changes nothing in
progress. SRC_B = 3 acts as feedback. A COMMIT with neither bit set does
nothing. The hold of 16 cycles after a commit applies to every configuration
operation, of either antenna. Bits 0 and 1 of STATUS are set one core cycle
after bits 9 and 10 fall, so firmware waits on bits 0 and 1. From release 2.1
the end of a clear pass sets STATUS bit 5 (clear done), at the same core clock
edge at which STATUS bit 11 (clearing) falls, so that a read never sees the
clear ended without the bit; releases 2.0 and earlier set no status bit and
firmware polls STATUS bit 11. A CORR_CLEAR that is refused as busy sets only
bit 4 (and bit 5 if the pass in progress ends on that edge). Firmware that
waits on bit 5 writes 0x20 to STATUS before the CORR_CLEAR, so that a bit left
by an earlier clear is not taken for the new one; otherwise it waits on bit 11.
A SHIFT or GAIN write goes to the shadow copies of both partitions of the
antenna. A TAB_WRITE writes TAB_DATA0 to TAB_DATA(TAPS-1) as node (a, b) of the
shadow page of the named branch. A COMMIT with both bits set commits both
antennas on the same cycle.

Ordering and collisions
-----------------------

Accesses are executed one at a time, in the order of the bus. The cases where
requests meet on one resource:

=========================================  ==================================
case                                       outcome
=========================================  ==================================
table, gain or shift write, then commit    the write is in the committed set
commit, then a write                       the write goes to the new shadow
                                           copy; the control unit holds it
                                           for 16 cycles after the commit
two commits with only tables rewritten     gain table and shifts stay as
                                           last written
CAP_START, CORR_START or CORR_CLEAR while  ERROR, no effect, STATUS bit 4 set
busy (armed, capturing, correlating,
clearing)
CAPTURE or CORRELATION read while busy     ERROR, STATUS bit 4 set
other register access while busy           executed normally
capture armed, frame never comes           stays armed; a core reset ends it
STATUS clear with another bit still set    completes; ``irq`` stays high
STATUS clear as a new event arrives        completes; the new bit is kept
                                           and ``irq`` stays high
clear pass ends as STATUS bit 5 is         completes; bit 5 is kept and
written with 1 (release 2.1)               ``irq`` stays high if enabled
CORR_CLEAR on the last cycle of a clear    ERROR, no new pass; STATUS bit 4
(release 2.1)                              set, and bit 5 from the pass that
                                           ends on the same edge
=========================================  ==================================

The write of STATUS completes only after ``irq`` has taken the new status, so
``irq`` never stays high after a clearing write that left no enabled bit set.

Resets during an access
-----------------------

=========================================  ==================================
case                                       outcome
=========================================  ==================================
access issued while the core is in reset   ERROR, no effect
core reset asserts while an access waits   ERROR, unless the core had
                                           already executed it; such an
                                           access may end with OKAY. The
                                           access took effect once or not
                                           at all
access issued within 4 hclk cycles after   ERROR with no effect, or executed
``rst_n`` rises                            normally, because the hclk side
                                           learns of the release through a
                                           synchroniser
first access after that                    executed normally
hresetn asserts while an access waits      the access is abandoned; if the
                                           core had seen the request it is
                                           executed once, as issued
first access after hresetn ends            waits until the core has ended the
                                           earlier handshake, then executes
receiver soft reset in mid-traffic         its samples are invalid until it
                                           has re-centred; the other receiver
                                           runs on
=========================================  ==================================

Firmware tells whether an interrupted commit took effect from ``PAGE``.

Observation receivers
---------------------

FBn_STATUS gives the slip count (wrapping at 2^16), the current fill, whether
the writer runs, and the jump count. A slip sets STATUS bit 2 or 3. The
feedback stored by the capture is invalid in the slot of a slip, while the
receiver is held in reset and until it has centred after a reset.

Kinglet-DPD specification
=========================

Kinglet-DPD drives the carrier and peaking power amplifiers of two Doherty
antennas. Each antenna sample enters on the west edge, is predistorted by two
branch partitions (one for the carrier amplifier, one for the peaking
amplifier) and leaves on the east edge as a 16-bit I/Q stream on a
forwarded-clock DDR link to an on-die DAC. A capture buffer and a correlation
engine gather what firmware needs to solve the per-node least-squares update of
the coefficient tables. The process is ASAP7, the core clock runs at 1.0 GHz
and every branch sustains one sample per cycle.

The predistorter follows the constant-gain lookup-table scheme of Cavers, as
described in the reference thesis on an adaptive LUT predistorter (section 1.2,
"A Predistorter for a PA Model With Small Memory", and section 3.2, "The
Adaptive Predistorter Algorithm"). We extend its one-dimensional table on
squared magnitude to two dimensions (carrier drive power by peaking drive
power) and to memory taps.

This document is the plan of record. Port and register behaviour, with the
outcome of every collision, is in the interface description; pins, loads and
placement for the chip are in the integration notes.

Levels
------

==============  ==========================================  ==================
level           contents                                    instances
==============  ==========================================  ==================
``dpd_branch``  shaping, index, tables, interpolation, tap  ``u_branch0`` to
                and link units of one amplifier branch      ``u_branch3``
``dpd_top``     input stage, observation receivers,         one
                capture, correlation, control, partitions
==============  ==========================================  ==================

Branch 0 is antenna 0 carrier, 1 is antenna 0 peaking, 2 is antenna 1 carrier
and 3 is antenna 1 peaking. Branch n drives DAC lane n. The partition is one
layout placed four times in R0, so every lane has the same cells and the same
internal clock tree. Its role comes from the static input ``peaking``, tied at
the top, because a hardened block takes no parameter override.

The memory tap count ``TAPS`` is a package constant (``dpd_pkg``). One to
three are accepted, and the block uses three, the count that comes nearest
the estimate of 132,000 placed cells (see the run record on the tap count). A
table word then needs 72 bits, so each bank is two macros, a partition has
eight table macros and the block 37 macros in all. The two-tap derivative
sets ``DPD_TAPS=2`` in its design descriptions, which gives one macro a bank,
four a partition and 21 in the block (Two-tap derivative).

Clocks and modes
----------------

==================  ===========================  =======  ==================
clock (SDC name)    source                       period   relation
==================  ===========================  =======  ==================
``core_clk``        port, chip PLL               1.0 ns   main clock
``tx_fclk0..3``     output ports, from core_clk  1.0 ns   synchronous, DDR
``fb_clk0..1``      ports, observation ADCs      1.0 ns   asynchronous
``hclk``            port, AHB fabric             4.0 ns   asynchronous
==================  ===========================  =======  ==================

``hclk`` may stop while no access is in progress. ``fb_clkN`` must run while
``rst_n`` is high. While it is stopped, receiver N passes on no valid sample
and FBn_STATUS bit 24 is undefined.

The modes are ``func`` and ``shift``. In ``shift`` every clock port is driven
by the tester at 100 MHz. Timing is signed off at SS (0.63 V, 100 C) with 5%
OCV and at FF for hold, with 30 ps setup and 10 ps hold uncertainty.

Number formats
--------------

Every value is two's complement unless it is called unsigned.

==========================  ========  =====================================
quantity                    bits      format
==========================  ========  =====================================
antenna sample I, Q         16, 16    integer, -32767 to 32767 after clip
squared magnitude           31        unsigned integer, below 2^31
gain table entry            16        unsigned, 14 fraction bits (below 4.0)
gain shift, index shifts    5 each    unsigned, 0 to 31
grid coordinate             9         unsigned, 4 integer and 5 fraction
                                      bits, 0 to 479 (below 15.0)
coefficient I, Q            12, 12    10 fraction bits (-2.0 to below 2.0)
DAC sample I, Q             16, 16    integer, -32767 to 32767 (release
                                      1.2 and later; -32768 to 32767 in
                                      releases 1.0 and 1.1)
==========================  ========  =====================================

Below, ``>>>`` is an arithmetic right shift (rounding towards minus
infinity), ``sat(v, lo, hi)`` clamps v to the range, and ``min`` and ``max``
are taken on unsigned values.

Branch partition
----------------

Every unit advances once a cycle and nothing stalls, so the latency is
constant. The pipeline carries a sample slot in every cycle, valid or not. An
invalid slot holds a zero sample, because the west port register loads zero
when TVALID is low. Each slot carries its valid bit, frame bit and commit tag
in reset flops. Datapath registers have no reset.

Shaping unit
~~~~~~~~~~~~

For the input sample x = (xi, xq) of slot n:

#. ``power_x = xi*xi + xq*xq``
#. ``gain_index = min(power_x >> gain_shift, 31)``
#. ``g = gain_table[gain_index]``
#. ``s.i = sat((xi*g + 8192) >>> 14, -32767, 32767)``, and Q alike
#. ``p[n] = (s[n] + s[n-1] + s[n-2] + s[n-3] + 2) >>> 2``, for I and Q apart

p is the peaking drive. The carrier drive c[n] is x[n] delayed to line up with
p[n]. Both roles compute both drives, because the index unit needs both. The
``peaking`` strap selects the drive d that feeds the tap unit: c when low, p
when high. The average takes the scaled values of the three slots before n whether they
were valid or not. An invalid slot therefore has a zero carrier drive but can
have a peaking drive that is not zero, and that drive is exported and used as
d[n-1] by the next slot's tap 1 like any other.

Index unit
~~~~~~~~~~

::

    coord_c = min(|c|^2 >> carrier_shift, 479)
    coord_p = min(|p|^2 >> peaking_shift, 479)

The cell of the 16 x 16 grid is ``(i, j) = (coord_c >> 5, coord_p >> 5)``,
each 0 to 14, and the fractions are ``fc = coord_c & 31`` and ``fp = coord_p &
31``. The saturation at 479 keeps i and j below 15, so the nodes i+1 and j+1
always exist. Since ``|c|^2`` equals the delayed ``power_x``, the unit may
reuse it.

Tables
~~~~~~

Node (a, b), with a on the carrier axis and b on the peaking axis, each 0 to
15, lies in bank ``(a & 1, b & 1)`` at word address ``{page, a >> 1, b >> 1}``
(7 bits). Each bank is a ``fakeregfile_128x64`` whose read clock is
``core_clk``. From release 3.0 its write clock comes through a clock gate
that is enabled only in the cycle that writes the bank (Power). The four
corners of a cell have four different parities, so one read of each bank
gives all four. The read and write clocks of a macro come from different
cells, so they no longer arrive together (about 14 ps apart at SS in the
first release 3.0 layout). No cycle reads and writes the same word, since
writes go to the shadow page.

=============  ===========================================
word bits      contents
=============  ===========================================
11:0           tap 0 coefficient, I
23:12          tap 0 coefficient, Q
35:24          tap 1 coefficient, I
47:36          tap 1 coefficient, Q
59:48          tap 2 coefficient, I
71:60          tap 2 coefficient, Q
=============  ===========================================

A word holds 24 bits a tap. With three taps the bank's first macro holds bits
63:0 and its second macro bits 71:64, with the rest of its word written as
zero. With fewer taps the unused bits of the single macro are written as
zero.

Interpolation unit
~~~~~~~~~~~~~~~~~~

The corner swap routes the bank words to ``w00`` (node i, j), ``w10`` (i+1,
j), ``w01`` (i, j+1) and ``w11`` (i+1, j+1) by the parities of i and j. Then,
for each tap m and each of I and Q, with 12-bit values::

    lerp(u, w, f) = u + (((w - u) * f + 16) >>> 5)
    v0 = lerp(w00, w10, fc)
    v1 = lerp(w01, w11, fc)
    coefficient = lerp(v0, v1, fp)

The result of ``lerp`` lies between u and w, so it stays within 12 bits. This
is six interpolations a cycle for each tap, eighteen with three taps.

Tap unit
~~~~~~~~

With c_m = (cm.i, cm.q) the interpolated coefficients of slot n, and d[n-m]
the drive of the slot m cycles earlier::

    acc_i = sum over m of (cm.i * d[n-m].i - cm.q * d[n-m].q)
    acc_q = sum over m of (cm.i * d[n-m].q + cm.q * d[n-m].i)
    y.i = sat((acc_i + 512) >>> 10, low, 32767), and Q alike

The low bound is -32767 from release 1.2 on (-32768 in releases 1.0 and 1.1),
so that code -32768 never reaches a DAC and the drive's range is symmetric, like the
input clip. Four real multiplies a tap (twelve with three taps), a sum,
rounding and saturation. A coefficient of 1024 on tap 0 and zero elsewhere passes d
unchanged.

Link unit
~~~~~~~~~

The lane sends y when the slot is valid and the lane's output enable is set,
and zero otherwise. ``dac_frame`` is the slot's frame bit, valid or not, while
the output enable is set, and zero otherwise. The rising edge of ``tx_fclk`` carries I,
the falling edge Q, and the frame bit is held for both halves of its sample.

ASAP7 has no MUX2, and a clock used as mux data earns no credit for shared
buffers, so the clock stays out of the data path. Each data bit, the frame bit
and ``tx_fclk`` leave from a rising-edge flop and a falling-edge flop whose
outputs are XORed. The rising flop loads ``I xor f`` and the falling flop
loads ``Q xor r``, so each pin transition is launched by one flop. The clock's
pair loads ``not f`` and ``r``, so it toggles every half cycle. All 36 flops of
a lane hang on one dedicated leaf buffer at the partition's east edge. Each
pin's cells stand in the row at the pin's height: the output buffer at the
east end, then the rising flop (mirrored, so that its output faces the XOR),
the XOR and the falling flop, each flop with one buffer for its other loads.
The forwarded clock runs whenever the core is out of reset, and is low during
reset.

The lane's flops have no reset value. In reset each flop loads its partner, so
every pin reads zero and the clock stops low, whatever the pair held, and the
lane starts again from any equal pair. The rising flops take the reset on the
rising edge after the unit's registers do, and the falling flops half a cycle
later, so the sample launched on the last rising edge goes out whole, with its
frame in both halves, and no ``tx_fclk`` phase is longer than half a cycle.
The frame register of the Q half resets with the rising flops. A four-state
simulation must start the lane's flops from a two-state value, as silicon does.

Configuration and commit
~~~~~~~~~~~~~~~~~~~~~~~~

The partition's configuration port ``cfg_*`` is ordered and in the core
domain. Each operation is one cycle with ``cfg_valid`` high.

=======  =================  ===============================================
cfg_op   operation          fields
=======  =================  ===============================================
0        table write        addr[7:4] node a, addr[3:0] node b,
                            data[24*TAPS-1:0] the word's used bits
1        gain-table write   addr[4:0] entry, data[15:0] gain
2        shift write        data[4:0] gain shift, data[12:8] carrier shift,
                            data[20:16] peaking shift
3        commit             none
=======  =================  ===============================================

Firmware writes only shadow copies: the shadow page of the tables, the shadow
gain table and the shadow shifts. A table write goes to the page that is not
active. A commit tags the slot that enters the partition's input register in
the same cycle. When the tagged slot reaches each stage that holds a shadow
copy, that stage switches:

* the gain lookup copies the shadow gain table and gain shift into the active
  copies, and the tagged slot is the first to use them,
* the index unit copies the shadow shifts into the active shifts, and the
  tagged slot is the first to use them,
* the table stage toggles its active page, and the tagged slot is the first to
  read the new page.

A commit copies the gain table and shifts and leaves their shadow copies
unchanged, so a setting that firmware does not rewrite stays in force after
any number of commits. The table pages swap instead, so after a commit the
shadow page holds the coefficients that were active before it. Firmware must
rewrite the whole shadow page before the next commit, because the tables
cannot be read back (their read port is busy every cycle).

The four-sample average spans a commit. For the tagged slot n and the two
after it, p mixes scaled values made with the old gains (slots before n) and
the new ones. The tap unit's d[n-1] is a drive, not a table value, so it is
not affected.

The control unit delivers a commit to both partitions of an antenna on the same
cycle, and broadcasts gain-table and shift writes to both, so the two branches
of an antenna always index alike and switch on the same sample. It issues no
further configuration operation for 16 cycles after a commit, so that the
tagged slot has passed the table stage before any later write (which must go
to the new shadow page).

Tap export
~~~~~~~~~~

Each partition exports, from registers, the carrier drive c, the peaking
drive p and the grid coordinates of one slot with its valid and frame bits
(``tap_input``, ``tap_peaking``, ``tap_index`` with ``coord_p`` in bits 17:9
and ``coord_c`` in bits 8:0). The capture unit uses the exports of the
antenna's carrier branch (branch 0 or 2). Both branches of an antenna compute
the same exports.

Top
---

Input stage
~~~~~~~~~~~

The west port registers take ``ant0_tdata``, ``ant1_tdata`` and
``frame_sync`` on every core_clk edge. A sample loads as zero when its TVALID
is low or the core domain is in reset, and an I or Q value of -32768 is
clipped to -32767, so squares never reach 2^31. ``frame_sync`` marks the
samples of both antennas loaded on the same edge. One transport register then
carries each antenna to its two partitions with equal delay. ``antN_tready``
is low while the core domain is in reset and high otherwise. It is the
synchronised core reset itself, so a sample loads exactly at the edges at which
TVALID and TREADY are both high, and TREADY is low from the first edge of a
reset.

Observation receivers
~~~~~~~~~~~~~~~~~~~~~

Each receiver captures ``obsN_data`` and ``obsN_valid`` on both edges of
``fb_clkN`` at the east edge. The rising edge carries I and the following
falling edge Q. A sample is valid when ``obsN_valid`` was high on both of its
edges. The sample enters an asynchronous FIFO of 16 entries with Gray-coded
pointers, written on every fb_clk cycle while the writer runs.

The core-side reader reads one entry every core cycle. Both clocks are 1.0 GHz
nominal but only frequency-locked to the ADC's tolerance, so the fill drifts.
The reader computes the fill from the synchronised write pointer. While the
fill stays within 3 to 10 it reads consecutive entries. Outside that range it
re-centres: it moves its read pointer so that the fill becomes 6, adds the
signed jump (the new pointer minus the one it would have used, modulo 16) to
a 4-bit jump count, counts the slip, and marks the sample of that cycle
invalid. Each sample passes on with its fill, measured before the read (6 on a
re-centring cycle, 0 while the reader is held), and with the jump count, which
on a re-centring cycle already includes that jump.

The read pointer only ever advances by one between re-centrings, so the jump
count, not the fill, tells the correlation engine how the pairing moves. A
fill that alternates between two values as the clock phases drift past each
other moves nothing. Each ``fb_clkN`` must stay within 2,000 ppm of
``core_clk``, so that a capture of 1,024 slots holds at most one re-centring.

The band follows from the reader's lag. The fill counts the entries written up
to three core cycles earlier (two synchroniser flops and the decode register),
and the read register takes the entry one cycle after its index is chosen. By
then the writer can have written five entries more than the fill counts, one
of them for the phase at which the pointer was sampled. From a fill of 12 on,
the last of them could overwrite the entry being read, so 11 is the highest
safe fill. The band ends at 10, so that a synchroniser one cycle slower still
leaves the entry whole. At the low end an entry is at least four cycles old
when it is read, and the band keeps its low end of 3. From the centre of 6 the
fill must drift at least four entries before the next re-centring.

Capture unit
~~~~~~~~~~~~

The capture unit stores 1,024 consecutive slots of one antenna (selected by
register), starting on command or at the next slot whose frame bit is set.
Each slot is a 128-bit word in four ``fakeram_256x128`` macros arranged in
depth (slot s in macro s >> 8 at address s & 255). From release 3.0 each
macro is clocked through a clock gate enabled by its own chip enable, so a
macro sees a clock edge only in the cycles that select it (Power).

===========  ==================================================
bits         contents
===========  ==================================================
15:0         input (carrier drive c) I
31:16        input Q
47:32        peaking drive p I
63:48        peaking drive Q
79:64        feedback I
95:80        feedback Q
104:96       ``coord_c``
113:105      ``coord_p``
117:114      jump count of the feedback reader
122:118      FIFO fill (0 to 16)
123          input valid
124          feedback valid
125          frame
127:126      zero
===========  ==================================================

A capture of antenna N stores the feedback of receiver N. The feedback in a
slot is the sample that the receiver passed on in the same cycle as the slot's
export.

Correlation engine
~~~~~~~~~~~~~~~~~~

A pass reads the capture memory and accumulates into one ``fakeram7_256x256``,
clocked from release 3.0 through a clock gate enabled by its chip enable,
whose word per grid node holds:

==========  ==================================================
bits        contents (64-bit two's complement each)
==========  ==================================================
63:0        real part of the cross-product sum, conj(a)*b
127:64      imaginary part of the cross-product sum
191:128     energy sum of a, ``a.i^2 + a.q^2``
255:192     number of pairs accumulated
==========  ==================================================

The first operand a is the input or the peaking drive (``CORR_CFG.SRC_A``).
The second operand b is the input, the peaking drive or the feedback
(``CORR_CFG.SRC_B``), taken at a signed offset ``CORR_CFG.OFFSET`` from a. For
m = 0 to 1023:

#. a = SRC_A of slot m. The node is ``((coord_c[m] + 16) >> 5, (coord_p[m] +
   16) >> 5)``, so each axis is rounded to the nearest node, 0 to 15. The
   interpolation takes most of a sample's coefficient from the nearest node,
   and the rounding lets every node, row 15 and column 15 included, collect
   data.
#. For a drive, b is SRC_B of slot ``n = m + OFFSET``. For the feedback, ``n =
   m + OFFSET - (J[m] - J[0])`` with the jump counts J taken modulo 16 as
   signed 4-bit differences, and the pair is skipped unless ``J[n] = J[m]``.
#. The pair is skipped when n lies outside 0 to 1023, when slot m's input is
   invalid, or when b's slot is invalid (its input valid for a drive, its
   feedback valid for the feedback).
#. Otherwise the node's word adds ``a.i*b.i + a.q*b.q``, ``a.i*b.q -
   a.q*b.i``, ``a.i^2 + a.q^2`` and 1.

The default pass (input against feedback at the loop delay D) gives the
feedback-drive cross-product and the drive energy. Input against peaking drive
at offset 0, and a drive against itself at offset -1, give the cross terms
that firmware needs to separate the two drives and the taps.

A pass reads two capture slots per sample (a's and b's) and does one
read-modify-write of the node word, in two cycles a sample. The write of one
sample and the read of the next can hit the same node, so the engine forwards
its own pending sum. Passes add to the words. A clear writes zero to all 256
words in 256 cycles; from release 2.1 the pass ends at the edge that issues
the write of the last word (address 255), which the memory stores on the next
edge, before any host read can reach it. That edge lowers ``clearing`` and
sets STATUS bit 5 together (Control unit). ``CORR_CYCLES`` holds the number
of cycles between the first and the last capture read of the last pass, plus
one, which is 2,048 for every pass, whatever it skips. A clear leaves
``CORR_CYCLES`` unchanged.

Control unit
~~~~~~~~~~~~

The AHB-Lite slave runs in ``hclk``. Each access crosses into ``core_clk``
through a four-phase request and acknowledge bridge, and all registers, table
writes and memory reads are executed in the core domain. Accesses wait with
``hreadyout`` low. Capture (armed or running), correlation and clear share one
busy state, and a start, a clear or a memory read that meets it ends with
ERROR and sets a status bit. The register map and the outcome of every
collision are in the interface description.

From release 2.1, STATUS bit 5 (clear done) is set at the core clock edge
at which a clear pass ends: the edge at which the pass issues the write of its
last word and ``clearing`` (STATUS bit 11) falls, so a read that sees bit 11
low after a clear also sees bit 5 set. It is written to one to clear it, like
bits 0 to 4, and an event wins over a clearing write of the same bit on the
same edge. A CORR_CLEAR refused as busy starts no pass, and the refusal sets
only bit 4; on the last cycle of a pass the same edge also ends the pass and
sets bit 5. IRQ_EN
bit 5 enables it into ``irq`` exactly as bits 0 to 4 are. A core reset clears
STATUS and IRQ_EN and stops a pass in progress; the abandoned pass never
ends, so it sets no bit after the reset. An AHB reset does not touch the core
domain, so a pass running across it ends and sets bit 5. Release 2.0 and
earlier have no bit 5: both read zero there.

``irq`` is a level in the hclk domain: the OR of the enabled status bits,
passed through a two-flop synchroniser. A write to STATUS completes only after
its new status has reached ``irq``, so ``irq`` is low when the clearing write
ends unless another enabled bit is still set or a new event arrived. The
access completes in either case.

Resets
------

``rst_n`` (core domain) and ``hresetn`` (AHB domain) are asynchronous at the
pins. Each is synchronised into its own domain (asserted asynchronously,
released through two flops), and all other logic resets synchronously from
the synchronised copy, because ASAP7's scan flops have no asynchronous reset.
The fb_clk domains take ``rst_n`` through their own synchronisers, and each
also has a soft reset bit. In scan mode the synchronisers are bypassed, so the
tester controls every reset.

A reset of one domain alone does this:

* Core reset. From its first edge ``antN_tready`` is low, the input registers
  load zero, and every slot's valid, frame and commit bits clear. The output enables, active pages,
  capture, correlation and all control registers return to their reset
  values, every lane sends zero once its last sample is out, and both FIFO
  readers are held. Tables, and both the active and the shadow gain tables and
  shifts, keep their contents, which are undefined after power-up.
  The reset must be held for at least 32 core cycles with the clock running,
  so that zero samples fill the pipeline before the first valid one. An AHB
  access pending when the core reset asserts, or issued while it is asserted,
  ends with ERROR, unless the core had already executed it; such an access may
  end with OKAY. A pending access takes effect at most once: an operation the
  core had already done before the reset stays done.
* AHB reset. The hclk side abandons any access, drops its request, and
  ``hreadyout`` returns high. An address phase on the hclk edges between the
  rise of ``hresetn`` and the release of its synchroniser is held with
  ``hreadyout`` low, and executed once the hclk side is out of reset. The
  request registers themselves have no reset and stay stable, so a request
  that the core had already seen is carried out once, as issued, one that it
  had not seen is not carried out, and none is made up. After its own reset the core side accepts a request only
  once it has seen the request low. The core domain is not otherwise affected,
  and firmware reads ``PAGE`` to learn whether an interrupted commit took
  effect.
* Observation receiver reset (its soft reset bit, or ``rst_n``). Both ends of
  its FIFO are held, the writer stops, and its samples are marked invalid.
  After release the writer starts on the next fb_clk cycles and raises a
  "writer running" flag, which the reader synchronises. The reader then
  centres the FIFO as after a slip, without counting a slip or setting STATUS
  bit 2 or 3, and its samples are valid again. A soft reset of one receiver
  leaves the other running.

Latency
-------

The latency of a lane is counted in core cycles from the edge that loads a
sample into the west port register (cycle 1) to the edge that launches its I
half at the DAC pin (cycle L). It is fixed, the same on all four lanes, and
L = 23 against the limit of 24.

==========  =============================================  ===========
cycles      stage                                          unit
==========  =============================================  ===========
1           west port register (clip, zero if invalid)      top input
2           transport register                             top input
3           partition input register, commit tag           branch
4 to 5      squared magnitude of x                         shaping
6           gain index and gain lookup                     shaping
7 to 8      scale by gain, round and saturate              shaping
9           four-sample average                            shaping
10 to 11    squared magnitude of p                         index
12          shifts and saturation, coordinates             index
13          bank addresses, tap export                     tables
14          table read (macro output)                      tables
15          corner swap                                    interpolation
16 to 17    carrier-axis interpolation                     interpolation
18 to 19    peaking-axis interpolation                     interpolation
20 to 22    tap multiplies, sum, round, saturate, gate     tap
23          link rising-edge flop (I), falling edge (Q)    link
==========  =============================================  ===========

The stages inside a unit may be arranged differently, so long as each unit
keeps its count and the commit switch points stay as stated above.

Floorplan
---------

The outline is a rectangle about twice as wide as tall. The four partitions
are horizontal strips stacked north to south along the east edge, branch 0
northmost, with channels of at most 12 um between them. Data flows west to
east inside each strip. The top's own region fills the west part of the die,
and a strip of at most 12 um along the east edge holds the DAC port buffers
and the two observation receivers, readers included. Observation link 0
enters beside the channel between branches 0 and 1, and link 1 beside the
channel between branches 2 and 3. The four capture memories stand as two
mirrored pairs at the east side of the top's region, beside the corridor
where the partitions' tap outputs and the readers' samples arrive, and the
correlation memory stands in the south-west with its pins facing the
correlator.

In each strip the eight table macros stand as mirrored pairs whose pin edges
face a shared channel of at least 10 um. The address registers, read
registers and the hold buffers for the macros' 50 ps input hold sit in that
channel.

The sizes follow from the routed layouts at three taps (run records of the
2:1 outline and of the final layouts):

* Partition. A strip of 44 um could not be routed: about 480 nets cross the
  row of table macros at its busiest cut, because the interpolation spreads
  along the row and every bank's read data crosses it, and a 44 um strip has
  only about 300 horizontal tracks beside the 33.6 um macros. A strip 50 um
  tall gives the tracks, and the width then follows from the area (standard
  cells with 12% room for the clock tree and hold buffers, plus eight table
  macros of 281 um2 each, at 52%): 235 x 50 um.
* Height. Four strips and three channels of 4 um take 212 um. The top routes
  over the strips on M6 and M7, so a channel only separates the strips; its
  lower layers are obstructed, so that the nets that cross the partitions
  stay on M6 and M7, where they take double width and spacing.
* Width. Twice the 216 um height gives 432 um: the top's own region (165 um,
  with its five macros), a 20 um corridor for the input fan-out, the 235 um
  partitions and the east strip. The die is 93,312 um2 against 97,000 um2.

From the release layouts, runs flow-071 (partition) and flow-072 (top) of
release 1.1; release 2.0's (flow-083 and flow-084) have the same outline,
places and pins:

=====================  ================================================
item                   value
=====================  ================================================
die                    432.0 x 216.0 um, origin at the south-west corner
core box               (1.08, 1.08) to (430.92, 214.92) um
``u_branch0``          lower left (185.328, 164.16) um, R0
``u_branch1``          lower left (185.328, 110.16) um, R0
``u_branch2``          lower left (185.328, 56.16) um, R0
``u_branch3``          lower left (185.328, 2.16) um, R0
partition              235.0 x 50.0 um each
channels               4.0 um
east strip             11.672 um, from x = 420.328 um to the die's edge
=====================  ================================================

Spare cells
~~~~~~~~~~~

From release 2.0 both levels carry groups of spare cells, so that a late fix
can be made in the metal layers alone, on the routed databases, with no cell
added, moved or resized. The plan below was written before the first layout
with spares; the spare cell report (``make spares-LEVEL``) measures it on each
routed layout.

*The group.* A fix in this block is mostly a register's next state changed
under a condition: a match of register bits (an address, a state, a code) or'ed
or and'ed into a next state, a polarity turned, a new state bit, or a net
buffered or delayed. The flops have QN only, so a literal may need an
inverter. One group, in LVT cells so that the SLVT share does not rise:

=============  =====  ================================================
cell           count  for
=============  =====  ================================================
INVx2          2      a literal's polarity, an inverted control
BUFx2          2      a long new leg, or a hold delay
NAND2x1        2      two-input terms and small trees
NOR2x1         2      two-input terms and small trees
NOR3x1         1      three terms matched together
AOI21x1        1      an enable or a select in one cell
OAI21x1        1      an enable or a select in one cell
AO21x1         1      a next state or'ed with a match term
AND5x1         1      a wide match of register bits
OR5x1          2      a wide match of register bits at zero
XOR2x1         1      an inversion under a control bit, a compare bit
SDFHx1         1      a new state bit or pipeline stage
TIEHIx1        1      a constant 1 (a revision bit raised)
TIELOx1        1      ties every input of the group; a constant 0
=============  =====  ================================================

That is 19 cells and 2.07 um2, on two rows of about 4 um.

*Worked example: release 1.2's change.* In each rounder, bit 0 of the result
loads its old next state or a 15-bit match on the data pins of bits 15 to 1
(bit 15 at one, bits 14 to 1 at zero). From one group: an OR5 on bits 14 to
10, an OR5 on bits 9 to 5, a NOR2 on bits 4 and 3 and one on bits 2 and 1, a
NAND2 of the two NOR2, a NOR3 of the two OR5 and the NAND2 (all 14 bits at
zero), and the AO21 (bit 15 and the NOR3, or the old next state) onto the
register's D pin: 7 cells of one group. The partition's two rounders take two
groups. The top's change, bit 0 of the bus response on a 20-bit match of
command, state and address registers, needs four 5-input gates (each group
has one AND5 and two OR5), with inverters for literals of the other polarity,
so it takes two neighbouring groups.

*How far, and how many.* No register may lie more than 40 um (Manhattan,
cell centre to group centre) from a group. A spare of drive x1 slows by about
1 ps a um of wire at SS (estimate: the AO21x1 table at SS gives 5.1 ps a fF
between 5.8 and 11.5 fF, and the kit's wire estimate is 0.17 fF a um), so a
fix whose two legs each run 40 um costs about 80 ps, less than a tenth of the
cycle. Places are set on a grid whose
rows are at most 40 um apart and whose columns are as far apart as the reach
leaves. A place that a macro or keep-out covers moves to the nearest free
sites within the reach where no group stands within 20 um (half the reach);
where there are none, it is left out.

* Partition: two rows of places (13 and 37 um), a place in each of the four
  macro pairs' channels, where the address and read registers sit, and two
  columns over the logic west of the macros: 12 groups, 228 cells. That is
  about 1.1% of the partition's cells and 25 um2 of area, 0.2 points of
  utilization against the 52% target and its 3-point tolerance.
* Top, releases 2.0 and 2.1: six rows and five columns over the top's own
  region west of the partitions, a place in each capture pair's channel at
  the rows level with the pair, and a place in the east strip at each of the
  six rows: 42 groups, 798 cells, 87 um2, about 3.5% of the top's cells. On
  release 2.0's layout five groups of the west column (g12, g17, g27, g32
  and g37) had no register within reach, and group g10 in the east strip
  moved two of link 0's capture flops onto a later clock leaf (release 2.1
  run record).
* Top, from release 3.0: groups stand only where registers are. Candidate
  places lie on a 5 um grid over the whole core; the registers' places come
  from a scratch timing-driven global and detailed placement of the netlist,
  which is then undone. Places are chosen greedily, each by the registers it
  brings within the reach less a margin of 20 um (the placement that counts
  moved input registers by 11 to 16 um or more from their scratch places;
  with a margin of 16 um one register still ended 40.3 um from its group),
  then by all registers in reach; no two groups stand within half the reach;
  a second round adds groups for registers that the first round's groups
  pushed away. Each link's capture rows are kept out. The placement that
  counts can still put a register far from its scratch place: once the
  partition's views changed with the DAC lane feed, an input register moved
  from (171, 100) to (181, 17) um, 54 um from the nearest group. So the
  placement stage, after its global placement, gives each register west of
  the partitions that lies beyond the reach less 5 um of every group a group
  of its own at the nearest free sites, before legalisation. The share stays
  above the usual 1 to 2% because the top's input and transport registers
  move far between a scratch placement and the real one, so the margin must
  be wide; the release's counts are in its run record.

*Where they may not go.* The partition's link column, whose rows hold the DAC
pin paths and the lane, gets none. In the top's east strip the rows of the DAC
port buffers and of the observation link pins are kept out, with 2 um to
spare. Macro halos and placement blockages are kept out at both levels. The
groups are placed by ``flow/spares.tcl`` at the floorplan stage, after the
taps and before the power grid and global placement, from places that each
level's floorplan script derives from its macros and pins, and are fixed
there, so that no later step moves them.

*Connections.* Instances are named ``spare_gNN_CELL_K`` and each group's tie
net ``spare_gNN_tie_low``: the group's TIELOx1 ties every input of the group,
no input floats, and every output is left unconnected. The spare logic cells
and the tie nets are dont_touch, so that no repair resizes, buffers or removes
them. The spare flop's clock pin is on core_clk from the start, so that the
tree builder takes it as a sink among its neighbours: a metal-only change
cannot rebuild or rebalance the tree, and a flop hung later on a leaf that was
built without it would arrive unbalanced, while on the tree it is balanced and
timed by every sign-off run (D, SE and SI on the tie net, so it holds zero).
It is left free of dont_touch, which would stop the tree builder. Spare flops
are not in the scan chains; the floorplan check counts them apart.

*REVISION in metal.* The eight bits of REVISION come from the tie cells
``u_control.u_revision.u_bit0`` to ``u_bit7`` (TIEHIx1 for a one, TIELOx1 for
a zero: release 2.0 reads 2), each driving its own net
``u_control.revision[0]`` to ``[7]`` into the read logic. Synthesis keeps
them (dont_touch on the cells and nets) and folds no constant into the
readers. A metal-only revision change cuts a bit's net from its tie cell and
joins it to a tie of the other value: a spare group's TIEHIx1, whose output
is free, to raise a bit, or a TIELOx1 output (another REVISION bit at zero,
or a group's tie net) to clear one. Raising 2 to 3 takes one spare TIEHIx1
and wires only, or no cell at all where a TIEHI of another bit stands near the
reader: release 2.1 moved bit 0's reader onto bit 1's net (Release 2.1 ECO).

RTL freeze
~~~~~~~~~~

The RTL of both levels was frozen with the layouts of runs flow-042 (partition)
and flow-043 (top). A later change to ``rtl/`` needs a reason from a report, a
review or a failing test, and is named in the run records. The fourth DAC
lane layout changed ``dpd_lane`` for run flow-056 and was taken back (lane
record, fourth layout). Release 2.0 changes the RTL for the first time since
the freeze: it takes release 1.2's change (the rounders' low bound of -32767
and the REVISION register), whose reason is in the release 1.2 ECO below, and
the REVISION bits come from their own tie cells (Spare cells).

Release 1.2 ECO
~~~~~~~~~~~~~~~

Release 2.0 holds this change in its sources, and its patches and level
scripts stay at the tag ``release-1.2``.

Release 1.2 lowers the tap unit's saturation bound to -32767 (Tap unit) and
adds the REVISION register at 0x0054 (interface description, Registers). It
is made as an ECO on release 1.1's routed layouts. The frozen RTL, model,
bench and scripts stay as they are, so that make still rebuilds release 1.1,
and the source changes are patches in ``eco/`` that ``make eco-tree`` applies
to a copy of the tree.

Both changes only set one register bit where release 1.1 leaves it low, so
each is written as explicit edits on that bit, and a comparison of the
release's synthesis with the patched RTL's finds the changed registers:

- The codes -32768 and -32767 differ in bit 0 alone, so bit 0 of each
  rounder's result is set wherever the released next state is 0x8000 (both
  on negative saturation and on a rounded -32768). Five gates a rounder read
  the data pins of bits 15 to 1.
- A read loads the response in the EXECUTE state and never waits for the
  commit holdoff, so bit 0 of the response is set on a read of word 0x15 of
  the register page in that state. Seven gates read the command, state and
  address registers.

The ECO script of each level (at the tag ``release-1.2``) started from the
released routed database, placed
the new gates on free sites beside their register with every other cell
locked, routed only the nets that gained or lost a pin, filled the gaps again,
and failed if setup or hold through a rerouted net was missed. The partition's
ECO database was the master of all four instances. Each level had its own
sign-off configuration for the revision, with the same limits, a frozen
comparison with the released DEF (pins, pin order, outline, clock tree and the
placement of every start cell) and the plan's cell and net counts as goals.

Release 2.1 ECO
~~~~~~~~~~~~~~~

Release 2.1 adds STATUS bit 5 (clear done), its enable in IRQ_EN and REVISION
3 (Control unit; interface description, Registers). It is made on release
2.0's routed top in the metal layers alone: no cell is added, removed, moved
or resized, and the new logic takes spare cells of the top's groups (Spare
cells). The partition stays release 2.0's in all four instances. The RTL,
model, vectors and bench changes are patches in ``eco/`` that ``make
eco-tree`` applies to a copy, so that make still rebuilds release 2.0 from the
sources.

*The logic in gates.* The flops have QN alone, so each register literal below
is taken inverted, and the released netlist already has the decodes and resets
that the change needs. We read each reused net's function from its cone by
evaluation; the change finder and the equivalence check then prove the whole.

====================  ====================  ==================================================
released net          driver                function
====================  ====================  ==================================================
``u_control._0719_``  ``u_control._1586_``  not (register write in EXECUTE at STATUS)
``u_control._0698_``  ``u_control._1565_``  register write in EXECUTE at IRQ_EN, or core reset
``u_control._0184_``  ``u_control._1051_``  register index 0x04 (STATUS)
``u_control._0185_``  ``u_control._1052_``  register index 0x05 (IRQ_EN)
``u_control._0270_``  ``u_control._1137_``  register read in EXECUTE
``net11732``          ``load_slew11737``    core reset released (reset_n)
``net11522``          ``load_slew11527``    core reset asserted
``u_control._0980_``  ``u_control._1847_``  released next state of ``irq_level``
``u_control._0304_``  ``u_control._1171_``  released next state of response bit 5
====================  ====================  ==================================================

- Clear done is a NOR of the QN outputs of ``clearing`` and
  ``clear_address[7:0]`` (two OR5 and a NOR2).
- ``status[5]`` loads ``reset_n and (clear done or (status[5] and not
  (STATUS write and data[5])))``: a NOR2 for the clearing write, a NOR2 for
  the hold, an OAI21 with ``reset_n`` and an inverter onto D.
- ``irq_enable[5]`` loads ``data[5] and not reset`` under the released load
  term and holds otherwise: two NOR2 and an AO21. The load term is high in
  reset, when the data term is low, so the flop clears.
- ``irq_level`` loads its released next state or ``status[5] and
  irq_enable[5] and reset_n`` (a NOR2 and an AO21).
- Response bit 5 loads its released next state or, on a register read,
  ``status[5]`` at index 0x04 and ``irq_enable[5]`` at 0x05. Release 2.0
  loads zero there on both reads, so the or is exact. Two inverters, two
  NAND2, an AOI21 whose B stays on the tie net (a NAND2) and an AO21.
- REVISION bit 0's reader moves onto ``u_control.revision[1]``, whose TIEHI
  stands 2 um away. Bit 0's TIELO keeps its net, which no longer has a
  reader, and every spare TIEHI stays free. The RTL patch makes ``u_bit0`` a
  TIEHIx1, as a base release would build it; the equivalence checks prove the
  read value of the netlist against it.

*Which spares.* The ECO script takes, for each gate, the free spare of its
kind nearest (Manhattan, cell centre) to the centroid of the registers or
cells it joins, and prints the choice. All are within the 40 um reach.

=======================  ======  ===============  ===========================
gates                    group   group centre     joins, distance
=======================  ======  ===============  ===========================
clear done: OR5, OR5,    g25     (114.9, 90.0)    clear registers, 9 to 12 um
NOR2
status[5]: SDFHx1,       g31     (169.0, 125.7)   status[4:0], 21.5 um
2 NOR2, OAI21, INVx2
irq_enable[5]: SDFHx1,   g26     (169.0, 90.0)    irq_enable[4:0], 23.7 um
2 NOR2, AO21
irq_level: NOR2, AO21    g00     (141.9, 125.7)   irq_level, 24 to 26 um
read of bit 5: 2 INVx2,  g05     (141.9, 90.0)    response bit 5, 16 to 17 um
2 NAND2, AOI21, AO21
=======================  ======  ===============  ===========================

That is 20 cells of five groups, 2.5% of the top's 798 spares; each group keeps
the rest of its mix.

*Nets.* The change makes 20 new nets and moves pins on 26 released ones: the
five groups' tie nets, the nine reused nets above (the two released next
states lose their flop's D pin), the QN nets of ``clearing``,
``clear_address[7:0]`` and ``command_data[5]``, and both REVISION nets.
Each new net is routed on the top's signal layers (M2 to M7), under the
grid's M8 and M9, which stay as they are. The placed estimates (half
perimeter of the pins): the clear-done net 88 um from g25 to g31, the two new
flops' outputs 65 um each (to g00 and g05), the D nets of ``irq_level`` and
response bit 5 25 and 16 um, the rest under 3 um. At about 1 ps a
um for an x1 spare at SS, the longest new path (the clear registers through
four gates and 90 um into ``status[5]``) is about 350 ps of the 1000 ps
``core_clk`` cycle, so every new path should keep more than 500 ps of setup
slack at SS. Every new path has at least two gates and a few um of wire
between flops on neighbouring leaves, so hold at FF should keep more than
20 ps. The run record holds the routed lengths and slacks.

*Reset, clock and scan of the spare flops.* The spare flops have no reset
pin, like every scan flop of the kit: the synchronous reset reaches D through
the OAI21 (``reset_n``) for ``status[5]`` and through the load and data terms
for ``irq_enable[5]``, as above. Their clock pins were core_clk sinks of the
tree from release 2.0, on leaves beside their groups, so the tree is not
touched. They stay off the scan chains: joining a chain would take a
neighbour's scan output and the scan enable in metal, reorder a chain and
change the shift length and every pattern that the tester holds for release
2.0. Their SE and SI stay on the tie net, so in every mode they load their
functional D. Two of the top's 4,814 functional registers are therefore
neither set nor read by scan; the gates that read them feed ``irq_level``
and response bit 5, which are on chains. The scan check counts them apart
with the other spare flops, and the 13 chains keep their lengths. In shift
the two flops load their functional D from what the chains hold, and their
outputs reach ``irq_level`` and response bit 5, so a pattern set for release
2.0 is not valid as it stands. A test program for release 2.1 treats both as
non-scan flops: it holds ``rst_n`` low in the last shift cycle of each
pattern (scan mode bypasses the reset synchronisers, so the tester drives the
reset), which clears both through D, and the patterns are simulated again on
the release 2.1 netlist before use.

*Stage and sign-off.* ``flow/eco_dpd_top.tcl`` starts from release 2.0's
routed database, wires the spares, and gives only the new nets and the nets
that gained or lost a pin to one incremental global route and one detailed
route. It writes its own database and fails if setup or hold through a
rerouted net is missed. A hold or setup repair, if one were needed, could
take spare buffers and inverters alone. ``signoff/dpd_top_eco.toml`` holds the
ECO to the release's limits with a frozen comparison (base layers, pins, pin
order, outline, clock tree, and M8, V8 and M9) and goals of zero cells added,
removed, moved or resized and at most 55 nets rerouted: the 46 of the plan and
a margin for neighbours that the router shifts. The partition's DEF is
release 2.0's byte for byte (``make eco`` checks its sha256), which leaves a
frozen comparison nothing to compare, so the partition is signed off with the
release's own configuration in the patched copy, where its bench runs the
patched top.

Budgets
-------

Clock
~~~~~

The top's ``core_clk`` tree reaches the four partition clock pins (middle of
each partition's north edge) at about 250 ps, and each partition's own tree
adds at most about 280 ps, so the insertion delay stays within 600 ps with
OCV (550 ps x 1.05 = 578 ps). The top's own registers are balanced to the
partition flops' arrival (pin arrival plus the partition's insertion, taken
from its routed views), not to the partition pins, so the skew across the
whole domain stays within 100 ps.

The partitions' clock pins hang on a feed of their own, built before the
top's tree: a BUFx12f leaf at each partition's west edge, level with its
pin, and one BUFx16f at the centre of the four leaves. The tree builder
counts the time behind the design's own buffers, so it pads the registers
to the feed plus the partitions' insertion, and every partition sees the
same cells and wires of about the same length. The tree's root buffer stands
at the ``core_clk`` pin, since the driving cell of the budgets (BUFx4) is
slow over a long wire. The top's tree buffers keep one M5 strap pitch (10.8
um) from the ends of their rows, or stand in the middle of a shorter row: a
row's rails are fed by the straps that cross them, and clock buffers at the
row ends beside the capture memories and the partitions were the top's
worst static drop. Left to itself, the builder chose where the partition
pins came in the upper tree, and the register tree's depth followed that
choice (8 levels in releases 3.0 and 4.0, 10 on release 4.1's placement,
with 485 ps of insertion at SS).

The 100 ps target is held to the spread of the late arrivals over every
core_clk flop of the block, with the same 5% derate on both ends (69.4 ps at
SS in release 1.1, 43.7 ps in release 2.0). That is the part of skew that the
trees' balance decides. The same check also prints the latest late arrival
against the earliest early one (119.0 ps at SS in release 1.1, 88.4 ps in
release 2.0), which adds the gap between the late and the early derate over
the earliest flop's whole insertion (49.6 ps in release 1.1). Sign-off's setup and hold checks already take that OCV on every
path, so that figure is given beside the other but not held to the target.

DAC lane skew
~~~~~~~~~~~~~

Every data and frame bit must switch within 25 ps of its tx_fclk edge at the
pins. Sign-off deducts the 10 ps of tx_fclk uncertainty from that window, so
data-to-clock skew may use 15 ps, OCV included. We give 10 ps to the partition
(flop to partition pin) and 5 ps to the top's east strip (partition pin to die
pin). In runs flow-058 and flow-059 the east strip took 2.1 ps on the late
side and 4.5 ps on the early side, which leaves 0.5 ps that could move to the
partition. The partition's DAC budgets of +-20 ps (the share and the
uncertainty) are set in the project's own partition configuration, not in the
locked limits, and the partition's SDC must agree with them. Moving that
0.5 ps would change both for a gain of 0.5 ps against a miss of 14.5 ps, so
the split stays. With about 100 ps
of unshared path, 5% OCV on each side already costs 10 ps, so the unshared
flop-to-pin paths are kept short and matched: the 36 flops of a lane share
one leaf buffer, each partition pin has one XOR and one BUFx5 buffer, and each
die pin one buffer in the east strip, placed at its partition pin.

IR drop
~~~~~~~

The 3% static drop per rail is shared as 0.5% inside a partition and 2.5% at
the top, because the drops of the two levels add. Table macros are taken at
2.5 mW and top macros at 4 mW.

The top is fed from supply bumps on M9: 16 um pads, each taken as feed points
2 um apart along every M9 strap of its net under the pad. Each net has a bump
every 43.2 um in x and in y, six periods of the M9 straps, within the 35 to
50 um that the plan allowed. VDD and VSS rows are staggered by half a pitch,
so that 50 bumps of each net cover the die and bumps of the two nets stand at
least 28 um apart. ``make bumps`` writes the bumps and their feed points from
the routed top DEF into the sign-off configuration (``scripts/bumps.py``), and
``make signoff`` checks them against the routed grid before the top's run.

M8 and M9 carry no signals, so their straps are 2 um wide, the widest that
the kit's rules allow for a long wire, every 7.2 um. With the bumps as
sources, the first mesh (1.6 um straps every 21.6 um) dropped 2.93% at the
partitions (flow-066 with bumps), most of it along M9 and M8 between the bumps
and along the M7 straps that carried each M8 crossing's current 10.8 um either
way. The denser mesh drops 1.65% (flow-070).

Power
-----

Sign-off measures power at TT on the bench's workload run (167.6 us of
traffic on all four lanes, with configuration, capture and correlation
passes), with extracted parasitics. Each macro counts its Liberty power plus
the allowance of the limits (2.5 mW a table macro, 4 mW a top macro), and the
top counts each partition at its own run's figure. The macro views charge
1.345 pJ on each edge of each clock pin, whether the macro is enabled or not,
so a clock pin that toggles every cycle costs 2.69 mW. A real memory's data
sheet decides how much of that it draws when it is not selected, so the macro
figures below are estimates from the views.

Release 2.1 breakdown
~~~~~~~~~~~~~~~~~~~~~

The project's breakdown (``make power-breakdown-LEVEL`` on a sign-off run
folder) splits sign-off's figure by category. On release 2.1's runs flow-087
(partition) and flow-088 (top) it sums to sign-off's power within 0.00001 mW.
The register and macro clock-pin parts are estimates (the same instances
evaluated again with their data-side activity set to zero).

==================================  ==========  ==========
category (mW at TT)                 partition   top's own
==================================  ==========  ==========
clock tree buffers and gates        2.00        2.81
register clock pins                 3.56        5.16
registers, data side                2.50        0.65
combinational logic                 5.38        1.21
hold buffers                        0.17        0.13
macro clock pins                    43.04       13.45
macros, other pins and leakage      1.22        0.65
macro allowance of the limits       20.00       20.00
spare cells                         0.02        0.05
total                               77.90       44.10
==================================  ==========  ==========

The top's 355.70 mW adds the four partitions (311.59 mW) to its own 44.10.
Of the partition's combinational logic, the tap unit takes 2.31 mW, the
interpolation 1.59 and the shaping unit 0.83. Logic leakage at TT is 0.05 mW a
partition (0.047 of it SLVT) against 1.03 mW of macro leakage. Of the
partition's 1,552 hold buffers, 1,084 sit on scan shift paths. The largest
instance groups are the four table banks (16.1 mW each with their
allowance), the tap unit (3.0 mW) and the clock tree (2.0 mW) in the
partition, and the capture memory (27.3 mW) and the correlation accumulator
(9.0 mW) at the top.

Release 3.0 plan
~~~~~~~~~~~~~~~~

The macro clock pins are the largest item by far, and their enables are low
in almost every cycle of the workload: a table bank's write enable in 0.04%
of cycles, a capture macro's chip enable in 0.8% and the correlation macro's
in 2.4%. The table read clocks run in every cycle that carries a sample (72%
of the workload). We weighed each change against its saving and its risk.

==  =====================================  ============  ========================================  =========
#   change                                 saving (mW)   risk                                      decision
==  =====================================  ============  ========================================  =========
1   gate each table macro's write clock    21.5 a        hold at the write pins if the gated       taken
    with the bank's write enable           partition     clock lands late; enable from a
                                                         register, a whole cycle ahead
2   gate each capture macro's clock with   10.7          hold at the macro pins; enable from       taken
    its chip enable                                      registers
3   gate the correlation macro's clock     2.6           as 2                                      taken
    with its chip enable
4   gate the table read clocks in slots    at most 6.0   puts the lane's valid flag on a gate      not taken
    without a sample                       a partition   enable and changes what the tables
                                                         drive in empty slots
5   clock gates for registers whose        at most 3.6   each gate is a branch the tree            not taken
    enable is mostly low (configuration,   a partition,  balances coarsely: skew, and hold at FF
    shadow copies, capture, correlation,   5.2 top       on gated clocks
    control)
6   fewer levels and smaller buffers in    about 0.4 a   the DAC lane leaf and the observation     not taken
    the core_clk tree                      partition,    trees hang on it
                                           0.6 top
7   hold buffers by cause                  at most 0.2   hold at FF                                not taken
8   downsizing and higher Vt on paths      under 0.5     setup at SS                               not taken
    with slack after routing
==  =====================================  ============  ========================================  =========

Changes 1 to 3 are expected to take the partition from 77.9 to about 56.4
mW and the block from 355.7 to about 256 mW, well inside the targets (72.0
and 330.0 mW), so changes 4 to 8 stay for a later release. None of the three
touches a register, the DAC lanes or the observation receivers. The
registers' clock tree is built again on the changed netlist, and the tree
builder chooses its own levels (see the run record of release 3.0).

The saving is the macro views' saving. A real memory usually draws much less
clock power when it is not selected, so release 2.1's macro figures and the
savings above are estimates, and so is meeting the targets. The workload's
average falls, but not its peak: during a correlation pass the correlation
macro and one capture macro are clocked in every cycle, and during a table
write burst the written bank's two macros are, as in release 2.1.

Release 3.0 targets, held as goals in the release's own sign-off
configurations (not in the limits):

* partition ``power_mw`` at most 72.0 at TT (release 2.1: 77.9);
* top ``power_mw`` at most 330.0 at TT (release 2.1: 355.7);
* everything else at least as release 2.1: every core_clk, hclk and fb_clk
  path met in both modes at SS, TT and FF, the DAC pin windows no worse than
  release 2.1's (partition -14.1/-13.8 ps, die pins -9.2/-10.9 ps at SS, met
  at FF), the observation window, core_clk skew and insertion, static IR,
  SLVT share, pins, pin order and outline equal to release 1.1's, latency 23
  on every lane, scan shift through the 13 chains, and flat timing.

The three macro clock gates use the clock-gate wrapper, with ``scan_en`` as
the test enable, like the partition's other gates. In shift mode every macro
clock therefore runs as in release 2.1, and in func and capture modes a gate
opens only in the cycles in which its macro was enabled before, so the
function is unchanged (the bench and the equivalence check both run on it).
Each enable is a register that resets low (``write_enable`` in the tables,
``port_request`` in the capture and correlation units, and'ed with the
registered address, which has no reset, in the capture memory), so no macro
is clocked in the first cycle after a reset.

The layout treats a gate as it treats an SRAM's clock buffer. Before the tree
is built, its clock pin is taken off the tree and the gated net is held, and
once the tree stands the gate hangs on the parent of the register leaf
nearest the macro, beside the macro's pin. The wrapper's x1 gate drove the
25 fF pin at 200 ps of slew, so the layout sizes the gate to ICGx4 (LVT, as
the tree's buffers are).

*DAC lane feed (added after the first release 3.0 layouts).* On the changed
netlist the tree builder chose 9 levels against release 2.1's 7, and the DAC
lane flops came about 50 ps later behind the partition's clock pin (219
against 201 ps at SS, early). The partition's timing view carries the whole
clock path in each arc from the clock pin to a DAC pin, and the top derates
those arcs without the credit of the common path, so the die pins' window
lost about 4 ps on each side (-13.3/-14.1 ps at SS, and 1.1 ps short at FF).
The lane's cells, places, leaf and pin paths stay release 2.1's; only the net
that feeds the lane leaf moves two levels up the tree, so the lane flops come
52 ps earlier (167 ps at SS). On the release layouts (runs flow-091 and
flow-092) the partition reads -14.115/-13.625 ps and the die pins
-9.15/-10.27 ps at SS, each no worse than release 2.1's (-14.116/-13.787 and
-9.18/-10.92), and the die pins meet at FF. The cost is skew: the lane flops
are now the earliest registers, and the top's core_clk skew at SS rose from
53.2 to 88.4 ps (limit 100), the partition's port skew in sign-off from 21.2
to 43.9 ps (its limit 50). Fed three levels
up, a trial partition read 59.7 ps of port skew and failed. Setup into the
lane flops had at least 152 ps to spare at SS before the change.

Two-tap derivative
------------------

A second radio needs the same block with two memory taps. The derivative
keeps the RTL, bench, constraints and flow scripts of the three-tap block and
differs only in settings: its design descriptions define ``DPD_TAPS=2``, and
``flow/config/taps2.tcl`` gives its outline, strip height, strap offsets and
receiver span. Function, clocks, modes, interfaces, port budgets, reset
behaviour, pin sides and the order of the pins on each edge are the
three-tap block's. ID reads 2 in its low byte and REVISION reads 3. The
locked limits apply unchanged. The derivative's own targets are goals in its
sign-off configurations (``dpd_branch-taps2``, ``dpd_top-taps2``).

The bench reads its vectors from ``tests/cases/vectors``, so the derivative
is built and signed off in a copy of the tree (``make taps2-TARGET``, in
``build/taps2/tree``) where the model has written the vectors at two taps. The
copy holds every tracked file unchanged otherwise. Sign-off's lock check reads
N/A there, since the copy has no locked tree beside it; the bench and limits
it would compare are the tracked files, which the main tree's lock check
covers.

Sizing
~~~~~~

First synthesis at two taps (1.0 ns, SS), against the three-tap block:

=========================  ==============  ==============  =================
item                       three taps      two taps        source
=========================  ==============  ==============  =================
partition cells            18,653          15,134          synthesis
partition cell area        2,849 um2       2,327 um2       synthesis
with scan flops            3,144 um2       2,587 um2       floorplan
table macros               8 (2,247 um2)   4 (1,124 um2)   8.36 x 33.6 um
top cells, own logic       18,871          18,657          synthesis
top cell area              2,927 um2       2,901 um2       synthesis
top macros                 5               5               84 um tall
=========================  ==============  ==============  =================

*Partition.* At 52% with 12% growth the core needs (2,587 x 1.12 + 1,124) /
0.52 = 7,733 um2. The four macros stand upright in two mirrored pairs, pin
edges facing a shared channel, as in the three-tap strip. Turned by 90
degrees a macro would be 8.4 um tall, but its M4 pins would then face north or
south and take vias, which broke the spacing to the macro's own M4 rails in
the first layouts (hence the planar pin access of the floorplan), and the row
of four would be 134 um long. Upright, the strip must hold 33.6 um plus two 2
um halos, so 40 um is the lowest height. Every net between the west logic and
the east pair crosses the row of macros above or below them, so the height is
set by routing, not by area. We placed and globally routed the partition at
four heights (the run record of release 4.0):

=========  ===========  ================  ============  ====================
height     width        overflow, first   tightest      result
                        route (tracks)    place
=========  ===========  ================  ============  ====================
40 um      207 um       4,034             208%          361 nets across 254
                                                        tracks: no route
41 um      203 um       169               131%          routed, 0 violations
42 um      198 um       75                127%          routed, 0 violations
44 um      189 um       0                 119%          not routed
50 um      235 um       198               132%          the three-tap strip,
(3 taps)                                                routed
=========  ===========  ================  ============  ====================

A strip of 41 um is the lowest that routes, and the partition is 203 x 41 um.
A macro's origin must lie on the rows and on the M4 tracks, which meet every
2.16 um, so in the 41 um strip the macros stand from 4.32 to 37.92 um in a
core from 1.08 to 39.69 um. Four rows lie below them and none above, and the
nets across the row of macros have 4.3 um of room below it and 1.8 um above.
The trials were made with this placement.

*Height.* Four strips and three channels of 4 um take 176 um. With 2 um
between the stack and the core's edge, the die is 180 um tall. On the 2.16 um
grid the partitions stand at y = 2.16, 47.52, 92.88 and 136.08 um, so the
channels are 4.4, 4.4 and 2.2 um from south to north, all within 12 um.

*Width.* The east strip (12 um), the partitions (203 um), the corridor (20 um)
and the top's region need at least 346 um. The region holds the correlation
macro (33.3 um) behind the 12 um port strip, the two capture pairs (45.4 um)
and a column of logic between them. The lowest aspect of 1.9 allows 342 um,
so the contents set the narrowest die at 346 um (aspect 1.92). At 2.0 the die
is 360 um wide, which gives the region 125 um (165 um at three taps). We take
360 um, twice the height as in the three-tap block.

The height sets the area. The width needed by the contents (346 um) is less
than twice the height, so the aspect sets the width, and every um of strip
height costs 4 um of die height and 8 um of width. A 41 um strip is the
lowest that routes, so 360 x 180 um (64,800 um2, aspect 2.0) is the smallest
die at the aspect of the three-tap block, against the target of 68,000 um2.

=====================  ================================================
item                   value
=====================  ================================================
die                    360.0 x 180.0 um
partition              203.0 x 41.0 um each
channels               4.0 um
east strip             12 um
top's own region       125 um
=====================  ================================================

The five top macros are 84 um tall, so both capture pairs still stand one
above the other beside the corridor, from 4.32 to 88.32 um and from 90.72 to
174.72 um, 2.4 um apart (15.3 um at three taps). No cell stands between them,
since the halos cover the gap, and the correlation macro stands in the
south-west.

Budgets
~~~~~~~

*Transport.* The partitions' west edge moves from 185 um to 145 um from the
die's west pins, so the transport paths from the west port registers are 40
um shorter, and the input and tap export budgets of the partition (400 ps) are
unchanged.

*East strip, DAC and observation.* The strip, the DAC port buffers beside each
partition's pins, the link column and the lane cells are the three-tap
block's, so the DAC split (10 ps to the partition, 5 ps to the strip) and the
observation receivers stay as they are. Each receiver's region spans its two
partitions and their channel (80 um of the 86 um).

*Clock.* The partitions' clock pins, in the middle of their north edges, span
134 um from branch 0 to branch 3 (162 um at three taps), and each partition's
tree spans 203 x 41 um (235 x 50 um). We expected the insertion to fall with
the distances. It rose instead: on the first derivative layouts the top's
tree reaches the partition pins at 173 ps at SS (99 ps at three taps) and its
own registers at 417 ps on average (350 ps), 54 ps after the partitions'
flops, so the flat insertion is 456 ps and the skew 90.5 ps (403.5 and 88.4
ps at three taps), within 600 and 100 ps. We have not found why the top's
tree builder lays its registers later on the smaller die (an open item). The
partition's tree is planned below (Clock tree).

*Latency.* TAPS changes the width of the tap sum, not its stages, so the
pipeline of Latency holds: 23 cycles on every lane (the bench's workload run
at two taps reads 23, spread 0).

Clock tree
~~~~~~~~~~

Release 3.0's partition tree has 9 levels where release 2.0's had 7 (design
review, P1). We traced it on the release layouts. The tree builder balances
every register against its slowest branch, which is the gain table's
activity gate (``u_shaping.u_gain_table.u_active_gate``, an x1 gate with 517
flops behind it). Behind an x1 gate the builder puts a root buffer and three
more levels, so the depth of the whole tree is the gate's own level plus
three. Release 3.0's netlist moved the flops by a median of 15 um, the path
to that gate took two more buffers, and every other branch was padded by two
levels to match. The new write gates are not the cause: with them taken off,
the tree on release 3.0's placement still has 9 levels, and release 3.0's
scripts on release 2.0's placement give 7.

Sized to ICGx4 before the tree, the gate drives its subtree itself, the root
buffer goes, and the tree comes back to release 2.0's depth on the placements
of releases 1.1, 2.0 and 3.0. The registers then come a leaf buffer before the
DAC lane flops, which hang on a leaf of their own, so the lane leaf is fed one
level up to bring them back to release 2.0's arrival. On release 3.0's
placement, sized and fed one level up, the port skew in sign-off was 24.5 ps
(43.9 ps in release 3.0) and the SS view's DAC spread 34.3/33.7 ps (33.6/34.0).

Both configurations size the gate (``register_clock_gate``) and feed the
lane leaf two levels up (``lane_leaf_lift``), from release 4.3. The lane leaf
stands firm in the row at the lane flops' middle height, so that both ends of
the lane are equally far from it on its net. With the gate sized the
three-tap top's core_clk skew reads 92.7 ps at SS (88.4 ps in release 4.0):
the lane flops are the earliest registers and the top's receiver registers the
latest (run record of release 4.3).

Power grid, spares and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the three-tap block's, with straps at the same pitches from the
same offsets. Two offsets follow the 360 um width: the extra M5 pair in the
east strip and one M7 pair over it. Supply bumps stand every 43.2 um a net as
at three taps, which on the smaller die are 36 VDD and 32 VSS bumps in four
rows each (50 of each at three taps), and ``make taps2-bumps`` writes them
from the routed top. No point of the die lies farther than 47.5 um from a
bump of its net. The top's groups of spare cells are placed by register
density as at three taps (Spare cells). The partition's take its grid, which
in a 41 um strip is one row of places, six groups of 114 cells in all
against twelve at three taps, still two for release 1.2's kind of change.
Every register stays within 40 um of a group. Pins keep their edges and
their order on each edge, and their places follow the outline. The partition
has 24 fewer ``cfg_data`` bits. Firmware tells the two blocks apart by the
low byte of ID, since both read REVISION 3.

Targets
~~~~~~~

Held as goals in the derivative's sign-off configurations, beside the locked
limits:

* die area at most 68,000 um2 (aspect 1.9 to 2.1 as locked);
* partition ``power_mw`` at most 40.0 and top ``power_mw`` at most 200.0 at
  TT on the workload.

And, as the three-tap block meets them: every core_clk, hclk and fb_clk path
met in both modes at SS, TT and FF; DAC pin windows no worse than release
3.0's (partition -14.1/-13.6 ps, die pins -9.15/-10.27 ps at SS, met at FF);
observation hold of at least 14 ps at SS on both links; core_clk skew at most
100 ps and insertion at most 600 ps; static IR; SLVT at most 25%; partition
utilization within 3 points of 52%; top channels at most 12 um; scan shift
through every chain; the four-state reset; flat timing; and the lane and
latency reports.

Verification
------------

One self-checking top-level testbench, written from this specification against
a reference model, tests every partition where it stands. Its workload run
drives both antennas continuously and prints ``FIGURE lane_samples_per_cycle``
(the lowest of the four lanes), ``FIGURE latency_cycles`` (the longest lane),
``FIGURE latency_spread_cycles`` (longest minus shortest) and ``FIGURE
corr_cycles_per_sample`` (``CORR_CYCLES`` of a full pass over 1,024).

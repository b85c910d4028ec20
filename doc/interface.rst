====================
Aoraki-AWB Interface
====================

1 Design
========

Aoraki-AWB (``awb_top``) serves the four sensor pipes of a camera ISP. Each
pipe streams pixels into its own statistics partition (``awb_stats``,
instances ``u_stats0`` to ``u_stats3`` for pipes 0 to 3), which builds
chroma histograms for four zones of the frame. In vertical blanking the
search engine reads the histograms, finds the gray point and sends three
gains per pipe. Software configures the block over AXI4-Lite, and MBIST is
run through an IEEE 1149.1 TAP.

This document gives what is seen at the ports and registers of both levels.
Clocks, frame rules, the histogram datapath and reset lengths are given in
the Aoraki-AWB Specification, sections 2, 3, 4 and 7. Widths are in
bits.

2 Top-level ports
=================

2.1 Clock, reset and test
-------------------------

The clock, reset and test ports of ``awb_top`` are listed below. They are
placed on the west edge.

============= ===== ===== ============ ===========================================
Port          Dir   Width Clock        Function
============= ===== ===== ============ ===========================================
clk           in    1                  Core clock, 1.125 GHz (``core_clk``), and
                                       scan clock in mode shift (``scan_clk``)
cfg_phase     in    1     core_clk     High in the core cycle before each rising
                                       edge of the AXI4-Lite clock
rst_n         in    1     async        Core reset, active low, asserted and
                                       released through a 2-stage
                                       synchronizer, and gating the ready and
                                       valid outputs directly
tck           in    1                  TAP clock, 50 MHz, asynchronous to clk
trst_n        in    1     async        TAP reset, active low
tms           in    1     tck          TAP mode select
tdi           in    1     tck          TAP data in
tdo           out   1     tck          TAP data out, changes on the falling edge
                                       of tck, low outside Shift-IR and Shift-DR
test_mode     in    1     static       Forces every clock gate open
scan_en       in    1     scan_clk     Scan shift enable
scan_in       in    32    scan_clk     Scan chain inputs
scan_out      out   32    scan_clk     Scan chain outputs
bist_done     out   1     core_clk     Every MBIST controller has finished
bist_fail     out   1     core_clk     OR of the 38 fail bits, valid with
                                       bist_done
============= ===== ===== ============ ===========================================

2.2 Pixel streams and gains
---------------------------

Each pipe N (0 to 3) has the AXI4-Stream slave and gain output listed
below, on the south edge. All are synchronous to ``core_clk``.

============== ===== ===== ==================================================
Port           Dir   Width Function
============== ===== ===== ==================================================
pixN_tdata     in    72    Two pixels, pixel 0 in [35:0] and pixel 1 in
                           [71:36]
pixN_tvalid    in    1     Beat valid
pixN_tready    out   1     Beat accepted when high together with tvalid
pixN_tuser     in    1     First beat of a frame
pixN_tlast     in    1     Last beat of a line
gainN_data     out   48    R, G and B gains (section 5)
gainN_valid    out   1     One-cycle pulse with each new set of gains
============== ===== ===== ==================================================

Within a pixel field R is in bits [35:24], G in [23:12] and B in [11:0],
each an unsigned 12-bit value. A beat is accepted on a rising edge of
``clk`` at which ``pixN_tvalid`` and ``pixN_tready`` are both high.
``pixN_tready`` comes from a register through a gate with ``rst_n``. It is
low while ``rst_n`` is low or the core is in reset, for 128 cycles after the synchronized reset is released (bank
clear), for 128 cycles after an early frame restart, for one cycle for each
pair of pixels that fall in two bins of one bank, and while MBIST runs. A
split pair of a frame ended by an early restart may or may not cost its
cycle. A second restart accepted before ``pixN_tready`` falls for the first
gets a 128-cycle clear of its own after the first one, and ERRORS counts
each.

2.3 AXI4-Lite
-------------

The AXI4-Lite slave has the ports below, without AWPROT or ARPROT. They are
synchronous to ``cfg_clk`` and are placed on the west edge.

=============== ===== ===== ===============================================
Port            Dir   Width Function
=============== ===== ===== ===============================================
s_axil_awaddr   in    16    Write address
s_axil_awvalid  in    1     Write address valid
s_axil_awready  out   1     Write address ready
s_axil_wdata    in    32    Write data
s_axil_wstrb    in    4     Byte strobes
s_axil_wvalid   in    1     Write data valid
s_axil_wready   out   1     Write data ready
s_axil_bresp    out   2     Write response, 00 OKAY or 10 SLVERR
s_axil_bvalid   out   1     Write response valid
s_axil_bready   in    1     Write response ready
s_axil_araddr   in    16    Read address
s_axil_arvalid  in    1     Read address valid
s_axil_arready  out   1     Read address ready
s_axil_rdata    out   32    Read data
s_axil_rresp    out   2     Read response, 00 OKAY or 10 SLVERR
s_axil_rvalid   out   1     Read data valid
s_axil_rready   in    1     Read data ready
=============== ===== ===== ===============================================

3 External timing budgets
=========================

The SoC is given the budgets below outside the block. The AXI4-Lite ports
are timed on ``cfg_clk``, whose edges coincide with those of the SoC's
AXI4-Lite clock. ``cfg_phase`` is captured by a register like the other
inputs, and the clock gate that makes ``cfg_clk`` takes its enable from
that register.

================================================ ======== ===== ===============
Ports                                            Clock    Dir   Outside budget
================================================ ======== ===== ===============
pixN_tdata, pixN_tvalid, pixN_tuser, pixN_tlast  core_clk in    400 ps
pixN_tready                                      core_clk out   360 ps
gainN_data, gainN_valid                          core_clk out   360 ps
cfg_phase                                        core_clk in    400 ps
s_axil_* inputs                                  cfg_clk  in    890 ps
s_axil_* outputs                                 cfg_clk  out   890 ps
tms, tdi                                         tck      in    8 ns (40%)
tdo                                              tck      out   8 ns (40%)
================================================ ======== ===== ===============

``tms`` must be high while ``trst_n`` is released, so that the TAP stays in
Test-Logic-Reset on the first ``tck`` edges after the release.
``rst_n`` and ``trst_n`` are asynchronous, ``test_mode`` is static, and the
scan ports are timed in mode shift only. ``bist_done`` and ``bist_fail`` are
status levels that are read after they have settled.

4 Reset behaviour at the ports
==============================

No port accepts a transfer while the logic behind it is in reset. ``rst_n``
reaches the internal reset through a 2-stage synchronizer on ``clk``, so the
registers take the reset on the third core edge after ``rst_n`` falls (the
fourth when the fall comes within the synchronizer's setup and hold window)
and leave it on the third core edge after ``rst_n`` rises, in the same way.
The ready and valid outputs and the gain outputs are gated with ``rst_n``
itself. Within 400 ps of its fall the ready and valid outputs are low and
every gain reads 0x1000, so no transfer completes at an edge that comes at
least 400 ps plus the port's output delay (section 3) after ``rst_n``
falls. With ``rst_n`` low for the minimum length given in the Aoraki-AWB
Specification, section 7.2, the registers behind these ports take the reset
while ``rst_n`` is still low, so none of them shows its state from before
the reset again. The states seen at the ports are listed below.

+--------------------------------+--------------------------------------------------------------+
| Condition                      | Ports                                                        |
+================================+==============================================================+
| rst_n low                      | ``pixN_tready``, ``s_axil_awready``, ``s_axil_wready``,      |
|                                | ``s_axil_arready``, ``s_axil_bvalid``, ``s_axil_rvalid`` and |
|                                | ``gainN_valid`` low, every gain in ``gainN_data`` at 0x1000  |
+--------------------------------+--------------------------------------------------------------+
| From the third core edge after | The same outputs low and gains at 0x1000, ``bist_done`` and  |
| rst_n falls to the third after | ``bist_fail`` low                                            |
| it rises                       |                                                              |
+--------------------------------+--------------------------------------------------------------+
| After the release              | ``pixN_tready`` low for the 128-cycle bank clear, high again |
|                                | at most 140 core cycles after rst_n rises. AXI4-Lite accepts |
|                                | transfers from the first cfg_clk cycle after the reset       |
+--------------------------------+--------------------------------------------------------------+
| trst_n low                     | TAP in Test-Logic-Reset, IR holds IDCODE, MBIST request 0,   |
|                                | ``tdo`` low                                                  |
+--------------------------------+--------------------------------------------------------------+

An AXI4-Lite transfer in progress when ``rst_n`` is asserted is lost and
gets no response. The master must be reset with the block or discard it. A
table write whose transfer completed before ``rst_n`` fell may or may not
reach its RAM word, and it writes the whole word or none of it.

5 Gain output
=============

The gains are unsigned Q4.12 values (0x1000 is 1.0) packed as follows.

============ ======= ==================================================
Bits         Gain    Value
============ ======= ==================================================
[47:32]      R       2 to the power of the pipe's smoothed u
[31:16]      G       Always 0x1000
[15:0]       B       2 to the power of the pipe's smoothed v
============ ======= ==================================================

``gainN_valid`` is high for one cycle per pipe result, and ``gainN_data``
takes the new value in that cycle and holds it until the next pulse. When no
zone of a frame qualifies (every zone's bin sum is 0 or below MIN_SUM), the gains
hold and no pulse is sent. From the fall of ``rst_n`` to the first pulse
after the reset every gain is 1.0 (section 4), and a result that reaches
the gain registers after ``rst_n`` has fallen is never shown. The smoothing and
the number formats are given in the Aoraki-AWB Specification, section 5.

6 AXI4-Lite
===========

6.1 Transfers
-------------

One write and one read can be in progress at once, and each channel takes
one transfer at a time. A write is accepted only when ``s_axil_awvalid`` and
``s_axil_wvalid`` are high together, and ``s_axil_awready`` and
``s_axil_wready`` are then asserted together for one cycle. The next write
is not accepted before the previous response has been taken, and the same
holds for reads. The latency from acceptance to response is not fixed,
because table accesses wait for the search engine.

Address bits [1:0] are ignored. Byte strobes are honoured on RW registers
and on the table staging parts. Bits that a register does not define read 0
and ignore writes. A write to a RO register ends OKAY and changes nothing.
An unmapped address ends with SLVERR for a write (nothing changes) and with
SLVERR and read data 0 for a read.

6.2 Global registers
--------------------

The global registers are listed below.

======= =========== ====== ========== ===========================================
Address Name        Access Reset      Fields
======= =========== ====== ========== ===========================================
0x0000  ID          RO     0x41574201
0x0004  CTRL        RW     0x00000001 [0] hold. No search starts while it is 1
0x0008  STATUS      RO     0x00000003 [0] idle, no search and the MBIST
                                      request low
                                      [1] held, hold and idle together
                                      [7:4] bit 4+p is hist_done of pipe p
                                      [8] MBIST running, request high and
                                      not every controller done
0x000C  MIN_SUM     RW     0x00000040 [25:0] minimum bin sum of a zone
0x0010  SMOOTH      RW     0x00000002 [3:0] smoothing shift k, values above 8
                                      are stored as 8
0x0014  ZONE_CYCLES RO     0x00000000 [15:0] cycles of the last qualifying zone,
                                      first histogram read to peak,
                                      saturating at 0xFFFF
======= =========== ====== ========== ===========================================

A search ends when its gains are computed, one core cycle before its
``gainN_valid`` pulse if one is sent. Addresses 0x0018 to 0x00FF are
unmapped.

6.3 Pipe registers
------------------

Each pipe p (0 to 3) has the registers below at 0x0100 + 0x40 * p.
Offsets 0x2C to 0x3C are unmapped.

====== =========== ========= ========== ========================================
Offset Name        Access    Reset      Fields
====== =========== ========= ========== ========================================
0x00   LAST_LINE   RW shadow 0x00000437 [11:0] index of the last line (1079)
0x04   ZONE_SPLIT  RW shadow 0x021C03C0 [11:0] x split (960),
                                        [27:16] y split (540)
0x08   LEVELS      RW shadow 0x0FC00010 [11:0] dark (16), [27:16] clip (4032)
0x0C   OFFSET      RW shadow 0x01080108 [12:0] u offset, [28:16] v offset,
                                        both signed (264), read back without
                                        sign extension
0x10   COMMIT      WO                   [0] commit, reads 0
0x14   FRAMES      RO        0x00000000 [15:0] frames counted, wrapping
0x18   SKIPPED     RO        0x00000000 [15:0] frames skipped, wrapping
0x1C   ERRORS      RO        0x00000000 [15:0] early restarts, wrapping
0x20   GAIN_RG     RO        0x10001000 [31:16] R gain, [15:0] G gain
0x24   GAIN_B      RO        0x00001000 [15:0] B gain
0x28   GAIN_COUNT  RO        0x00000000 [15:0] gainN_valid pulses, wrapping
====== =========== ========= ========== ========================================

The four shadow registers are read back as written. They reach the pipe's
partition only through COMMIT. A write to COMMIT with ``s_axil_wstrb[0]``
and ``s_axil_wdata[0]`` both 1 copies all four shadow registers at once into
the pipe's active configuration, which drives the partition's ``cfg_*``
inputs. The partition samples them at the next first beat that it counts,
and uses them for that whole frame. Any other write to COMMIT does nothing.
The active configuration resets to the same values as the shadow registers.
GAIN_RG and GAIN_B show the gains last sent on ``gainN_data``. FRAMES,
SKIPPED, ERRORS, GAIN_RG, GAIN_B and the global ZONE_CYCLES are read from
registered copies, so a read returns them as they were one ``cfg_clk``
cycle before the read was taken.

6.4 Filter spectrum and bias map
--------------------------------

The two search tables lie in the windows below. The point index is
n = 32 * u + v, where u and v are bin indices (0 to 31).

================ ================== ======= ========================================
Window           Address            Access  Contents
================ ================== ======= ========================================
Filter spectrum  0x4000 to 0x4FFF   RW held 0x4000 + 16w + 4k holds coefficient
                                            n = 4w + k (address 0x4000 + 4n),
                                            [15:0] real, [31:16] imaginary,
                                            signed Q1.14
Bias map         0x5000 to 0x57FF   RW held 0x5000 + 8w + 4k holds values
                                            n = 4w + 2k in [15:0] and n + 1 in
                                            [31:16] (value n at byte address
                                            0x5000 + 2n), signed 16 bits
================ ================== ======= ========================================

Addresses 0x0200 to 0x3FFF and 0x5800 to 0xFFFF are unmapped. The RAM word
w holds the four points 4w to 4w + 3 of either table, so a filter word has
four 32-bit parts (k = 0 to 3) and a bias word has two (k = 0 to 1). The
use of both tables is given in the Aoraki-AWB Specification, section 5.

The tables are accessible only while the engine is held, that is while
CTRL.hold is 1 and STATUS.idle is 1 (STATUS.held). Software sets CTRL.hold,
polls STATUS.held, loads the tables and clears CTRL.hold. The tables are not
cleared by reset, and CTRL.hold resets to 1, so no search runs before the
tables have been loaded.

A table write is collected in a staging register with one 32-bit part for
each part of a word. Each table has its own staging register, and ``rst_n``
clears both. Writes to parts other than the last (filter part 3,
bias part 1) update only the staging part and end OKAY. A write to the last
part writes the whole RAM word at w, made of the new last part and the
staged values of the other parts, whatever was last written to them for any
word. Strobes merge into the staged part, including the last. A table read
returns the addressed part of the RAM word, never the staging register.

6.5 Responses
-------------

The response rules are summarized below.

+------------------------------------------+----------------------------------------------+
| Access                                   | Response                                     |
+==========================================+==============================================+
| Mapped register, read or write           | OKAY                                         |
+------------------------------------------+----------------------------------------------+
| RO register, write                       | OKAY, no change                              |
+------------------------------------------+----------------------------------------------+
| COMMIT, read                             | OKAY, data 0                                 |
+------------------------------------------+----------------------------------------------+
| Unmapped address, write                  | SLVERR, no change                            |
+------------------------------------------+----------------------------------------------+
| Unmapped address, read                   | SLVERR, data 0                               |
+------------------------------------------+----------------------------------------------+
| Table, read or write, while held         | OKAY                                         |
+------------------------------------------+----------------------------------------------+
| Table, read or write, while not held     | SLVERR, no change to the RAM or the staging  |
| (hold 0, a search running or the MBIST   | register, read data 0                        |
| request high)                            |                                              |
+------------------------------------------+----------------------------------------------+

7 TAP and MBIST
===============

7.1 Instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, shifted LSB
first, whose capture value is 0001. Its instructions are listed below.

====== ============= ======== ===============================================
Code   Instruction   DR bits  Data register
====== ============= ======== ===============================================
0010   IDCODE        32       0x1A7B0001, selected after Test-Logic-Reset
1000   MBIST_RUN     1        MBIST request. Capture loads the request,
                              Update-DR copies the shifted bit into it
1001   MBIST_STATUS  39       Capture loads {fail[37:0], done}
1111   BYPASS        1        Captures 0
others BYPASS        1        Captures 0
====== ============= ======== ===============================================

The request register is in the ``tck`` domain and is cleared by ``trst_n``
and in Test-Logic-Reset. It reaches the MBIST controllers as a level through
a 2-stage synchronizer on ``core_clk``. A rising edge starts March C- on all
38 macros at once, and a low level aborts every controller and clears done.
Done returns to ``tck`` through a 2-stage synchronizer. The fail bits are
sampled on the first ``tck`` edge that sees done and are taken three edges
later only if done is still seen then, so MBIST_STATUS never reads done 1
with fail bits other than those of the run that finished. It reads done 0
with all fail bits 0 until then, and again from the fourth ``tck`` edge
after done falls.

7.2 MBIST status order
----------------------

MBIST_STATUS shifts out done first, then fail[0] to fail[37]. The fail bits
map to the macros as follows.

============ ============== ======================================================
DR bit       Fail bit       Macro
============ ============== ======================================================
0            done           Every controller has finished
1 + 8p + b   fail[8p + b]   Partition p, bank b (b = 2 * zone + bank), instance
                            ``u_stats<p>.u_bank<b>``
33 to 36     fail[32..35]   FFT buffers 0 to 3 (``u_fft_buf0`` to ``u_fft_buf3``)
37           fail[36]       Filter spectrum (``u_filter_ram``)
38           fail[37]       Bias map (``u_bias_ram``)
============ ============== ======================================================

A run covers 10 operations per word (March C-), so about 1,300 core cycles
for the partition banks and 2,600 for the top macros, which run in parallel.
A fail bit is 1 when its macro failed. The ``bist_done`` and ``bist_fail``
ports show the same result on the ``core_clk`` side.

8 Partition ports
=================

8.1 Port list
-------------

The ports of ``awb_stats`` are listed below. All are synchronous to
``clk``. Every input but ``rst_n`` is registered inside the partition
before it feeds logic, and every output comes straight from a register.

=============== ===== ===== ==================================================
Port            Dir   Width Function
=============== ===== ===== ==================================================
clk             in    1     Core clock
rst_n           in    1     Synchronized core reset, active low, synchronous
test_mode       in    1     Forces the clock gates open
scan_en         in    1     Scan shift enable
scan_in         in    8     Scan chain inputs (unused in RTL)
scan_out        out   8     Scan chain outputs (0 in RTL)
pix_tdata       in    72    Two pixels, as ``pixN_tdata``
pix_tvalid      in    1     Beat valid
pix_tready      out   1     Beat ready
pix_tuser       in    1     First beat of a frame
pix_tlast       in    1     Last beat of a line
cfg_last_line   in    12    Index of the last line of a frame
cfg_x_split     in    12    First pixel column of zones 1 and 3
cfg_y_split     in    12    First line of zones 2 and 3
cfg_dark        in    12    Dark level
cfg_clip        in    12    Clip level
cfg_u_offset    in    13    Signed u offset
cfg_v_offset    in    13    Signed v offset
hist_done       out   1     The top owns the histograms of a finished frame
hist_rd_en      in    1     Read one word pair
hist_rd_zone    in    2     Zone to read
hist_rd_addr    in    7     Word address
hist_rd_valid   out   1     hist_rd_data valid
hist_rd_data    out   128   {bank 1 word, bank 0 word}
hist_release    in    1     One-cycle pulse, the top gives the histograms back
stat_frames     out   16    Frames counted, wrapping
stat_skipped    out   16    Frames skipped, wrapping
stat_errors     out   16    Early restarts, wrapping
stat_u_offset   out   13    cfg_u_offset of the frame held for the top
stat_v_offset   out   13    cfg_v_offset of the frame held for the top
bist_start      in    1     MBIST request level
bist_done       out   1     MBIST finished
bist_fail       out   8     Fail bit per bank, index 2 * zone + bank
=============== ===== ===== ==================================================

The ``cfg_*`` inputs are sampled on the clock edge that accepts the first
beat of a counted frame, like ``pix_tdata``, and are used for the whole
frame.

In ``awb_top``, chain c of the partition scan ports is connected as
``u_stats<c/8>.scan_in[c%8] = scan_in[c]`` and
``scan_out[c] = u_stats<c/8>.scan_out[c%8]``.

8.2 Histogram readout
---------------------

The ``hist_`` ports are used only while the top owns the histograms, which
it does from the acceptance of a frame's last beat until ``hist_release``.
``hist_done`` rises once the update pipeline has drained, at most 13 cycles
after that beat was accepted or, where the bank clear of an early restart
holds that beat back, at most 13 cycles after the clear ends. It stays high
until the release.

While ``hist_done`` is high the top reads each zone with 128 cycles of
``hist_rd_en``, one for each address 0 to 127 in any order, with
``hist_rd_zone`` and ``hist_rd_addr`` valid in the same cycle. Reads can be
issued in every cycle. For a read in cycle t, ``hist_rd_valid`` is high and
``hist_rd_data`` valid in cycle t + 3 exactly. The data holds the bank 0
word in [63:0] and the bank 1 word in [127:64], and lane l of a bank word
lies in bits [16l+15:16l]. The mapping of bins to bank, address and lane is
given in the Aoraki-AWB Specification, section 4.

The partition writes zero behind every read, so a word read again after its
``hist_rd_valid`` returns 0. Once all four zones have been read the top
pulses ``hist_release`` for one cycle, after the last ``hist_rd_valid``. The
banks are then all zero, and ``hist_done`` falls on the second clock edge
after the pulse. A first beat accepted on or after that edge is counted, and
one accepted before it is skipped. A release
while the partition owns the histograms is ignored. ``hist_rd_en`` while
``hist_done`` is low is not allowed.

``stat_u_offset`` and ``stat_v_offset`` are valid while ``hist_done`` is
high. The ``stat_`` counters change at the end of a frame (FRAMES), at a
skipped first beat (SKIPPED) and at an early restart (ERRORS).

8.3 Partition MBIST
-------------------

``bist_start`` is a level synchronous to ``clk``. Its rising edge starts
March C- on the eight banks in parallel. While it is high ``pix_tready`` is
low. ``bist_done`` rises when the run has finished and stays high while
``bist_start`` stays high, with ``bist_fail`` valid. Dropping ``bist_start``
aborts a run and clears ``bist_done``. The histogram contents are undefined
after MBIST, and ``rst_n`` must be asserted before functional use.

9 Requests that meet
====================

The cases in which two requests can meet on one address or resource are
listed below with their outcome. Where the outcome is marked free, the
testbench must accept either order.

+------------------------------------------+----------------------------------------------------------+
| Requests                                 | Outcome                                                  |
+==========================================+==========================================================+
| AXI4-Lite read and write of one register | The read returns the value from before the write, and    |
| accepted in one cycle                    | the write takes effect.                                  |
+------------------------------------------+----------------------------------------------------------+
| AXI4-Lite read accepted in a later cycle | The read waits until the write has taken effect, not     |
| than a write                             | until its response is taken, and returns the new value.  |
+------------------------------------------+----------------------------------------------------------+
| Table read and table write of one word   | The write waits for the read, which returns the RAM word |
| accepted in one cycle, while held        | from before the write.                                   |
+------------------------------------------+----------------------------------------------------------+
| Write to CTRL while a table access is in | The CTRL write waits until the table access has          |
| progress                                 | finished.                                                |
+------------------------------------------+----------------------------------------------------------+
| Table access while not held              | SLVERR, nothing changes (section 6.5).                   |
+------------------------------------------+----------------------------------------------------------+
| Table access against a search            | Cannot meet. Held requires idle, and no search starts    |
|                                          | while hold is 1.                                         |
+------------------------------------------+----------------------------------------------------------+
| CTRL.hold set while a pipe is being      | The pipe is searched to its result, then STATUS.held     |
| searched                                 | rises.                                                   |
+------------------------------------------+----------------------------------------------------------+
| Frame end while CTRL.hold is 1           | The frame waits with hist_done high. Later frames of     |
|                                          | that pipe are skipped.                                   |
+------------------------------------------+----------------------------------------------------------+
| COMMIT against a counted first beat      | Free within a window. A commit whose BVALID rose at      |
|                                          | least 4 core cycles before the beat was accepted applies |
|                                          | to that frame, and one accepted after the beat applies   |
|                                          | to the next counted frame. A frame always gets all four  |
|                                          | shadow registers of one commit or none of them.          |
+------------------------------------------+----------------------------------------------------------+
| Shadow register write without COMMIT     | No effect on any frame.                                  |
+------------------------------------------+----------------------------------------------------------+
| Read of a RO register in the cycle in    | Free. The read returns the value before or after the     |
| which its value changes                  | change.                                                  |
+------------------------------------------+----------------------------------------------------------+
| GAIN_RG and GAIN_B read across a gain    | Free. Software reads GAIN_COUNT before and after the     |
| update                                   | pair to detect a mixed set.                              |
+------------------------------------------+----------------------------------------------------------+
| MIN_SUM or SMOOTH written during a       | Free. A new MIN_SUM applies from the next zone whose     |
| search                                   | read ends, so one result can mix both values. A new      |
|                                          | SMOOTH applies from the current or the next pipe result. |
+------------------------------------------+----------------------------------------------------------+
| Two pipes raise hist_done in one cycle   | The lower pipe is searched first. Otherwise pipes are    |
|                                          | served in the order in which their hist_done rose.       |
+------------------------------------------+----------------------------------------------------------+
| Histogram readout against pixel updates  | Cannot meet. The partition updates the banks only while  |
|                                          | it owns them, and the top reads them only while it owns  |
|                                          | them.                                                    |
+------------------------------------------+----------------------------------------------------------+
| Pixel beat against a bank clear (reset   | Cannot meet. pix_tready is low for the 128 clearing      |
| or early restart)                        | cycles.                                                  |
+------------------------------------------+----------------------------------------------------------+
| Two pixels of one beat in one bin        | One update of +2.                                        |
+------------------------------------------+----------------------------------------------------------+
| Two pixels of one beat in two bins of    | One cycle with pix_tready low, both pixels counted.      |
| one bank                                 |                                                          |
+------------------------------------------+----------------------------------------------------------+
| Updates of one bin in consecutive cycles | Forwarded, every count kept.                             |
+------------------------------------------+----------------------------------------------------------+
| Updates of two lanes of one word 1 or 2  | Both kept, because the memory returns the stored value   |
| cycles apart                             | on masked-off bits.                                      |
+------------------------------------------+----------------------------------------------------------+
| hist_release during a skipped frame      | The frame stays skipped to its end.                      |
+------------------------------------------+----------------------------------------------------------+
| First beat while the top owns the        | The frame is skipped, never an error, and the banks are  |
| histograms                               | untouched.                                               |
+------------------------------------------+----------------------------------------------------------+
| MBIST against pixel traffic              | pix_tready is low while MBIST runs and no beat is        |
|                                          | accepted.                                                |
+------------------------------------------+----------------------------------------------------------+
| MBIST against AXI4-Lite                  | Registers answer as usual. Table accesses get SLVERR     |
|                                          | (not idle).                                              |
+------------------------------------------+----------------------------------------------------------+
| MBIST against a search                   | The search result is undefined.                          |
+------------------------------------------+----------------------------------------------------------+
| Functional use after MBIST               | The histograms, tables and gains are not specified. A    |
|                                          | core reset is needed before functional use, and the      |
|                                          | tables must be loaded again.                             |
+------------------------------------------+----------------------------------------------------------+
| trst_n during MBIST                      | The request drops and the run is aborted. bist_done is   |
|                                          | low and MBIST_STATUS reads 0.                            |
+------------------------------------------+----------------------------------------------------------+
| rst_n during MBIST                       | The controllers reset and the run is lost. If the        |
|                                          | request is still 1 after the release, a new run starts.  |
+------------------------------------------+----------------------------------------------------------+
| rst_n during a TAP access                | The TAP is unaffected. From the fourth tck edge after    |
|                                          | the internal reset MBIST_STATUS captures done 0 and fail |
|                                          | 0 until a run has finished. Before that it may capture   |
|                                          | the finished run's done and fail bits.                   |
+------------------------------------------+----------------------------------------------------------+
| trst_n during AXI4-Lite or pixel traffic | No effect on the core.                                   |
+------------------------------------------+----------------------------------------------------------+
| rst_n during an AXI4-Lite access         | The access is lost and gets no response.                 |
+------------------------------------------+----------------------------------------------------------+

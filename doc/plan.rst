========================
Aoraki-AWB Specification
========================

1 Design
========

Aoraki-AWB is the auto-white-balance statistics and gray-search engine of a
camera ISP that runs four sensor pipes at once. It is built in ASAP7 with a
core clock of 1.125 GHz. The block contains four copies of one hardened
statistics partition, ``awb_stats`` (instances ``u_stats0`` to ``u_stats3``
for pipes 0 to 3), and the top level ``awb_top``.

A partition takes two RGB pixels per clock from its pipe, drops clipped and
dark pixels, finds each pixel's zone in a 2 x 2 grid (``ZONES`` = 4), takes
log2 of each channel and counts the two log-chroma differences in a 32 x 32
histogram per zone. At the end of a frame the histograms are handed to the
top. In vertical blanking the top reads and clears each zone, normalizes it,
convolves it with a learned filter by 2D FFT, adds a bias map and finds the
peak. The peaks of a pipe's zones are combined into one gray point, which is
converted to gains, smoothed over frames and sent on the pipe's gain output.
The top also holds the AXI4-Lite registers, the IEEE 1149.1 TAP and the
MBIST controllers.

The ports, registers and the outcome of colliding requests are given in the
Aoraki-AWB Interface. The design contains 38 SRAM macros and about 75,000
cells (section 12.1).

The top is made of the units below. Clock gates, synchronizers and SRAMs are
used only through their wrappers.

==================== =========================================================
Unit                 Function
==================== =========================================================
awb_clock_div        ``cfg_clk`` from ``clk`` through a clock gate
awb_reset_sync       Core reset, synchronized assertion and release
awb_axil_regs        AXI4-Lite slave, registers and table staging
awb_search_ctrl      Pipe scheduling, zone sequence, table access
awb_hist_load        Histogram read, clear and normalization
awb_fft2d            2D FFT over the buffer planes
awb_cmul             Complex multiplier, 3-cycle pipeline
awb_peak             Bias add and peak search
awb_gain_calc        Zone combination and conversion to gains
awb_gain_smooth      Smoothing over frames
awb_tap              IEEE 1149.1 TAP
awb_mbist            March C- controller (also used in the partition)
awb_mbist_sync       MBIST request and status between ``tck`` and ``clk``
awb_clock_gate       Clock gate wrapper (ICG cell)
awb_sync             2-stage synchronizer wrapper
awb_sram_256x64      Wrapper of fakeram_256x64 with BIST multiplexers
awb_sram_256x128     Wrapper of fakeram_256x128 with BIST multiplexers
==================== =========================================================

2 Clocks and modes
==================

The block has two clock ports, ``clk`` and ``tck``. The clocks defined in
the constraints are listed below.

========== ================================ ========= ===================
Clock      Source                           Period    Modes
========== ================================ ========= ===================
core_clk   Port ``clk``                     0.8888 ns func, mbist
cfg_clk    Clock gate output, enabled by    1.7776 ns func, mbist
           ``cfg_phase``, edges {1 2 5}
scan_clk   Port ``clk``                     10 ns     shift
tck        Port ``tck``, asynchronous       20 ns     func, shift, mbist
========== ================================ ========= ===================

``cfg_clk`` is a gated branch of the core clock tree, so it is balanced with
``core_clk`` and paths between the two are timed as synchronous. The SoC
drives ``cfg_phase`` high in the core cycle before each rising edge of its
own AXI4-Lite clock. The gate then passes every second core pulse, and the
block's AXI4-Lite edges coincide with the master's whatever the reset
timing. The gate enable comes from a register that samples the inverse of
``cfg_phase``. Because ``cfg_phase`` toggles on every core cycle, that
register holds exactly the value of ``cfg_phase`` in the following cycle,
so the phase is kept. The register is needed because the tree reaches the
gate's clock pin about 300 ps ahead of the registers, which would leave an
enable from the port no room for its outside budget. The clock uncertainty is
27 ps for setup and 8 ps for hold on every clock.

The three modes hold the test inputs as follows. The TAP is live in every
mode.

====== ========= ======= ============ ==========================================
Mode   test_mode scan_en MBIST select Use
====== ========= ======= ============ ==========================================
func   0         0       0            Normal operation
shift  1         1       any          Scan shift, every gate forced open
mbist  0         0       1            March C- at speed on ``core_clk``
====== ========= ======= ============ ==========================================

2.1 Clock tree
--------------

The core clock enters on the west edge and one tree serves ``core_clk``,
the gated engine clock and ``cfg_clk``. ``cfg_clk`` is left undefined
while the tree is built, so that its gate is balanced like the engine's.
After the tree is built, each SRAM clock pin gets a buffer of its own
beside the pin, fed from the net of its tree that brings the pin nearest
the mean arrival of the registers that capture its read data. The port
registers are then brought to the clock's mean arrival, the late ones by a
leaf from an earlier branch and the early ones by a delay buffer. The tree
is judged at each corner and mode against the targets below.

================================== ============================================
Item                               Target
================================== ============================================
Register skew                      Within the clock uncertainty where paths
                                   are short, and as small as the tree allows
Port registers                     Within 44.4 ps (5% of the period) of the
                                   clock's mean arrival at its registers, at
                                   every corner
Spread within a port group         27 ps on the core clock, 500 ps for scan
                                   and 1 ns for the TAP
Partition clock pins               Mean register arrival less the partition's
                                   own insertion delay from its timing view
                                   (180 to 218 ps at SS)
Clock-pin slew                     60 ps at TT, at every pin of every tree
Layers                             M4 to M7, no non-default rule
Wire estimate                      M5
================================== ============================================

The port registers are the AXI4-Lite and TAP registers on the west edge,
the gain registers in the south margin and the partitions' ports. The
budgets of the Aoraki-AWB Interface count from the clock's mean arrival,
which is the mean over every register of the clock and barely moves when
the port registers do. A port group is the set of registers behind one
interface (a pixel stream, a pipe's gains, AXI4-Lite, MBIST status, scan,
the TAP). The SoC sees the spread within a group as extra uncertainty on
that interface, so on the core clock it is held below the setup
uncertainty of 27 ps. Scan shifts at 100 MHz and the TAP runs at 50 MHz,
and their groups are held to 5% of those periods, the same window that
sign-off allows their port registers around the mean.

The clock nets carry no non-default rule, because the router, once
congested, took the rule off one net at a time with ten iterations each.
The tree's leaves are kept short enough for the slew target by the sink
clusters' size and diameter. ``tck`` has a tree of its own from the west
edge to the TAP.

3 Pixel stream and frames
=========================

3.1 Pixel path
--------------

A beat holds pixel 0 in ``pix_tdata[35:0]`` and pixel 1 in
``pix_tdata[71:36]``, each as {R, G, B} of 12 bits with R in the upper
bits. In beat k of a line pixel 0 has column x = 2k and pixel 1 has
x = 2k + 1. The
column counter returns to 0 after a beat with ``pix_tlast``, and the line
counter y then counts up by 1. A first beat (``pix_tuser``) sets x = 0 and
y = 0. Both counters are 12 bits wide and wrap.

Each pixel is treated as follows, with the configuration sampled at the
frame's first beat.

================ ============================================================
Step             Rule
================ ============================================================
Zone             {y >= cfg_y_split, x >= cfg_x_split}, y in bit 1
Clipped          Any of R, G, B >= cfg_clip, pixel dropped
Dark             Any channel < cfg_dark or equal to 0, pixel dropped
log2             L in unsigned Q4.8 (12 bits), below
Chroma           u = L_G - L_R, v = L_G - L_B, signed 13 bits
Bins             bu = floor((u + cfg_u_offset) / 16) mod 32, likewise bv
================ ============================================================

For a channel value c (1 to 4095), e is the position of the leading one (0
to 11) and f = (c << (11 - e)) & 0x7FF. With i = f >> 7 and r = f & 0x7F,
the result is::

    L = 256e + T[i] + (((T[i+1] - T[i]) * r) >> 7)

where T[k] = round(256 * log2(1 + k/16)) for k = 0 to 16, so T[0] = 0 and
T[16] = 256. The bin offsets reset to 264 (16.5 bins), which puts gray
(u = v = 0) at the centre of bin 16. At a bin corner noisy gray pairs would
split often (section 4.2).

3.2 Frame rules
---------------

A frame is counted when its first beat arrives while the partition owns the
histograms. Its configuration (``cfg_*``) is sampled at that beat and used
for the whole frame. The frame ends with the beat that has ``pix_tlast`` on
line y = cfg_last_line. From the acceptance of that beat the histograms
belong to the top, and ``stat_frames`` counts the frame. Once the update
pipeline has drained, ``hist_done`` rises, at most 13 cycles after the last
beat was accepted or, where the bank clear of an early restart holds that
beat back, at most 13 cycles after the clear ends. Beats after the end of a
frame and before the next first beat are accepted and dropped.

The special cases are handled as follows.

+----------------------------------------------+----------------------------------------------------+
| Case                                         | Outcome                                            |
+==============================================+====================================================+
| First beat while the top owns the histograms | The frame is skipped: accepted, not counted,       |
|                                              | ``stat_skipped`` + 1, no ``hist_done``             |
+----------------------------------------------+----------------------------------------------------+
| Skipped frame that ends early or restarts    | Never an error, the banks are untouched            |
+----------------------------------------------+----------------------------------------------------+
| Release during a skipped frame               | The frame stays skipped to its end                 |
+----------------------------------------------+----------------------------------------------------+
| First beat while a counted frame is open     | Early restart: ``stat_errors`` + 1, the pipeline   |
|                                              | drains, the banks are cleared (128 cycles,         |
|                                              | ``pix_tready`` low) and the new frame is counted   |
|                                              | from its first beat                                |
+----------------------------------------------+----------------------------------------------------+
| Beats before the first beat after reset      | Accepted and dropped                               |
+----------------------------------------------+----------------------------------------------------+

Note that ownership passes to the top at the acceptance of the last beat,
not at ``hist_done``, so a first beat that arrives while the pipeline
drains already starts a skipped frame. The top reads the histograms as
given in the Aoraki-AWB Interface, section 8.2, and the banks are all zero
when it releases them.

4 Histogram update
==================

4.1 Bank map
------------

Each zone has two banks (``fakeregfile_128x64``, 128 words of four 16-bit
counts, write mask per bit), eight per partition. A bin (bu, bv) maps as
follows.

======= =================================
Field   Value
======= =================================
bank    bu[0] xor bv[0]
lane    {bu[1], bv[1]}, bits [16l+15:16l]
address {bu[4:2], bv[4:2], bu[0]}
======= =================================

The map is one to one, and bins one step apart in u or in v lie in
different banks. Counts are 16 bits and saturate at 65535.

4.2 Merge and split
-------------------

The two pixels of a beat are handled by the arbiter as follows.

================================ ==============================================
Pair                             Handling
================================ ==============================================
Same zone, same bin              Merged, one update of +2
Same zone, same bank, two bins   Split over two cycles, ``pix_tready`` low
                                 for one cycle, cycles 0 to 2 hold
Different banks or zones         Both updated in one cycle
One or both pixels dropped       The remaining pixel is updated
================================ ==============================================

4.3 Update pipeline
-------------------

The pipeline stages, counted in cycles after a beat is accepted, are listed
below.

===== ============================== ===========================================
Cycle Unit                           Work
===== ============================== ===========================================
0     awb_pix_in                     Input register, position, frame state
1     awb_pix_filter, awb_zone,      Clip and dark tests, zone, leading-one
      awb_log2 (6 copies)            detect and normalize
2     awb_log2, awb_chroma_bin       Table and interpolation, u and v, bins,
                                     bank, address, lane, conflict flag
3     awb_bank_arb                   Merge, or split over two cycles
4     awb_hist_bank (8 copies)       RAM read address
5     awb_hist_bank                  Read data, saturating add with same-bin
                                     forwarding, masked write from the adder
===== ============================== ===========================================

A bin is written 6 cycles after its beat was accepted. Each split pair ahead
of it in cycles 0 to 2 adds one cycle, and there can be at most 3 of them.
Its own split adds one more. The latency bound is therefore::

    6 + 3 + 1 = 10 cycles <= 12 cycles (the specification's limit).

The forwarding loop runs from the adder through a shadow register back to
the adder input in one cycle. It covers the one earlier update of the same
bin whose write lands on the edge of the read. An update of another lane of
the same word needs no forwarding, because the memory must return the
stored value on masked-off bits when a read meets a masked write on one
address (the written bits are X). This requirement is also stated in the
Aoraki-AWB Integration Notes, section 2.

A partition accepts two pixels per clock except for split pairs. The
workload of natural-statistics frames must reach at least 1.9 pixels per
clock.

5 Search engine
===============

5.1 Algorithm
-------------

The top searches one zone at a time. Each zone is handled as follows.

1. The 1024 bins are read, and the partition clears them behind the read.
   Their sum S is formed. The zone qualifies when S >= MIN_SUM and S > 0,
   and a zone that does not qualify gets no FFT and no peak.
2. The bins are loaded into the FFT buffers scaled by a power of two, so
   that the largest possible value stays below 2^15.
3. A forward 2D FFT of 32 x 32 points (radix 2) runs without scaling.
4. The spectrum is multiplied by the filter spectrum.
5. An inverse 2D FFT runs in block floating point.
6. The result is divided by S through a reciprocal, the bias map is added
   and the peak is found. Ties go to the lowest n = 32u + v.

When the four zones of a pipe are done, the peaks of the qualifying zones
are combined by a circular weighted mean, because the bins wrap modulo 32.
The mean is converted to log-chroma with the frame's offsets
(``stat_u_offset``, ``stat_v_offset``), smoothed over frames and converted
to gains R = 2^u, G = 1.0 and B = 2^v. One ``gainN_valid`` pulse is sent per
result. When no zone qualifies, the gains and the smoothing state hold and
no pulse is sent. The reference model of the search engine is bit exact to
the rules below.

5.2 Number formats
------------------

The values of the search have the formats below.

================================ ============================================
Value                            Format
================================ ============================================
Bin count                        Unsigned, 16 bits
Bin sum S                        Unsigned, 26 bits
FFT buffer value                 Signed 16-bit real and imaginary parts
Twiddle, filter coefficient      Signed Q1.14 real and imaginary parts
Complex product, unsaturated     Signed, 19 bits
Block exponent E                 0 to 20
Reciprocal R                     Unsigned, 15 bits, 2^14 <= R < 2^15
Response                         Signed, 16 bits, 16384 is the whole sum at
                                 one bin through a unit filter
Bias value                       Signed, 16 bits
Score                            Signed, 17 bits, no saturation
Pipe mean                        Unsigned Q5.8 in bins (13 bits)
Log-chroma x, smoothing state s  Signed, 18 bits, 12 fraction bits
Gain                             Unsigned Q4.12
================================ ============================================

In the rules below sat16 clamps to -32768 to 32767, every right shift is
arithmetic (floor), and bitrev5 reverses the order of 5 bits.

**Load.** Bin (bu, bv) is loaded at label Q = 32 bitrev5(bu) + bitrev5(bv)
with an imaginary part of 0. With e = floor(log2 S) the count x is loaded
as x << (14 - e) when e <= 14 and as x >> (e - 14) otherwise.

**Twiddles and multiplier.** For e = 0 to 15,
C[e] = round(16384 cos(2 pi e / 32)) and S[e] = round(16384 sin(2 pi e / 32)).
The forward transform uses W = (C, -S) and the inverse W = (C, S).
``awb_cmul`` forms::

    t.re = (b.re * w.re - b.im * w.im + 2^13) >> 14
    t.im = (b.re * w.im + b.im * w.re + 2^13) >> 14

**Butterfly.** Operand a has the stage's label bit at 0 and b has it at 1.
With t = cmul(b, W), each component is::

    out_a = sat16((a + t + r) >> sh)
    out_b = sat16((a - t + r) >> sh)

where r = 0 when sh = 0 and r = 2^(sh-1) otherwise.

**Forward transform.** The 10 stages pair label bits 0 to 4 (v), then 5 to
9 (u), all with sh = 0. In a stage on bit j (0 to 4) of a 5-bit coordinate q (the
coordinate of the lower label in that dimension), the twiddle exponent is
e = (q mod 2^j) << (4 - j). The result is in natural order, with X[ku, kv]
at label 32 ku + kv. Every value stays below 2^15, and the saturation is
kept only as a guard.

**Filter product.** Z[Q] = sat16(cmul(X[Q], H[Q])), with H[Q] the filter
coefficient n = Q. Coefficients of magnitude below 2 cannot saturate.

**Inverse transform.** The 10 stages pair label bits 4, 3, 2, 1, 0, then 9,
8, 7, 6, 5. With r = bitrev5(q), the exponent for bit j is
e = (r mod 2^(4 - j)) << j. Each stage's shift comes from the values written
by the pass before it (the filter product or the previous stage). With m the
largest of v and -v - 1 over every real and imaginary part, sh = 2 when
m >= 2^14, sh = 1 when m >= 2^13 and sh = 0 otherwise. E is the sum of the
10 shifts. No inverse butterfly can saturate. Bin n is found at label
32 bitrev5(bu) + bitrev5(bv), and its real part y is used.

**Normalization, bias and peak.** With e = floor(log2 S)::

    m        = S << (15 - e)  when e <= 15, else S >> (e - 15)
    R        = floor((2^30 - 1) / m)
    p        = (y * R + 2^13) >> 14
    j        = 11 - E
    response = sat16((p + 2^(j-1)) >> j) when j > 0, else sat16(p << -j)
    score    = response + bias[n]

The peak is the bin with the largest score, and ties go to the lowest n.

**Pipe mean.** The reference is the qualifying zone with the largest S
(ties to the lowest zone). For each axis (u = n >> 5, v = n & 31) and each
qualifying zone i::

    d_i  = ((p_i - p_ref + 16) mod 32) - 16
    W    = sum(S_i)                            (28 bits)
    T    = sum(S_i * (d_i + 16))               (unsigned, 33 bits)
    q    = floor((T * 2^9 + W) / (2 W))
    mean = (p_ref * 2^8 + q - 16 * 2^8) mod 2^13

**Log-chroma and smoothing.** With the pipe's 13-bit signed offset,
x = mean + 128 - 16 * offset, which puts the centre of bin bu at
16 bu + 8 - offset in the Q4.8 units of section 3.1. The first result after
reset loads s = x, and every later one sets
s = s + ((x - s) >> k) with k = min(SMOOTH, 8).

**Gains.** G = 4096, R = exp2(s_u) and B = exp2(s_v), where exp2(x) is::

    i    = x >> 12
    j    = (x & 4095) >> 8
    r    = x & 255
    M    = T[j] + (((T[j+1] - T[j]) * r) >> 8)
    gain = 65535 when i >= 4, M << i when 0 <= i <= 3, M >> -i when i < 0

with T[k] = round(4096 * 2^(k/16)) for k = 0 to 16 (T[0] = 4096,
T[16] = 8192).

The reference model also provides default tables for the testbenches. The
default filter is the spectrum of a 5 x 5 binomial kernel (1 4 6 4 1 in each
axis, real, H(0, 0) = 1.0) and the default bias map is
-((bu - 16)^2 + (bv - 16)^2). Neither is loaded by reset.

5.3 Cycle budget
----------------

One butterfly runs each cycle. The four FFT buffers form two planes of 512
words, each word holding two complex points, and the planes swap every
stage. The zone schedule is derived below.

============================================== =========
Step                                           Cycles
============================================== =========
Read, clear, sum and load 1024 bins            268
Forward 2D FFT, 10 passes of 512 + 9           5,210
Filter product, 1024 + 9                       1,033
Inverse 2D FFT, 10 passes of 512 + 9           5,210
Normalization, bias add and peak, 512 + 10     522
Total                                          12,243
============================================== =========

The target is about 14,000 cycles a zone, and the specification's limit is
15,000. ZONE_CYCLES reports the measured figure of the last qualifying
zone, from its first histogram read to its peak. A zone that does not
qualify takes only its read and leaves ZONE_CYCLES unchanged.

6 Scheduling and vertical blanking
==================================

Pipes are served in the order in which their ``hist_done`` rose, the lower
pipe first when two rise in one cycle. A pipe's four zones are searched one
after the other before the next pipe starts. The top releases a partition
after it has read its last zone, so a pipe holds its histograms for 3 zone
searches and one zone read after its own search starts. While CTRL.hold is
1 no search starts, and frames that end meanwhile wait.

With all four pipes ending together the last pipe waits for 12 zone
searches first. The minimum vertical blanking that skips no frame is
therefore::

    B_min = 15 * (Z + G) + 1,000 core cycles

where Z is the largest ZONE_CYCLES value measured and G the largest gap from
a zone's peak to the first histogram read of the next zone, which includes
the combination and gain calculation after a pipe's fourth zone. Z + G is
the spacing of the first ``hist_rd_en`` of consecutive zones, so a
testbench can also measure it directly. The 1,000 cycles cover the read of
the last zone (265 cycles), ``hist_done`` (at most 13 cycles), the start of
the search and the release, rounded up. The resulting figures are listed
below.

=============================== ========== ============ ===========
Z + G (cycles per zone)         B_min      Time         Note
=============================== ========== ============ ===========
13,000                          196,000    174.2 us     Budget low
14,000                          211,000    187.5 us     Target
15,000                          226,000    200.9 us     Limit
=============================== ========== ============ ===========

7 Resets
========

7.1 Reset domains
-----------------

``rst_n`` is taken into ``core_clk`` through a 2-stage synchronizer, for its
assertion as for its release, so every ``core_clk`` and ``cfg_clk`` register
takes the reset on a clock edge and no register or memory write is split.
Every register behind it is reset synchronously, because no ASAP7 scan flop
has an asynchronous reset. The ready and valid ports are gated with
``rst_n`` itself, so they fall with it while the internal reset is on its
way, and the gain ports are gated in the same way to their reset value,
1.0. ``trst_n`` resets the TAP asynchronously, and the TAP is not scanned.
What each reset does is listed below.

================ ==============================================================
Reset            Effect
================ ==============================================================
rst_n alone      Every ``core_clk`` and ``cfg_clk`` register: partitions,
                 search engine, AXI4-Lite registers, MBIST controllers and the
                 core side of the synchronizers. AXI4-Lite ready and
                 ``pix_tready`` are low, and every gain reads 1.0. After
                 the release each partition clears its eight banks (128
                 cycles, ``pix_tready`` low). The
                 TAP keeps its state and its MBIST request. A running MBIST is
                 lost, and a new run starts after the release if the request
                 is still 1
trst_n alone     The TAP goes to Test-Logic-Reset, the IR holds IDCODE and the
                 MBIST request is cleared. A running MBIST is aborted (the
                 controllers return to idle and done is low). The core is not
                 otherwise affected
Both             Everything
================ ==============================================================

The filter spectrum and bias map are not cleared by either reset. CTRL.hold
resets to 1, so no search starts before software has loaded them. After
MBIST the histograms and tables are undefined, so functional use needs a
core reset.

7.2 Minimum lengths
-------------------

A reset must last long enough for every clock, pipeline and handshake that
it clears. ``rst_n`` must be low for at least 4 core cycles (3.6 ns), made
up as follows.

+--------------------------------------------------------------+-------------+
| Item                                                         | Core cycles |
+==============================================================+=============+
| One rising edge of ``cfg_clk``, which comes on every second  | 2           |
| core edge whatever the phase of ``cfg_phase``                |             |
+--------------------------------------------------------------+-------------+
| Assertion at any point within a core cycle                   | 1           |
+--------------------------------------------------------------+-------------+
| Release at any point within a core cycle                     | 1           |
+--------------------------------------------------------------+-------------+
| Total                                                        | 4           |
+--------------------------------------------------------------+-------------+

The synchronizer passes ``rst_n`` to the internal reset 2 core edges later
at both ends, so the internal reset lasts as many core edges as ``rst_n`` was
seen low. With the fall and the rise each anywhere within a core cycle, 4
cycles leave at least 2 edges of internal reset. In those 2 cycles every
synchronous register sees a reset edge, including both ends of the table
handshake (``tbl_req`` on ``cfg_clk``, ``tbl_ack`` on ``core_clk``) and both
stages of each core-side synchronizer, so no stale toggle or level is left.
``clk`` and ``cfg_phase`` must run while ``rst_n`` is low. The partitions
then clear their banks for 128 cycles.

``trst_n`` must be low for at least one TCK period (20 ns) with ``tck``
running. The TAP state, the IR and the MBIST request clear asynchronously,
but the ``tck`` side of the MBIST status (done synchronizer and captured
fail bits) is reset synchronously and needs one ``tck`` edge. When both
resets are asserted together the longer figure, 20 ns, applies.

8 MBIST and TAP
===============

Every macro is tested by March C- at speed on ``core_clk``, with a fail bit
per macro. Each partition has one ``awb_mbist`` on its eight banks in
parallel, and the top has its own on the six top macros inside the search
engine. The BIST multiplexers sit in the SRAM wrappers. The TAP has a 4-bit
instruction register with IDCODE (selected after reset), MBIST_RUN,
MBIST_STATUS and BYPASS. The codes, data registers and the fail-bit order
are given in the Aoraki-AWB Interface, section 7.

A test runs as follows:

1. MBIST_RUN is loaded with 1. The request crosses to ``core_clk`` through
   ``awb_mbist_sync`` and starts all five controllers.
2. MBIST_STATUS is captured until done is 1, and its 38 fail bits are read.
3. MBIST_RUN is loaded with 0, which returns the controllers to idle.
4. ``rst_n`` is asserted before functional use.

While the request is high ``pix_tready`` is low and table accesses get
SLVERR. The ``bist_done`` and ``bist_fail`` ports show the result on the
west edge.

9 Memories
==========

The macros are used as follows. The power figures are the specification's
for the IR-drop analysis.

================== ===== ============ ============================= ========
Macro              Count Size (um)    Use                           Power
================== ===== ============ ============================= ========
fakeregfile_128x64 32    8.36 x 33.6  Histogram banks, 8 per        1.2 mW
                                      partition
fakeram_256x64     4     16.72 x 42.0 FFT buffers                   1.5 mW
fakeram_256x64     1     16.72 x 42.0 Bias map                      1.5 mW
fakeram_256x128    1     16.72 x 84.0 Filter spectrum               2.0 mW
================== ===== ============ ============================= ========

These macros have only a typical timing view, so they take a 10% derate and
every figure that rests on them is an estimate. Their Liberty carries
clock-pin energy that would count each macro several times over its figure,
so the power views are run-time copies of the kit's files without internal
power. The pins lie on M4 along the left edge, so the macros are placed R0
or MY only, with the pin edge toward the logic.

10 Floorplan
============

10.1 Partition
--------------

The partition outline follows from its cells and macros at 53% utilization,
taken from the first synthesis (section 12.1). The plan's estimate of
24,000 cells gave 66 x 148 um, and the synthesized partition is narrower,
as derived below.

==================================== ====================================
Item                                 Value
==================================== ====================================
Cells, first synthesis               10,300 cells, 1,129 um2
Macros, 8 x 8.36 x 33.6 um           2,247 um2
Core at 53%                          43.6 x 148.5 um (6,479 um2)
Die                                  44.7 x 149.6 um
Bank stacks, 4 x 33.6 um             134.4 um high, one on each side edge
Logic band between the stacks        about 26 um
==================================== ====================================

The west stack is placed MY and the east stack R0, so every pin edge faces
the logic band. The pixel pins are on the south edge. The ``hist_``,
``cfg_``, ``stat_``, ``bist_`` and ``scan_`` pins, ``clk``, ``rst_n`` and
``test_mode`` are on the north edge. All four partitions are placed R0.

10.2 Die
--------

All wide buses enter on the south edge, so the partitions stand in a row
along it in pipe order from west to east, and the search engine lies in the
strip along the north edge and in the east column. The die height is set by the partition row and
the north strip, and its width by the 1.6:1 aspect ratio, as derived below.

=========================================== ===============================
Item                                        Value
=========================================== ===============================
South margin (gain registers)               6 um
Partition row                               149.6 um
North strip (engine logic)                  60.2 um    
Height                                      217.9 um
Width at 1.6:1                              348.6 um
Partitions, 4 x 44.7 um                     178.8 um
Channels between partitions, 3 x 9.9 um     29.7 um
Side columns                                about 70 um each
Die                                         348.6 x 217.9 um (75,960 um2)
=========================================== ===============================

The die and the partition row are fixed at RTL freeze (``make
floorplan-top``). The row is centred, which leaves a west and an east
column of 69 um each and a north strip of 60.2 um over the row. Channels
are 10 um at most (9.86 to 9.91 um as placed, because the partitions snap
to the track grid).

The engine is placed from its data flow. The butterfly reads all four FFT
buffers (4 x 64 bits) and writes two buses of 64 bits, each shared by two
buffers, and the complex multiplier reads the filter spectrum (128 bits).
These buses are the widest in the top, so the four buffers and the filter
spectrum stand together in the east column, in two stacks with the engine
between them. The west stack holds FFT buffers 0 and 2, which share write
bits 63 to 0, and the bias map below them, beside the peak search. The east
stack holds FFT buffers 1 and 3 and the filter spectrum below them. The
west stack is mirrored (MY) and the east stack is placed R0, so that every
pin edge faces the 31.2 um logic band between the stacks, as the bank
stacks do in the partition. The macros' positions are listed below.

======================== ========== ==================== ===========
Macro                    Stack      Lower-left (um)      Orientation
======================== ========== ==================== ===========
FFT buffer 0             West       282.906, 148.770     MY
FFT buffer 2             West       282.906, 105.690     MY
Bias map                 West       282.906, 62.610      MY
FFT buffer 1             East       330.804, 174.690     R0
FFT buffer 3             East       330.804, 131.610     R0
Filter spectrum          East       330.804, 46.530      R0
======================== ========== ==================== ===========

The west stack stands 4.32 um east of the partition row, which is the row
halo of both, so no row is left between them. Its top is 26.0 um below the
core's north edge, and the east stack is flush with the core's north and
east edges. Macros in a stack stand four rows (1.08 um) apart. Where they
abutted, the lowest pin of the upper macro lay 0.048 um above the lower
one, closer than the M4 spacing rule. A routing blockage on M2 to M6 runs
along the east and west edges of each partition, from 0.085 um inside the
outline, where the partition's own blockage begins, to 0.3 um outside it.
Horizontal wires cannot cross these edges, so only vertical tracks are
lost. The north strip holds no macro west of the column and carries
the wiring between the west column, the partitions' north edges and the
engine, with the histogram load and the search control placed freely in
it. The west column holds AXI4-Lite, the TAP and the MBIST control next to
their pins.

The horizontal tracks of the strip follow from its height and the
horizontal layers up to M7, less the M2 rails, the M6 straps and the
global-route adjustments of 25% on M2 and 10% above. M2 has seven tracks
in a 0.27 um row, one of them under the rail. The widest crossing is near
the middle of the strip, where the table buses from the AXI4-Lite
registers, the histogram data, configuration and status of two
partitions, the load bus to the FFT and the engine control pass. It is
compared with the capacity below.

=============================================== ==========
Item                                            Tracks
=============================================== ==========
M2, 60.2 um x 22.2 /um, 75%                     1,002
M4, 60.2 um x 20.8 /um, 90%                     1,127
M6, 60.2 um x 15.6 /um, 85% free of straps, 90% 718
Capacity of the strip                           2,847
Table write and read (139 + 129)                268
Histogram data of two partitions (2 x 128)      256
Configuration and status of two partitions      320
Load bus to the FFT (137 + 46)                  183
Partition offsets to the search control         52
Engine control, MBIST and reset                 about 100
Crossing nets at the middle                     about 1,180 (41%)
=============================================== ==========

Every net between the strip and the engine also enters the band between
the stacks, and it cannot pass over ``u_stats3``, where the top has only
M7 (vertical). The entry is compared with its capacity below. The demand
is highest when the histogram load is placed in the column, so that the
four histogram buses enter instead of the load bus.

=============================================== ==========
Item                                            Tracks
=============================================== ==========
Over the west stack's top, 26.0 um on M2 to M6  1,230
M6 over the west stack at the strip's height    408
M3, M5 and M7 in the 4.34 um gap                250
Capacity of the entry                           1,888
Histogram load in the strip                     about 690 (37%)
Histogram load in the column                    about 1,040 (55%)
=============================================== ==========

In the previous floorplan the FFT buffers, the bias map and the filter
spectrum stood along the north edge, where their M1 to M4 blockages left
only M6 over them and a band of 20 um under them, about 1,480 tracks. The
butterfly's and filter's buses crossed that strip as well, about 670 nets,
so the crossing demand exceeded the capacity and the global route
overflowed there.

The east column's band is vertical, so its long wires run on M3, M5 and
M7, and M5 and M7 also pass over the macros. Each buffer has 139 signal
pins along its 42 um pin edge, against 873 M4 tracks.

The top's own cells fill about 5,150 um2 after placement, 13% of the
38,400 um2 outside the partitions, macros and halos. Global placement uses
a target density of 0.50, below the partition's 56% after routing on M1 to
M6, so that the engine's datapath keeps its wiring room while the cells stay
near their macros and pins.

The gain calculation and smoothing are gathered after global placement into
a 45 x 36 um box in the south-east corner, between the bias map and the
filter spectrum above and the south margin below, next to the peak search
that feeds them. Placed freely, they spread between the peak search and the
gain registers, and the gain product missed timing. In the south-west
corner, beside the AXI4-Lite registers and the reset synchronizer, the box
took the margin's gains east over the partitions' pin fields and left 89
gcells of global overflow there. The gains run west from the box along the
south margin, and each pipe's output gain registers stand in the south
margin under the east half of their own partition, next to their pins. The
AXI4-Lite registers read the gains back along the same margin, so its
widest cut, between ``u_stats0`` and ``u_stats1``, carries about 132 nets
against about 280 tracks. The nets from each gain register to its port buffer carry the port
alone. The read-back copy, the register's own hold loop and the next scan
register take a buffer of their own beside the register, so that hold
delay for the read-back never lands on the port's path.

10.3 Pins
---------

The pins are placed on the edges below.

====== =============================================================== =====
Edge   Ports                                                           Pins
====== =============================================================== =====
South  Pixel streams and gains                                         500
West   clk, cfg_phase, rst_n, test_mode, TAP, AXI4-Lite, scan, BIST    190
====== =============================================================== =====

The south pins follow the ISP front end's order. Pipes 0 to 3 follow each
other from west to east, and within a pipe the order from west to east is:

1. ``pixN_tdata[0]`` to ``pixN_tdata[71]``,
2. ``pixN_tvalid``, ``pixN_tuser``, ``pixN_tlast``, ``pixN_tready``,
3. ``gainN_data[0]`` to ``gainN_data[47]``, ``gainN_valid``.

Each pipe's 125 pins lie below its own partition.

11 Power grid and IR drop
=========================

The partitions route on M1 to M6, the top routes signals up to M7, and M8
and M9 carry power only. Both levels use M1 and M2 rails and M5 and M6
straps. A partition's supply pins are its M6 straps. The top places M7
supply straps over the partitions, connected to every partition M6 strap
and to M8, and keeps the M7 tracks between them for the gains. M8 and M9
carry 1.6 um straps at a 10 um pitch, placed from the bump grid so that
each 16 um pad covers two straps of each rail on both layers. The top's
rails stay three rows clear of a partition's north and south edges, so that
the rail of the first placed row outside a partition keeps its via stack to
M5.

The bumps lie on a 50 um grid with VDD and VSS alternating as a
checkerboard, so each rail has one bump per 5,000 um2, about 14 per rail
over the die. Each bump is modelled as source points over the whole
footprint of its pad on the M9 straps. The partition's own IR run takes its
sources only at the real connection points, where a top M7 strap crosses a
partition M6 strap.

Static IR drop is held to 3% per rail at 1.25 times the draw of the
workload (four pipes accumulating while the top searches). Static drop is
linear in current, so the limit at the workload's own draw is
3% / 1.25 = 2.4%, divided between the levels as follows, because their drops
add.

========== ============ ====================================================
Level      Share        Note
========== ============ ====================================================
Top        2.0%         Bumps, M9, M8 and M7 down to the partition M6 straps
Partition  0.4%         From the M7 over M6 crossings to the cells
Total      2.4%         3.0% at 1.25 times the draw
========== ============ ====================================================

The banks alone draw 8 x 1.2 mW = 9.6 mW in a partition, 1.44 W/mm2
over its 6,688 um2. A drop estimate with the SRAM powers is run on
the first floorplan, and the figures rest on typical-only SRAM views, so
they are estimates.

12 Budgets
==========

12.1 Cells
----------

The statement of work planned about 113,000 cells, 24,000 in each
partition and 17,000 at the top. The first synthesis of the full design
(``ZONES`` = 4, every unit of section 1) gives the figures below, which
replace the planned ones. Synthesis is capped at twice the planned figure,
and at most 25% of the cells are SLVT at each level and over the block.

========== ====== ============ ============= ==========
Level      Count  Planned      Synthesis     SLVT
========== ====== ============ ============= ==========
awb_stats  4      24,000 each  10,300 each   20.0%
awb_top    1      17,000       33,403        16.9%
Block             113,000      74,603        18.6%
========== ====== ============ ============= ==========

The partition holds less logic than planned, because a bank update is a
16-bit adder and a few registers per bank. The top holds more, mainly the
complex multiplier and butterfly of the FFT and the per-pipe shadow and
active configuration registers. The zone count stays at 4. With 6 zones the
macro count would rise from 38 to 54, further from the statement of work
than the cell count is now, and neither level is padded or cut to reach a
size. Figures are from ``make synth-stats synth-top``.

12.2 Partition ports
--------------------

Every partition port is registered inside the partition, so each path
between a partition and the top is split at the partition boundary. The
partition side takes at most 40% of the period and the top side the rest,
which gives the budgets below.

The synchronized reset ``rst_n`` is the one exception. It goes straight to
the synchronous reset terms, so that the partitions take the reset on the
same core edge as the top, and its path inside the partition still fits the
355 ps share. The top gates each ``pixN_tready`` port with its own ``rst_n``
input, so the port falls with ``rst_n`` before the internal reset arrives.

========================== ==========
Part of 0.8888 ns          Budget
========================== ==========
Inside the partition, 40%  355 ps
Outside the partition      533 ps
========================== ==========

The paths are checked again by a flat timing run across both levels. The
external port budgets are given in the Aoraki-AWB Interface, section 3.

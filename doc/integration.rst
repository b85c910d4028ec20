============================
Aoraki-AWB Integration Notes
============================

1 Design
========

Aoraki-AWB (``awb_top``) is placed in the SoC next to the ISP front end,
which drives the four pixel streams and takes the four gain outputs on the
south edge. The SoC drives the core clock, the AXI4-Lite clock phase, the
resets, the TAP and the test inputs on the west edge. The die is
348.624 x 217.890 um and holds four hardened ``awb_stats`` partitions and
38 SRAM macros. Signals are routed on M2 to M7, and M8 and M9 carry the
power grid. The ports and registers are given in the Aoraki-AWB Interface,
and the function and floorplan in the Aoraki-AWB Specification.

Measured figures name the run and commit that they come from. Top-level
figures are from the layout of release 1.3 (``make signoff`` from a clean
clone at cfcb7e5) and its sign-off, recorded in the run records
"Aoraki-AWB release 1.3", "awb_top: eleventh pass", section 6, and
"awb_top: twelfth pass", section 2, unless a paragraph names another
layout. That layout is not signed off (the top is SIGNOFF OPEN), so a
signed-off layout's figures must replace them. Partition figures are from the run
record "awb_stats: sign-off record" (commit e636868), which the release
build repeated.

2 Memory requirement
====================

Each histogram bank is a two-port register file that is read and written
on the same edge. When a read meets a masked write on one address, the
memory must return X (any value) on the bits being written and the stored
value on the masked-off bits. The update pipeline relies on this for
updates of different lanes of one word in consecutive cycles, and forwards
only updates of the same bin. A macro that corrupts masked-off bits in this
case cannot be used. The bank model in the testbench drives X on the
written bits to check this.

3 Pins
======

3.1 West edge
-------------

The 190 west pins lie on M4, spread evenly (about 1.04 um apart) between
10 um from the north-west corner and 10 um from the south-west corner.
Their groups are listed below from north to south. Within a group the pins
follow in the order shown, and each bus runs from bit 0 southward.

===== ================================================================ =====
Group Ports, north to south                                            Pins
===== ================================================================ =====
1     s_axil_awaddr[0:15], s_axil_awready, s_axil_awvalid              18
2     s_axil_wdata[0:31], s_axil_wready, s_axil_wstrb[0:3],            38
      s_axil_wvalid
3     s_axil_bready, s_axil_bresp[0:1], s_axil_bvalid                  4
4     s_axil_araddr[0:15], s_axil_arready, s_axil_arvalid              18
5     s_axil_rdata[0:31], s_axil_rready, s_axil_rresp[0:1],            36
      s_axil_rvalid
6     clk, cfg_phase, rst_n, test_mode                                 4
7     tck, trst_n, tms, tdi, tdo                                       5
8     bist_done, bist_fail                                             2
9     scan_en, scan_in[0:31], scan_out[0:31]                           65
===== ================================================================ =====

3.2 South edge
--------------

The 500 south pins lie on M5. Pipes 0 to 3 follow each other from west to
east, and each pipe's 125 pins lie under its own partition (``u_stats0``
westmost), whose west edge is about 69 + 54.6 N um from the die's west edge
for pipe N. Within a pipe the order from west to east is:

1. ``pixN_tdata[0]`` to ``pixN_tdata[71]``,
2. ``pixN_tvalid``, ``pixN_tuser``, ``pixN_tlast``, ``pixN_tready``,
3. ``gainN_data[0]`` to ``gainN_data[47]``, ``gainN_valid``.

The pixel pins stand under the partition's own pins, and the gains spread
over its east 40%. The abstract of section 11 gives every position.

4 Clocks
========

4.1 Clocks and modes
--------------------

The clocks defined in the constraints are listed below. ``core_clk`` and
``scan_clk`` are two uses of port ``clk`` and share one tree.

========== ================================== ========= =================
Clock      Source                             Frequency Modes
========== ================================== ========= =================
core_clk   Port ``clk``                       1.125 GHz func, mbist
cfg_clk    Gate on ``clk``, enabled from      562.5 MHz func, mbist
           ``cfg_phase``
scan_clk   Port ``clk``                       100 MHz   shift
tck        Port ``tck``, asynchronous         50 MHz    func, shift, mbist
========== ================================== ========= =================

The clock uncertainty is 27 ps for setup and 8 ps for hold on every clock.

4.2 AXI4-Lite clock
-------------------

The block makes ``cfg_clk`` by gating ``clk``, so the SoC must give it the
phase of its own divided clock. The SoC drives ``cfg_phase`` from a
register of its divider on the core clock, high in the core cycle before
each rising edge of its AXI4-Lite clock and low in the other. The block
registers the inverse of the signal and enables the clock gate from that
register, which equals ``cfg_phase`` of the next cycle as long as the
signal toggles. The register is needed because the tree reaches the gate
about 300 ps ahead of the other registers, which would leave an enable
from the port too little time.

``cfg_phase`` must keep toggling whenever ``clk`` runs in modes func and
mbist, during reset as well, because the ``cfg_clk`` registers are reset
synchronously. Held low it lets the gate pass every core pulse, and held
high it stops ``cfg_clk``. In mode shift ``test_mode`` forces the gate open
and ``cfg_phase`` is not used.

4.3 Insertion delay
-------------------

The clock arrival at the port registers of each clock, measured from the
clock port with extracted parasitics, is listed below in ps. The port
budgets of section 5 count from the mean. These figures are from the
release 1.3 layout (clocks check of its sign-off run).

========== ========================== ======= ======= ======= ================
Clock      Port registers             SS      TT      FF      Run
========== ========================== ======= ======= ======= ================
core_clk   135, mean                  653.6   470.4   367.3   release 1.3
core_clk   135, latest                705.7   526.7   424.2   release 1.3
cfg_clk    105, mean                  624.1   448.3   349.9   release 1.3
tck        21, mean                   249.6   182.6   144.6   release 1.3
scan_clk   271, mean, mode shift      644.8   463.8   362.1   release 1.3
========== ========================== ======= ======= ======= ================

The specification holds every ``core_clk`` port register within 44.4 ps of
the mean. On the release 1.3 layout 33 of the 135 miss that target at
each of SS, TT and FF: the registers of ``gain1_data``, whose clock
branch the routed nets make late. The latest is ``gain1_data[7]``'s
register, 52.0 ps after the mean at SS, 56.3 ps at TT and 57.0 ps at FF,
and the gain outputs of pipe 1 lose that time inside the block until a
signed-off layout. The ``cfg_clk`` port registers lie within 41.2 ps of
their mean at SS, inside their 88.9 ps.

5 Port budgets
==============

Each budget is the time outside the block. It is counted from the rising
edge of the port's clock as it reaches the block's port registers, that is
the edge at ``clk`` (or ``tck``) delayed by the mean arrival of section
4.3. The port registers are the AXI4-Lite and TAP registers on the west
edge, the gain registers in the south margin and the registers behind the
partitions' pixel ports. The SoC must therefore balance its own registers
against that mean and not against the ``clk`` pin. The minimum outside
delay of every port is 0. The budgets assume a BUFx2_ASAP7_75t_R driving
each input and 10 fF on each output, and they are listed below.

============================= ==== ========= =========== ===================
Ports                         Dir  Clock     Modes       Outside budget
============================= ==== ========= =========== ===================
pixN_tdata, pixN_tvalid,      in   core_clk  func, mbist 400 ps
pixN_tuser, pixN_tlast
cfg_phase                     in   core_clk  func, mbist 400 ps
pixN_tready                   out  core_clk  func, mbist 360 ps
gainN_data, gainN_valid       out  core_clk  func, mbist 360 ps
bist_done, bist_fail          out  core_clk  func, mbist 360 ps
s_axil_* inputs               in   cfg_clk   func, mbist 890 ps
s_axil_* outputs              out  cfg_clk   func, mbist 890 ps
test_mode, scan_en, scan_in   in   core_clk  func, mbist 355.5 ps (40%)
scan_out                      out  core_clk  func, mbist 100 ps
tms, tdi                      in   tck       every mode  8 ns (40%)
tdo                           out  tck       every mode  8 ns (40%)
All but clocks, TAP, resets   both scan_clk  shift       4 ns (40%)
rst_n                         in   none      every mode  888.8 ps to the
                                                         synchronizer, 400
                                                         ps to the ready,
                                                         valid and gain
                                                         outputs
trst_n                        in   none      every mode  8 ns inside
============================= ==== ========= =========== ===================

``tdo`` changes on the falling edge of ``tck`` and is taken on the next
rising one. ``bist_done`` and ``bist_fail`` are status levels, read once
they have settled.

6 Timing views
==============

The hand-off timing models and constraints (section 11) are in ps and fF.
They differ from the block's own sign-off in the ways below, and the SoC
must allow for each.

1. The generated ``cfg_clk`` is removed from the views. The AXI4-Lite arcs
   are relative to ``clk`` at the port, and the SoC must time these ports
   against every second rising edge of ``clk``, the edges on which its own
   AXI4-Lite clock rises.
2. Each output carries only its latest arrival, so SoC hold checks on the
   outputs need margin. Against flat timing of the release 1.0 layout they
   came out 3 to 23 ps optimistic at FF and up to 54 ps at SS
   (``s_axil_rdata[0]``), and the pixel inputs asked up to 24 ps too
   little hold (run record "Hand-off views of the routed levels",
   section 7).
3. The views carry no derate, so the SoC applies its own OCV. Sign-off
   applied 5%, and 10% on the SRAMs, whose figures are estimates.
4. Liberty is written for mode func only. Shift and MBIST timing at the SoC
   rests on the netlist, the SPEF and the SDC of each mode.

7 Power and IR drop
===================

The block draws 86.0 mW at TT on the workload of four pipes accumulating
while the top searches (sign-off of the release 1.3 layout, 85.98 mW;
70.1 mW of it in the SRAMs, 7.5 mW in the clock trees), which is 123 mA
in each rail at 0.70 V. The figure rests on the stated SRAM powers and is an estimate.

The bumps lie on a 50 um grid of 7 x 4 centred on the die, with VDD and
VSS alternating as a checkerboard, so each rail has 14 bumps. The
south-west bump is VDD, centred at (24.3, 33.9) um from the die's
south-west corner, and each pad is 16 um square. The M8 and M9 straps
(1.6 um at a 10 um pitch) are placed from this grid, so each pad covers two
straps of each rail on both layers, and the package bumps must land on
exactly this grid.

The 3% limit at 1.25 times the draw is 2.4% at the workload's own draw,
shared between the levels because their drops add. The measured static
drop of each rail is listed below, at the top from the release 1.3
sign-off and in the partition from its own sign-off at e636868.

====== ===== ========= ========= =======
Rail   Bumps Top       Partition Sum
====== ===== ========= ========= =======
VDD    14    1.12%     0.31%     1.43%
VSS    14    1.26%     0.26%     1.52%
Share        2.0%      0.4%      2.4%
====== ===== ========= ========= =======

At 1.25 times the draw the sums are 1.8% and 1.9% against the 3% limit.
The drop of the bumps and package is not part of these figures.

8 Resets
========

8.1 Effects and lengths
-----------------------

``rst_n`` is asserted and released through a 2-stage synchronizer on
``core_clk``, and it gates the ready, valid and gain outputs directly, so
within 400 ps of it the ready and valid outputs are low and every gain
reads 1.0. ``trst_n`` resets the TAP asynchronously.
What each reset does and its minimum length are listed below.

============ ========================================================= ======
Reset        Effect                                                    Length
============ ========================================================= ======
rst_n alone  Every ``core_clk`` and ``cfg_clk`` register. Ready        3.6 ns
             outputs are low, gains read 1.0, and the banks are
             cleared for 128 cycles after the release. The TAP keeps
             its MBIST request, so a lost run starts again after the
             release.
trst_n alone The TAP goes to Test-Logic-Reset with IDCODE selected,    20 ns
             and the MBIST request is cleared, which aborts a running
             MBIST. The core is not otherwise affected.
Both         Everything.                                               20 ns
============ ========================================================= ======

``rst_n`` must be low for at least 4 core cycles with ``clk`` and
``cfg_phase`` running, and ``trst_n`` for one TCK period with ``tck``
running. The derivation is given in the Aoraki-AWB Specification, section
7.2. Neither reset clears the filter spectrum or the bias map.

8.2 Reset sequence
------------------

The SoC resets the block as follows.

1. With ``clk``, ``cfg_phase`` and ``tck`` running, ``rst_n`` and
   ``trst_n`` are asserted together for at least 20 ns.
2. Both are released, ``trst_n`` with ``tms`` high. ``rst_n`` passes the
   block's own synchronizer and may fall and rise at any time.
3. AXI4-Lite transfers are accepted from the first ``cfg_clk`` cycle after
   the internal reset ends. Each pipe's ``pixN_tready`` rises at most 140
   core cycles after ``rst_n``, once its banks have been cleared.
4. Software loads the filter spectrum and the bias map while CTRL.hold is
   still 1 (its reset value), commits each pipe's configuration and then
   clears CTRL.hold.

An AXI4-Lite transfer in progress when ``rst_n`` is asserted is lost, so
the master must be reset at the same time or discard it.

9 Test
======

9.1 Scan shift
--------------

The block has 32 scan chains of 282 to 283 registers, with 61 lockup
latches where a chain changes between the ``core_clk`` and ``cfg_clk``
branches and ahead of each partition chain. Chain c runs from
``scan_in[c]`` to ``scan_out[c]``. Every scan flop has only an inverted
output, so each register inverts the bit that it passes on. The chain list
of ``awb_top`` in the hand-off folder (``scan_chains_awb_top.txt``) gives
each chain's registers in shift order, its length and its count of
inversions.

Shift runs with ``test_mode`` and ``scan_en`` high, which forces every
clock gate open, and ``clk`` at 100 MHz. ``scan_in`` and every functional
input are driven, and ``scan_out`` and every functional output are
strobed, within the 4 ns budgets of section 5. The TAP and the ``tck`` side
of the MBIST synchronizers are not on the chains. Only shift is
constrained as a test mode. In modes func and mbist both test inputs are
held low, and the TAP is live in every mode.

9.2 TAP and MBIST
-----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It is reset
by ``trst_n`` low for at least 20 ns with ``tck`` running and ``tms`` high
at the release, or by five ``tck`` cycles with ``tms`` high. The
instructions, their codes and data registers and the MBIST fail-bit order
are given in the TAP instruction list in the hand-off folder
(``tap_instructions_awb_top.txt``) and in the Aoraki-AWB Interface,
section 7.

Every macro is tested by March C- at speed on ``core_clk``, with one fail
bit per macro. A test runs in mode mbist as follows.

1. The TAP is reset and MBIST_RUN is loaded with 1. The request crosses to
   ``core_clk`` and starts all five controllers.
2. MBIST_STATUS is captured until done (shifted out first) is 1, and its
   38 fail bits are read. A run takes about 2,600 core cycles
   (Aoraki-AWB Interface, section 7.2).
3. MBIST_RUN is loaded with 0, which returns the controllers to idle.
4. ``rst_n`` is asserted, and the filter spectrum and bias map are loaded
   again before functional use, because MBIST leaves every macro undefined.

While the request is high no pixel beat is accepted and table accesses end
with SLVERR. ``bist_done`` and ``bist_fail`` show the result on the west
edge.

10 Minimum vertical blanking
============================

A pipe's frame is skipped when it starts before the top has released the
histograms of the previous one. With all four pipes ending together, the
vertical blanking must be at least 211,000 core cycles (187.5 us) at the
target search time of 14,000 cycles a zone, and 226,000 cycles (200.9 us)
at the specification's limit of 15,000. The rule is derived in the
Aoraki-AWB Specification, section 6. The top's testbench in the release 1.3
sign-off run measured 12,243 cycles a zone (ZONE_CYCLES), but the gap
between zones was not recorded, so the SoC should plan with the target.
Frames that end while CTRL.hold is 1 wait, and later frames of that pipe
are skipped.

11 Hand-off views
=================

``make handoff`` builds the final layouts of both levels and writes their
views into ``build/handoff/awb_stats/`` and ``build/handoff/awb_top/``,
from the parasitics that sign-off extracted from the same layouts. None of
these views is committed. The SoC needs those of ``awb_top``, which are
listed below.

============================ =================================================
File                         Content
============================ =================================================
awb_top.gds                  Layout with the partitions, SRAM cells empty
awb_top.lef                  Abstract with blockages up to M7 and the supply
                             pins on their M8 and M9 straps
awb_top_SS/TT/FF.lib         Timing model of mode func at each corner
awb_top.v                    Netlist without fill, tap and decap cells
awb_top_physical.v           Netlist with every cell and the supplies
awb_top_SS/TT/FF.spef        Sign-off extraction, equal at the three corners
                             because ASAP7 has one extraction corner
awb_top_func/shift/mbist.sdc Constraints of each mode
============================ =================================================

The chain lists and the TAP instruction list are kept in the hand-off
folder of the repository. The views were last written from the release
1.3 layout (``make handoff NUM_CORES=4`` in its build; run record
"Hand-off views of the routed levels", section 8).

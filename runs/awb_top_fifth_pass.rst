===========================================================
awb_top: fifth pass, gain ports, SRAM clocks and port skew
===========================================================

1. Starting point
=================

The fourth pass (``runs/awb_top_fourth_pass.rst``) signed the top off with
setup at -488.4 ps at SS, output setup at -836.5 ps on ``gain2_data[47]``,
port-register skew of 162.3 ps and six routing violations. This pass
changes the stages below and keeps the floorplan, the outline and the
partition:

- Each gain register's nets up to its port buffer carry the port alone
  (``flow/awb_top/gain_branch.tcl``, section 2).
- Hold repair leaves alone every net of a hold path whose setup slack at
  SS is too small for the delay, not only the endpoint's net
  (``flow/awb_top/setup_guard.tcl``, section 3), in the hold stage and in
  the last-violation round.
- Each SRAM clock tap is chosen by the arrival it gives (section 5), and
  the core clock's port registers are brought to the clock's mean arrival
  after the tree (``flow/awb_top/port_balance.tcl``, section 6).
- Stacked macros stand four rows apart, and a routing blockage on M2 to
  M6 runs along the partitions' east and west edges (section 7).
- The level checks' port-group bars are derived per interface in the
  Aoraki-AWB Specification, section 2.1: 27 ps on the core clock, 500 ps
  for scan and 1 ns for the TAP, against a single 27 ps before. Run on the
  fourth pass's routed top with sign-off's SPEF, the check now passes scan
  (321.5 ps at SS, 240.6 ps at FF) and the TAP (26.7 and 15.6 ps), and
  still fails gain1 at SS (34.4 ps), AXI4-Lite (80.1 and 52.8 ps) and MBIST
  (118.3 and 108.8 ps). That run was not given the top's stitch report, so
  its chain-balance section failed and is not a figure.

Every figure below is from ``make`` in the build folder with eight threads,
or from a probe on one of its databases, named with it.

2. Gain port nets
=================

In the fourth pass the ``gain2_data[47]`` register drove its port, the
AXI4-Lite read-back copy ``u_axil_regs.gain_copy[143]`` (on ``cfg_clk``),
its own hold loop and the next scan register from one QN net and one
inverter. The read-back needs hold delay at FF, where ``cfg_clk`` reaches
its registers about 120 ps after ``core_clk`` reaches the gain registers
(a probe on the fourth pass's ``cts.odb`` read the gain register's clock
at 337.5 ps and the copy's at 458.0 ps). The hold repairs put that delay
on the shared nets, five hold buffers and 83.6 fF on the QN pin, and the
port missed by 836.5 ps.

After global placement and scan stitching, every load other than the next
cell towards the port now hangs from a buffer of its own beside the
driver, and the nets from the register to the port buffer are held
(dont_touch)::

   [INFO FLW-0945] gain_branch: 2 ports without a register within four cells: gain1_valid gain2_valid
   [INFO FLW-0944] gain_branch: 196 gain ports (64 tied off), 260 branch buffers, 272 nets held to their port

At placement the worst gain output read +156.2 ps at SS (``gain2_data[9]``).

3. Setup guard over the whole path
==================================

The fourth pass's fast hold session held only the net into each endpoint
whose setup slack at SS was too small. The resizer then walked back along
the path and put the delay on the first net it could change, often a
shared one: besides the gain ports, the MBIST selects of the FFT buffers'
write data took hold buffers (two of 162 and 173 ps) and their write
data missed setup at SS by up to 160.4 ps (probe on the fourth pass's
``final.odb`` and sign-off SPEF). ``setup_guard.tcl`` now writes the setup
slack at SS of every net on each near-critical path (slack under 400 ps),
and each hold session holds every net of a violating hold path whose slack
is under three times the hold it lacks plus ``HOLD_SETUP_GUARD`` (20 ps).
The last-violation round writes the same list from the extracted
parasitics in its core session and applies it in both sessions. A probe on
the fourth pass's ``cts.odb`` with a hold margin of 40 ps held 900 nets.

4. Table read select in the west column (dropped)
=================================================

The worst placed paths in the fourth pass ran from ``u_search.tbl_ack`` in
the north strip to the west column, east across the partition row to the
gates that combine the table word with the acknowledge beside the filter
spectrum, and back west to ``s_axil_rdata``. A trial moved every cell in
both the acknowledge's fan-out and a read-data register's fan-in beside
that register after global placement (144 cells). Placement then started
at -865.0 ps instead of -501.6 ps and stood at -425.1 ps after 740 moves of
the repair, against -156.1 ps without the move: the read-data registers
are spread over the west column and two channels, so the shared gates went
to centroids between them and the table word took the long wires instead.
The run was stopped and the script dropped.

5. SRAM clock taps
==================

The first run of this pass (run A: the changes of sections 2 and 3 and
the routing fixes of section 7, nothing else) built a tree on which the
FFT buffers were clocked at 1,001 to 1,028 ps at SS, against 705 to 751 ps
in the fourth pass and a mean of 634 ps at the registers that read them.
``clock_attach.tcl`` hangs each SRAM's buffer beside the nearest leaf of
its tree, which for the east column's FFT buffers stood in the north
strip 70 to 120 um away, and on this tree the levels above it were late
as well. The tree stage's hold repair then inserted 7,446 buffers (1,788
in the fourth pass) and setup at SS stood at -319.3 ps after the tree.

A second run (run B) put each SRAM's buffer beside its clock pin, so that
the long wire became the tree net's: the buffers were clocked at 1,004 to
1,082 ps, since the delay sat in the late branch above. The third run (run
C) chose the tap by measurement (``flow/awb_top/sram_clock.tcl``, sourced
by ``clock.tcl`` before any repair): for each SRAM the target is the mean
late arrival of the registers that capture its read data, and among the
SRAM's own tree nets the two nearest of each depth are tried and the one
measured nearest the target is kept::

   sram_clock: u_search.u_fft_buf0.u_mem target 636.4 ps, 1067.6 ps on net15695, now 622.1 ps on clknet_2_0_0_clk_regs
   sram_clock: u_search.u_fft_buf2.u_mem target 636.4 ps, 988.8 ps on net15695, now 637.1 ps on clknet_2_0_0_clk_regs
   sram_clock: u_search.u_filter_ram.u_mem target 780.1 ps, 869.6 ps on net15693, now 768.7 ps on clknet_4_13_0_clk_regs

The tree stage then inserted 3,643 hold buffers, and setup at SS after the
tree stood at -205.6 ps (432 endpoints) against -319.3 ps.

6. Port registers
=================

Sign-off holds every register on a port path of ``core_clk`` within 5% of
the period (44.4 ps) of the clock's mean arrival, which is the mean over
all of the clock's registers, not over the port registers, and reads each
register at the middle of its early and late arrival. ``port_balance.tcl``
runs at SS after the tree stage and before the hold stage: a late group of
port registers gets its highest buffer that clocks nothing else moved to
an earlier branch of the same root, and an early group gets one delay
buffer, sized so that its clock pins' slew stays under 40 ps at SS. A
session at FF then measures the result. On the fourth pass's tree (probe,
placement parasitics) it took the worst deviation from 163.3 to 14.1 ps at
SS, 135.3 to 16.5 ps at TT and 118.2 to 19.9 ps at FF. In run C::

   port_balance: slow before, worst +76.4 ps (gain0_data[34]$_SDFFE_PN0P_), 53 over 44.4 ps
   port_balance: slow after, worst +18.9 ps (gain2_data[37]$_SDFFE_PN0P_), 0 over 44.4 ps
   port_balance: fast as found, worst -20.8 ps (gain2_data[40]$_SDFFE_PN0P_), 0 over 44.4 ps

7. Global placement's routability mode
======================================

Run C routed globally with 29 gcells of overflow (M2 9, M4 7, M6 13) and
780,510 um of wire, against 633,842 um in the fourth pass. Setup at SS on
the global routes read -537.4 ps before the repair, -359.1 ps after it and
-363.3 ps at the end of the stage, and the fast session left hold at FF at
-8.8 ps, where the guard held 24 nets.
Its global placement had inflated the cells by 283.8% for routability,
against 122.9% in the fourth pass, and left 589,257 um of HPWL against
480,634 um. In both runs the routability mode counted 36% of the tiles as
overflowed in every iteration, which is the partitions' M1 to M6 blockage
rather than demand, and it kept the inflation of the iteration with the
least overflow, so the inflation it keeps is noise.

Run D is run C placed with ``GPL_ROUTABILITY_DRIVEN = 0``. Global placement
inflated the cells by 4.7%, the detailed placement's HPWL was 388,891 um,
and setup at SS after the placement repair was met (+0.2 ps, no
violating endpoint). After the tree the worst path was the engine clock
gate's enable (-217.0 ps, 475 endpoints), and the global route left
584,940 um of wire and 171 gcells of overflow (M2 73, M4 38, M6 46), 100
of the 103 congested gcells in the south margin between x = 180 and 220
um under ``u_stats2``, where the gain registers, their branch buffers and
the read-back run west. Setup at SS on the global routes read -465.7 ps
before and -255.8 ps after the repair.
The hold stage's sessions at global route then rerouted their new cells
through that congestion: at the end of the stage setup at SS read
-784.2 ps and the fast session left hold at FF at -146.7 ps with 306 nets
held. Run D was stopped in detailed routing and the routability mode
stays on. Judged at global route, neither placement meets the bar: run C
has the timing of a spread placement, run D the congestion of a packed
south margin.

8. Detailed routing of run C
============================

Detailed routing of run C (``make final-top``, files of 55bfde8) was down
to 6 violations at its 9th iteration and to 3 at its 40th, all M6 line
ends at the new routing blockage::

   Metal Spacing  obstruction ... net:net22444  (224.2440, 145.4080) - (224.3090, 145.4400) on Layer M6
   Metal Spacing  obstruction ... net:net14418  (278.8680, 147.9680) - (278.9010, 148.0000) on Layer M6
   Short          obstruction ... net:net7390   (278.8370, 135.6800) - (278.8680, 135.7120) on Layer M6

The four M4 spacing violations at the stacked macros' abutments are gone
with the four-row gap. The M6 shorts at the partition's edge have moved
to the blockage's outer edge, 0.3 um east of ``u_stats2`` and
``u_stats3``, whose x is not on the M6 line-end grid; the blockage's
edges must be put on the grid. The router kept iterating over those
three markers, and by its 58th iteration each took more than five
minutes. It was stopped there, 106 minutes in, against 37 minutes for the
whole detailed route of the fourth pass, so run C has no routed database,
last-violation round or sign-off.

9. Next fixes
=============

- Put the routing blockage's edges beside the partitions on the M6
  line-end grid, so that a wire ending at the blockage keeps its spacing.
- Place the top without the routability mode, as in run D, and give the
  south margin under ``u_stats2`` its capacity back (a lower density for
  the gain registers' region and its branch buffers), since the mode's
  inflation is noise here.
- The engine clock's own tree: in run C the complex multiplier's product
  register was clocked at 464 ps and the butterfly register that feeds it
  at 660 ps at SS, over leaves of up to 114 ps. The tree builder chose
  sink clusters of 20 sinks and 50 um on ``clk_regs`` and 30 and 50 um on
  the engine clock. A trial tree on run C's placement with
  ``-sink_clustering_size 12 -sink_clustering_max_diameter 25`` built
  fewer leaf buffers (169 and 130 against 276 and 214), read -281.7 ps at
  SS after the tree's repair (413 endpoints) against -205.6 ps, and took
  4,043 hold buffers against 3,643, so it was not kept. The skew between
  the butterfly's and the multiplier's registers needs its own fix.
- Detailed routing of the top now stops after 40 iterations
  (``DETAILED_ROUTE_END_ITERATION``), as the last-violation round's does
  after 12, so that a few markers that it cannot clear do not hold the
  build. No run has used the bound yet.
- The AXI4-Lite table read (section 4) remains the worst placed path.
- Route, round and sign-off of the fifth pass's layout remain to be run.

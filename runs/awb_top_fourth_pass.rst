===========================================================
awb_top: fourth pass, floorplan from the data flow, at M7
===========================================================

1. Starting point
=================

The third pass (``runs/awb_top_third_pass.rst``) routed the top with
signals on M2 to M7 and signed it off with setup at -985.7 ps. Its global
route kept 8 gcells of overflow in the north strip, the flow's repair after
global routing was left out, and the hold stage's fast sessions put
buffers on paths that were critical at SS. This pass redesigns the top
floorplan within the frozen outline (Aoraki-AWB Specification, section
10.2) and changes the stages that follow it:

- The FFT buffers and the filter spectrum stand in two stacks in the east
  column around the engine, with the bias map closing the west stack beside
  the peak search, and the north strip holds no macro. The revised
  floorplan and clocking sections were checked before the first run
  (Aoraki-AWB Design Review, section 3), and the west stack was lowered by
  26.0 um so that the strip's wiring enters the column on M2 to M6.
- Placement density is 0.50 instead of 0.70.
- The hold stage's fast functional session leaves alone the nets into
  endpoints within 40 ps of a setup miss at SS, and a report session at
  SS follows each fast session (``flow/awb_top/hold.tcl``).

Every figure below is from ``make grt-top`` in the build folder with eight
threads, or from a probe named with it.

2. First run of the new floorplan
=================================

The first run (run 1, flow of 717c5f6: gain box in the south-east corner)
placed, built the tree and routed globally. Global placement inflated the
cells for routability by 118.7% and ended at a weighted congestion of
1.06. The global route found no overflow on M2 to M7::

   Total          7782706        966389           12.42%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 632578 um
   [INFO GRT-0303] Global routing runtime = 00:01:53

against 8 gcells in 664 s in the third pass. The stages' timing at SS is
listed below.

==============================  ==========  ===========  ===========================
Stage                           Setup (ps)  Endpoints    Worst endpoint
==============================  ==========  ===========  ===========================
Placement, before repair        -501.3      1,071        AXI4-Lite read data
Placement, after repair         -108.2      21           AXI4-Lite read data
Tree, before repair             -370.2      1,957        ``shadow_clip``
Tree, after repair              -229.0      1,597        AXI4-Lite read data
Hold stage, SS session          -198.6      n/a          n/a
Global route, flow's repair     -1,118.9    3,028        AXI4-Lite read data
==============================  ==========  ===========  ===========================

The worst placed path ran from ``u_search.tbl_ack`` in the north strip to
the west column, across the partition row to the table read multiplexer
beside the filter spectrum, and back to ``s_axil_rdata`` in the west
column. The hold stage's fast functional session held 1,647 nets for setup
at SS and left setup at SS at -198.6 ps, where the third pass's sessions
had taken it from -347.9 to -1,009.3 ps.

The flow's repair after global routing stalled: after 230 moves its worst
slack stood at -1,118.7 ps on ``s_axil_rdata[29]``, and the run was
stopped. A probe on the same tree with the slow corner alone read
-195.3 ps on the same kind of path. With both corners loaded, the capture
clock of ``cfg_clk`` took fast delays up to its gate (``clk (in)`` 23.9 ps
on the capture side against 54.6 ps on the launch side), so the repair
worked on a path that sign-off does not see. The tree stage's repair was
caught the same way: in the second run it stood at -368.5 ps after 1,190
moves. Setup on the crossings between ``core_clk`` and ``cfg_clk`` is now
cut in the tree stage's two-corner session (``flow/awb_top/clock.tcl``),
and the repair after global routing runs in the hold stage's slow
functional session, with the slow corner alone
(``flow/awb_top/hold.tcl``).

The single-corner probe at global route showed the clock tree spread: core
registers were reached between 532 and 854 ps at SS after the tree, the
reset synchronizer beside the clock port at 905 ps and the gain box in the
south-east corner at 656 ps. Its worst path at global route ran from the
reset synchronizer to ``u_gain_smooth.state`` in the gain box (-318.0 ps),
over three wire buffers of 110 to 216 ps each. A trial tree with
``-balance_levels`` on the same placement read -378.4 ps before repair and
the same spread, so it was not kept.

3. Gain box and table read register
===================================

The second and third runs moved the gain box to the south-west corner,
and the third also held the 128 table read registers
(``u_search.tbl_rdata``) in the west column beside the read-data pins, so
that only the macro's read crossed the die. At placement this gave
-55.7 ps (38 endpoints) against -108.2 ps, and after the tree -57.6 ps
against -229.0 ps. At global route it lost both gains: the route left 89
gcells of overflow in the south margin at x = 180 um, where the gains from
the south-west box cross the partitions' pin fields, its wire grew from
632,578 to 754,730 um, and the table read ran 250 um west on M2 to M5
(two wire buffers of 594 and 649 ps). With the slow corner alone the global
routes read -1,045.5 ps on ``u_search.tbl_rdata[33]``. The gain box went
back to the south-east corner and the table read register to the search
controller's own placement.

4. Layers of the long nets
==========================

The same tree was routed globally twice in probes, with the slow corner
alone:

========================================  ==========  ============
Global route                              Setup (ps)  TNS (ns)
========================================  ==========  ============
Placement estimate                        -160.2      -2.9
Global route                              -957.2      -221.4
Global route, ``-resistance_aware``       -278.8      -108.4
========================================  ==========  ============

Without resistance awareness the router left the long nets on M2 to M5,
whose resistance the placement estimate averages, and the clock nets
mostly on M4 and M5 (the longest leaf net, 341 um of guides, was 55
M4 guides to 26 M5). The flow now routes with ``ENABLE_RESISTANCE_AWARE
= 1``, and the hold stage's and the last-violation round's incremental
routes take the same option.

5. Hold stage
=============

In the third run the slow functional session repaired setup from -139.8
to -31.1 ps at SS on placement parasitics. The fast functional session,
with a flat guard of 40 ps (855 nets), took hold at FF from -57.3 to
+10.0 ps, but setup at SS then read -160.2 ps: a net with more than 40 ps
of setup slack can still take several delay cells, each about three times
slower at SS than at FF. The stage now runs a session with both corners
loaded, which repairs hold without breaking setup at either corner and
cuts the ports and the crossings as the tree stage does, and the fast
functional session repairs only what is left, leaving alone each net
whose setup slack at SS is less than three times its missing hold at FF
plus 20 ps.

At global route the slow functional session's setup repair took -1,045.5
to -657.1 ps with the design repair alone (334 slew violations, 491
buffers), then its timing repair removed and inserted buffers in turn
(-1,172.9 ps) and the incremental route stopped::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (531, 165) usage=65535 limit=3300

Buffer removal is now left out of the setup repair on global-route
parasitics. In the fourth run the slow session's setup repair after the
tree made no progress after 2,570 moves on the AXI4-Lite read data path of
section 2 (-156.5 ps), so it is bounded to 800 moves (``HOLD_SETUP_MOVES``).

6. Flat timing constraints
==========================

The partition ``scan_in`` cut of ``constraints/awb_top/ports_scan.sdc``
now goes through the pins where they are hierarchical (commit 09f496c).
Flat timing of the ee172f2 layout gave 0 warnings in every session,
against 32, with the same slacks.

7. Last-violation round
=======================

``flow/awb_top/eco.tcl`` now repairs in two scopes. A probe on a copy of
the ee172f2 layout, with both corners loaded and the sign-off SPEF read
for each (``read_spef -corner``) and no estimate set first, ran the hold
repair that had stopped with EST-0104: 201 hold buffers, hold at FF from
-95.9 to -33.0 ps, setup at SS unchanged at -985.7 ps. The shift session of
the new script on the same copy inserted 30 hold buffers (FF hold -5.4 to
+10.0 ps), routed the 60 touched nets again with the old guides put back
on 44,373 others, and the detailed route ended with the one violation that
the layout already had. The round is now a stage of the build
(``ROUTED_STAGE_top := eco``).

8. The flow of 00a5c53, to global route
=======================================

``make final-top`` at 00a5c53 (run 5) started from the placement of run 1
(the same floorplan and netlist gave the same placement, -108.2 ps). The
tree stage's two-corner repair, with the crossings cut, ended at -120.8 ps
on 115 endpoints. The hold stage's sessions read as below, at SS for setup
and at the session's corner for hold.

================  =================  ================  ==============  =======
Session           Setup before (ps)  Setup after (ps)  Hold after      Cells
================  =================  ================  ==============  =======
Tree, SS          -156.5             -196.1            +10.9 (SS)      48,345
Tree, both        -299.4 (mixed)     -299.4 (mixed)    +10.0           48,561
Tree, FF          n/a                n/a               +9.9 (FF)       49,031
Tree, SS report   -196.1             n/a               +20.2 (SS)      49,031
Route, SS         -312.5             -122.5            +14.4 (SS)      49,135
Route, both       -224.3 (mixed)     -224.3 (mixed)    +10.1           49,159
Route, FF         n/a                n/a               +10.1 (FF)      49,218
Route, SS report  -122.6             n/a               +16.8 (SS)      49,218
================  =================  ================  ==============  =======

With both corners loaded the session's worst setup mixes the corners on
the crossings, which it does not repair; its hold repair kept setup at
either corner as it was. The fast functional sessions held 5 and 8 nets
for setup at SS, and setup at SS after them was unchanged, where the third
pass's had lost 661.4 ps. The setup repair after the tree ended worse than
it began (-156.5 to -196.1 ps, TNS -11.7 to -8.4 ns): it trades the worst
path for the total.

The global route, resistance-aware, found no overflow on M2 to M7 in 5
minutes (633,842 um; M7 carries 4.4% against 1.7% before)::

   Total          7782784        968689           12.45%             0 /  0 /  0

Setup at SS on the global routes was -312.5 ps before the repair after
global routing and -122.5 ps after it (design repair: 62 buffers on 58
nets; timing repair: 872 resized, 29 buffers, 2 clones, 44 pin swaps). The
bar for this point, setup at SS within 5% of the period (44.4 ps), is missed by
78.1 ps. The worst path is still the AXI4-Lite read data of section 2,
which crosses the die twice.

9. Routed, last-violation round and sign-off
============================================

The flow files of c1579d7 rebuild this layout: they are those of 00a5c53
with the round's detailed route stopped after 12 iterations, which was in
place when the round ran. Detailed routing of run 5 took 37.2 minutes and ended with 6 violations
after 64 iterations. The last-violation round then ran as a stage of
``make final-top``:

===========  ==================================  ===================================  =====
Session      Before                              After repair                         Cells
===========  ==================================  ===================================  =====
func, core   SS -302.3 / +1.6, FF +54.1 / -31.2  SS -300.4 / +20.7, FF +55.1 / +10.0  642
func, edge   FF +52.0 / -76.0                    FF +52.0 / +8.8                      156
shift, core  no violation                        n/a                                  0
shift, edge  no violation                        n/a                                  0
===========  ==================================  ===================================  =====

Figures are setup / hold in ps. With both corners loaded, setup at SS mixes
the corners on the crossings, and sizing alone left it as it was. The
round's routes ended with the same 6 violations each time, and the
detailed route now stops after 12 iterations in the round.

``signoff run signoff/awb_top.toml --record`` on the result: SIGNOFF OPEN,
25 checks pass (drc, lvs, ir, gatesim 24 of 24, equiv, rtl, structure,
crossings, sdc, constrained, exceptions, parasitics, power 84.6 mW,
coverage, bench, grid, macros, placement, corners, lock, size, design),
four open. The figures before and after the pass are listed below.

=============================  =======================================  =========================================
Item                           Third pass (ee172f2)                     Fourth pass (00a5c53)
=============================  =======================================  =========================================
Setup at SS, registers         -985.7 ps, 2,350 endpoints               -488.4 ps, 206 of 6,161 endpoints
Setup at TT, registers         fails                                    -120.8 ps, 6 endpoints
Output setup at SS             -454.6 ps (``pix1_tready``)              -836.5 ps (``gain2_data[47]``), 86 of 210
Hold, every mode and corner    -74.1 ps (shift FF)                      +8.6 ps, passes
Port-register skew at SS       110.7 ps, 69 of 135 over                 162.3 ps, 66 of 135 over
Clock-pin slew at TT           109.9 ps on 27 pins                      139.6 ps on 1 pin
Slew over 320 ps at SS         787 pins                                 138 pins
Routing violations             1                                        6
IR drop, VDD / VSS             1.13% / 1.93%                            1.57% / 1.84%
Flat setup SS / FF             -985.7 / -34.5 ps                        -844.2 / -259.8 ps
Flat hold SS / FF              +16.2 / -95.9 ps, 32 warnings            +12.7 / +8.6 ps, no warning
=============================  =======================================  =========================================

The worst register and output paths start at the ``gain2_data[47]``
register in the south margin, whose QN net carries 83.6 fF against a limit
of 46.1 fF: it drives the port and the AXI4-Lite read-back of the gain
from the south margin, and its hold buffer ``hold17281`` sees 1.175 ns of
slew. The repairs leave the gain registers' output nets alone, since they
are port nets, so a buffer behind the register for the read-back is the
next fix. The routing violations are of two kinds: four M4 spacing
markers where the lowest pin of an upper macro lies 0.048 um above the
abutting lower macro, which needs a gap of one row between stacked
macros, and two M6 shorts with the east edge of ``u_stats3`` in the 4.3 um
gap beside the west stack, which needs a routing keep-out along the
partition's edge. The port-register skew comes from the clock divider's
enable register by the clock port (756.8 ps against a mean of 594.4 ps),
which the tree's latency balancing delays to the far sinks.

The project's steps of ``make signoff`` on the same layout: chain lists
(32 chains of 282 to 283 registers, 58 lockup latches), shift simulation,
reset X simulation, scan isolation proof, TAP simulation and MBIST
simulation (zero delay) pass; flat timing fails on setup; the level checks
pass SLVT (12.3% top, 14.5% partition, 13.4% block), chains and the
floorplan targets (``scripts/check_floorplan.tcl`` now holds the east
column stacks, and fails the ee172f2 layout on them) and fail the
port-register spreads of gain1, AXI4-Lite, MBIST and scan. The partition's
sign-off run repeated SIGNOFF PASS (setup +4.5 ps, hold +10.4 ps).

10. Next fixes
==============

- A buffer between each gain register and the AXI4-Lite read-back, so the
  port net carries the port alone.
- One row between stacked macros and a keep-out along the partitions'
  east and west edges on M1 to M6.
- The AXI4-Lite read path of section 2, which crosses the die twice: the
  table read register in the west column (section 3) now that the long
  nets are routed by resistance.
- The port registers' clocks: the clock divider's and reset synchronizer's
  registers beside the clock port are delayed by the tree's latency
  balancing to the far sinks, and the scan-port registers spread over
  321.5 ps.

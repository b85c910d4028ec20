===================================================================
awb_top: sixth pass, keep-outs on the gcell grid and dont-use cells
===================================================================

1. Starting point
=================

The fifth pass (``runs/awb_top_fifth_pass.rst``) ended without a routed
database: its run C kept three M6 markers at the partition edge keep-outs
from its 40th detailed-routing iteration and was stopped at the 58th. The
signed-off figures of the top were still those of the fourth pass
(c1579d7). This pass keeps the floorplan, the placement and the tree of
run C, which rebuild the same from the committed files (the tree stage of
run E below repeated run C's figures to the tenth of a picosecond:
-217.2 ps before the hold stage, 385, 112 and 530 hold buffers in its
sessions, -195.8 ps at its end), and changes two things:

- The keep-outs' outer edges are moved out to the global router's gcell
  grid before global routing (section 2), in run E.
- The hold stage and the last-violation round apply the project's
  dont-use list (section 3), in run F.

Every figure below is from ``make`` in the build folder, run E with eight
threads and run F with seven (side by side on 15 cores), or from a probe on
one of their databases, named with it.

2. Keep-outs on the gcell grid
==============================

The three markers of run C were two M6 spacing violations and one M6
short against the keep-out's outer edge, 0.3 um east of ``u_stats2`` and
``u_stats3``. The global route guides of the three nets (probe on run C's
``grt.odb``) show the cause: each net came down from M7 to M6 in the gcell
column that the keep-out's edge cuts (x = 278.73 to 279.30 um beside
``u_stats3``, whose east edge is at 278.568 um and its keep-out's at
278.868 um). The global router counts that gcell's M6 as available, so the
via had to land in the 0.43 um left free of the keep-out, where the M7
tracks at 278.864 and 278.928 um put the via's M6 enclosure into the
keep-out (the short) or 0.033 um from it; beside ``u_stats2`` the gap was
0.065 um. The router's check reads the keep-out as metal and reports both
gaps as spacing violations; which rule of the kit's M6 sets the spacing
was not looked up.

``route_pre.tcl`` now moves each keep-out's outer edge out to the next
gcell boundary before the global route (0.57 um from the die origin; 40
keep-outs, from 0.3 um to between 0.3 and 0.87 um outside the outline),
so that every gcell that the router offers on M2 to M6 beside a partition
is wholly free. It stops if a cell lies under a moved keep-out, and the
global route stops if the grid it builds is not the one the keep-outs
were aligned to. Both checks were seen to fail on a bad input (probe on
run C's ``grt.odb``)::

   [ERROR FLW-0907] route_pre: gcell grid starts 0 570 / 0 570, the keep-outs were aligned to 600
   [ERROR FLW-0905] route_pre: 571 cells under the partition edge keep-outs

The first run of the stage stopped after the global route, since the flow
sources the file inside a procedure and the grid check found no global
gcell size; the size is now a global variable.

3. Dont-use cells in the repair sessions
========================================

A probe on run C's ``grt.odb`` with sign-off's functional constraints at
SS and propagated clocks read the gain unit's paths worst: from
``u_search.u_gain_calc.sum[9]`` to ``reference[8]``, -355.6 ps, with 2,107
ps of arrival against a launch clock of 780 ps, of which about 900 ps were
eight hold buffers (five HB4xp67 of 115 to 197 ps each and three BUFx2 of
30 to 40 ps). The capture clock on that path arrived 95 ps after the
launch clock.

The tree stage's own repair (the flow's ``cts.tcl``) reads the project's
dont-use list and inserted BUFx2 cells. The hold stage's sessions
(``hold.tcl``) and the last-violation round (``eco.tcl``) read the
libraries and the database themselves and never applied the list, so
their repairs took HB4xp67, the kit's hold buffer, and fractional-drive
cells that the list bars (``*xp*``, ``*x1p*``). Counted by a probe:

==========================  =======  ========  =========  ========  =====
Database                    HB4xp67  HB1xp67   NAND2x1p5  NOR2x1p5  ICGx1
==========================  =======  ========  =========  ========  =====
fourth pass, ``final.odb``  1,424    0         13         4         2
run C, ``grt.odb``          2,253    25        40         5         2
==========================  =======  ========  =========  ========  =====

(The two ICGx1 are the clock gates that the RTL instantiates.) Both
scripts now apply the list after reading the database, and stop if it is
not set. Run F is run E with this change, from the tree stage on.

4. Run E: global and detailed route
===================================

Run E is run C with the keep-outs on the gcell grid (b40dc1c and
e58079f's fix of its variable), from the tree stage on. The global route
left 30 gcells of overflow (M2 9, M4 7, M6 14) and 782,376 um of wire,
against 29 gcells and 780,510 um in run C. Setup at SS on the global
routes and hold after each of the stage's sessions:

=========================  ==============  ==============  ===========
Session (global route)     SS setup, ps    hold, ps        buffers
=========================  ==============  ==============  ===========
slow functional, before    -546.4          -93.5 (SS)
slow functional, after     -352.3          +10.5 (SS)      144 hold
both corners               (-467.7)        +4.7            598 hold
fast functional            (-38.2 at FF)   -3.6 (FF)       242 hold, 9 nets held
report at SS, end          -448.0          +13.8 (SS)
=========================  ==============  ==============  ===========

The both-corners session reads SS setup with the cfg_clk latency mixed
(hold.tcl), so its figure is not the sign-off figure; the stage lost 95.7
ps of SS setup between the slow session and its end. A probe on the
stage's ``grt.odb`` (functional constraints, SS, propagated clocks) read
the gain unit's paths worst among the core's: ``product`` to
``mantissa`` -448.0 ps with four hold buffers on the path, ``weight`` to
``remainder`` -361.5 ps with four, ``remainder`` to ``remainder`` -297.1 ps
with five; then the AXI4-Lite table read (``u_search.tbl_ack`` to
``s_axil_rdata``, -352.3 ps, no hold buffer).

Detailed routing (``DETAILED_ROUTE_END_ITERATION`` = 40) went from 17,721
violations after its first iteration to 15 after its 6th and to 1 from its
7th to its 40th, in 20 minutes with eight threads, and left 703,293 um of
wire. The one marker is an M6 short at the new edge of the keep-out west
of ``u_stats2``::

   Short  obstruction ... net:net14238  (178.4100, 135.1680) - (178.4750, 135.2000) on Layer M6

The keep-out's edge is at 178.410 um; the M7 track at 178.448 um, inside
it, carries a via down to M6 whose pad ends at 178.475 um and whose wire
runs west across the edge. M7 is free over the strip, so the router can
put an M7 wire there and drop to M6 with the pad inside the M6 keep-out.
``route_pre.tcl`` now also blocks V6 over each strip, from 1 um inside the
outline to the keep-out's outer edge (eight blockages), where a via from
M7 to M6 has no use. The check that eight V6 blockages stand was seen to
fail on a bad input (a probe with one V6 blockage placed beforehand)::

   [ERROR FLW-0909] route_pre: 1 V6 blockages beside the partitions, expected 8

5. Run E: last-violation round
==============================

The round's first session stopped in the setup repair::

   [ERROR ODB-0372] Attempt to disconnect iterm _49041_/A1 of dont_touch net _22201_

The setup guard held 905 nets before the setup repair, which only the
hold repair needs, and the resizer's pin swap does not respect a held
net. ``eco.tcl`` now holds the guard's nets after the setup repair, runs
the setup repair without pin swaps (the gain ports' nets stay held), and
applies the dont-use list (section 3).

The session was started again with these changes (fc5b6f0). Before the
round, run E's routed database read -517.4 ps setup and -75.4 ps hold at
SS, -94.2 ps setup and -122.4 ps hold at FF, on the round's own
extraction: routing took hold at FF from -3.6 ps on the global routes to
-122.4 ps, over 875 endpoints. The setup repair ran; the hold repair,
limited by the list to BUFx2 and larger buffers, worked one endpoint at a
time, slowed from 14 to 2 iterations a minute, and after 65 minutes and
900 iterations stood at -67.5 ps (TNS -3,571 ps) at FF, the worst
endpoints in the gain unit (``sum[23]``, ``peak[8]``,
``difference[13]``). It was stopped. The round's hold repair may now use
the kit's hold buffers HB1xp67 to HB4xp67 (``eco.tcl``, 9f065d1): in the
core session both corners are loaded, so the resizer still refuses a
buffer that would break setup at SS, and the guard holds the nets of
paths without the margin. Runs E2 and F2 (section 8) use it.

The round then ran on two routed databases, with the files of 9f065d1
for ``eco.tcl``; in both its first session's repair ran through, and in
both the detailed route of the repaired nets did not finish in this
session:

=====  ===============================  ===============================  ======================
Run    Before (SS setup / FF hold)      After repair, before routing     Routing of the round
=====  ===============================  ===============================  ======================
E2     -517.4 / -122.4 ps               -517.5 / -57.1 ps, 2,462 cells,  stopped after 18 min
                                        5,255 nets, 51 min
E3     -430.3 / -75.8 ps                -414.8 / -2.4 ps, 1,956 cells,   33,967 violations after
                                        4,293 nets, 10 min               its first iteration,
                                                                         stopped after 22 min
=====  ===============================  ===============================  ======================

On E2 the hold repair with the kit's hold buffers still took 51 minutes
(hold at FF from -122.4 to -57.1 ps, the worst endpoints in the gain
unit); on E3, whose routed hold was better, it took 10 minutes and left
-2.4 ps. The round's detailed route of E3 reported 33,967 violations after
its first iteration, against 17,678 for the whole top's first iteration
in the route stage. The round legalizes only new and resized cells and
reroutes the 4,293 nets on their pins; why the router then found 33,967
violations was not read in this session. Neither run has a
database after the round, so there is no sign-off of this pass through
the round (section 9).

6. Run F: dont-use cells in the hold stage
==========================================

Run F is run E with the dont-use list applied in the hold stage's
sessions, from the tree stage on. At the end of the tree stage setup at SS
read -185.8 ps against -195.8 ps in run E, with more and smaller hold
buffers (719, 126 and 1,750 in the slow, both-corners and fast sessions
against 385, 112 and 530), and hold at FF -9.3 ps in both. At global
route:

=========================  ==============  ==============  ===========
Session (global route)     SS setup, ps    hold, ps        buffers
=========================  ==============  ==============  ===========
slow functional, before    -397.3          -104.4 (SS)
slow functional, after     -484.3          +10.1 (SS)      251 hold
both corners               (-604.1)        +9.1            15 hold
fast functional            (-175.6 at FF)  +6.5 (FF)       533 hold, 26 nets held
report at SS, end          -488.0          +13.2 (SS)
=========================  ==============  ==============  ===========

The global route left 59 gcells of overflow and 793,253 um of wire. The
global routes of F's placement, identical to E's, started 149.1 ps better
at SS, and the setup repair with the incremental route that follows it
ended 132.0 ps worse: the repair's own estimate read -497.6 ps before the
incremental route. The list closes hold at FF at global route (+6.5 ps
against -3.6 ps) and does not by itself improve setup at SS.

7. Gain unit clock balance (dropped)
====================================

A probe on run E's tree (``4_1_cts.odb``, SS, placement parasitics) read
the gain unit's 613 registers clocked at 645.3 to 798.1 ps against a
clock mean of 631.7 ps, and at FF, the unit's launch and capture registers
up to 143 ps apart (``total[7]`` at 375.6 ps, ``remainder[3]`` at 518.2
ps). A trial version of ``port_balance.tcl`` balanced the unit's
registers with the port registers. Allowed any branch, it moved leaf
buffers to branches 300 to 430 um away and did not settle in four passes;
limited to branches within 40 um, it moved 42 leaves and left the unit at
616.8 to 803.6 ps, with hold at SS from -112.6 to -124.2 ps. The
late leaves have no earlier branch near them, so the skew needs a tree
built for the unit, not moves after it. The trial was not kept.

8. Runs E2, F2 and E3: the keep-outs through detailed routing
=============================================================

Each run starts from the tree of section 1 (F2 from run F's) and routes
with the files named; the global routes and the tree stage repeat
exactly where their files are the same.

=====  ==================================  =========  =========  ========  ==========  =========
Run    Files                               Overflow   SS setup,  FF hold,  Detailed    Markers
                                                      end of     end of    routing
                                                      global     global
                                                      route      route
=====  ==================================  =========  =========  ========  ==========  =========
E      b40dc1c, e58079f (gcell grid)       30         -448.0     -3.6      20 min      1 (M6)
E2     437fee0 (and V6)                    30         -448.0     -3.6      23 min      2 (M6, V6)
F2     E2 and the hold stage's dont-use    59         -488.0     +6.5      35 min      2 (M6, V6)
E3     6f619ca (and M7 over the strips)    32         -235.1     -0.6      24 min      0
=====  ==================================  =========  =========  ========  ==========  =========

Runs E2 and F2 kept the via of section 4 (E2 on ``net14238`` at
178.448 um, F2 on ``clknet_2_2_0_clk_regs`` at 279.28 um), now as an M6
short and a V6 cut short with the new V6 blockage: the global router had
still put the change from M7 to M6 inside the keep-out's gcell, where M7
was free, so the detailed router had no legal place for it. With M7
blocked over the keep-out as well (run E3, eight M7 blockages beside the
V6 ones), the global route left 32 gcells of overflow and 784,370 um of
wire, and detailed routing went from 17,678 violations after its first
iteration to 0 after its 10th, with seven threads. E3 ran with the files of 6f619ca
except the comment in ``route_pre.tcl`` that names its own result.

At global route E3 read -526.8 ps at SS before the slow session's repair
and -235.1 ps after it and at the end of the stage, the best of this
pass; E and E2 read -546.4 and -352.3 ps and ended at -448.0 ps. The
difference is the repair's path through a different global route, not a
change aimed at timing.

Run F2 routed the same placement with the hold stage's dont-use list. Its
routed database read -607.6 ps setup and -123.0 ps hold at SS, -153.3 ps
hold at FF, before the last-violation round, against -517.4, -75.4 and
-122.4 ps for E2; F2 was stopped in the round, and the hold stage's part
of the dont-use change was not kept (``hold.tcl`` at HEAD does not apply
the list; section 3's count of fractional-drive cells stands as an open
item).

9. Sign-off of the routed layouts before the round
==================================================

No run of this pass finished the last-violation round in time for a full
sign-off of ``make``'s output. Two routed databases were signed off as
they left detailed routing, by the project's sign-off command with
``-D build=`` pointing at a copy of the build whose ``eco.odb`` is the
routed database and whose finishing stage (fill, merge) was run by
``make final-top`` (``-j 4``, not recorded in ``runs/signoff.csv``):
run E2's route (files of 437fee0) and run E3's route (files of 6f619ca).
Hold therefore stands as routing left it, before any repair after
routing. Figures at SS unless named:

==============================  ======================  ======================  ======================
Check                           Fourth pass, signed     E2 routed, no round     E3 routed, no round
                                off (c1579d7)
==============================  ======================  ======================  ======================
Setup, func                     -488.4 ps, 206 ends     -473.1 ps, 840 ends     -322.7 ps, 554 ends
Setup, func, TT / FF            -120.8 ps / not missed  -201.0 / -84.7 ps       -122.1 / -10.7 ps
Worst setup path                ``gain2_data[47]``      ``weight[0]`` to        ``tbl_ack`` to
                                register                ``remainder[7]``        ``s_axil_rdata[4]``
Output setup                    -836.5 ps               -188.1 ps               -222.7 ps
                                (``gain2_data[47]``)    (``gain3_data[32]``)    (``gain2_data[35]``)
Hold, func, FF                  +8.6 ps                 -122.4 ps, 791 ends     -136.9 ps, 644 ends
Port-register skew, core_clk    162.3 ps, 66 over       80.0 ps, 105 over       73.9 ps, 103 over
Port-register skew, cfg_clk     not missed              95.3 ps against 88.9    105.0 ps against 88.9
Clock-pin slew at TT            139.6 ps, 1 pin         230.0 ps, 2 pins        248.0 ps, 2 pins
Pins over 320 ps                138                     263                     250
Routing violations              6                       2                       0
Grid and IR                     pass                    fail (520 pins)         fail (520 pins)
==============================  ======================  ======================  ======================

Both ended ``SIGNOFF FAIL``; E3's last line::

   SIGNOFF FAIL awb_top (not signed off): 23 passed; failed: grid, routing, ir, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

DRC, LVS, equivalence, gate simulation, mutants, power (85.955 mW) and
the level checks passed on E3's route; ``routing`` failed only on the
pending row, ``record`` on the drift from the figures recorded at c1579d7
(this run was not recorded), and ``ir`` could not count the current of the
branch buffers (below). Three findings:

- **Supply pins of the gain branch buffers.** All 520 supply pins of the
  260 branch buffers were on no net, so the grid check failed and the IR
  check could not count their current. ``gain_branch.tcl`` held each
  buffer as it made it, and ``global_connect`` skips held cells
  (ODB-0383). A probe on the placed database tied all 520 once the hold
  was lifted (0 left). The script now ties the buffers to the supplies
  before holding them and stops if any supply pin is left on no net
  (2e9e2ba); the layouts of this pass were placed before it.

- **Port-register skew after routing.** The balance after the tree read
  18.9 ps at SS on placement parasitics (fifth pass, section 6); routed,
  the core clock's port registers stand at up to 73.9 ps from the mean,
  103 of 135 over 44.4 ps. The balance is judged on estimates that the
  routed clock wires do not keep.
- **The worst setup path** of E3 is the AXI4-Lite table read again, and
  the gain unit's paths of section 4 are below it. The output setup of
  the gain ports, -836.5 ps in the fourth pass, is -188.1 and -222.7 ps,
  from the held port nets of the fifth pass.

The new checks of this pass were seen to fail on bad inputs, in a probe
that runs their lines: the supply check on E3's placed database, where
the buffers were held before the supplies were tied; the dont-use check
with ``DONT_USE_CELLS`` unset; the hold-buffer check with no library
read::

   [ERROR FLW-0939] gain_branch: 520 supply pins of branch buffers on no net
   [ERROR FLW-0908] eco.tcl: DONT_USE_CELLS is not set
   [ERROR FLW-0913] eco: no hold buffer cell HB*xp67 in the libraries

The routing check of E3's route passed all of its items but the pending
row, which the command reports as nothing failing under it.

``runs/awb_top_route.png`` and ``runs/awb_top_congestion.png`` are now
E3's routed layout and global-route congestion, made by ``make
runs/awb_top_route.png runs/awb_top_congestion.png`` on that build.

10. Next fixes
==============

- Place again with the gain branch buffers tied to the supplies
  (2e9e2ba) and run the whole top through the round and sign-off.
- The round's detailed route (section 5): 33,967 violations after its
  first iteration on E3, against 17,678 for the route stage's whole top;
  read the markers of its first iteration before the next run.
- The AXI4-Lite table read (``u_search.tbl_ack`` to ``s_axil_rdata``,
  -322.7 ps at SS on E3's route) is the worst path: a crossing from
  ``core_clk`` to ``cfg_clk`` that crosses the die. Its timing needs a
  structural change (a register stage at the read-data side, or a proven
  two-cycle path with its assertion), not placement.
- The gain unit needs a clock tree of its own (section 7), so that its
  registers are not 140 ps apart and its paths carry no hold buffers.
- The port-register balance must be judged on routed or global-route
  parasitics: 18.9 ps on placement estimates became 73.9 ps routed.
- The hold stage's sessions still use cells outside the dont-use list
  (section 3); applying the list there cost setup in run F2 and was not
  kept.
- Pins over 320 ps (250 at SS on E3's route, the worst at long-wire
  buffers ``wire13794`` and ``wire14150``) and the two clock pins of
  ``u_search.u_fft2d.s3_label`` over 60 ps at TT.

11. The round's detailed route
==============================

Section 5's route of the 4,293 repaired nets on run E3 reported 33,967
violations after its first iteration. Its log shows the detailed router
reading 840,724 guides and assigning tracks to 223,515 vertical wires,
as many as the route stage's whole top (837,560 and 220,220): it was
routing far more than the repaired nets. A probe on E3's routed database
counted the nets that keep their wires through each command of the round
without any repair:

=====================================  ===================
After                                  Nets with wires
=====================================  ===================
``read_db``                            48,685 of 48,721
``remove_fillers``                     48,685
``global_route -start_incremental``    48,685
``detailed_placement``                 48,685
``global_route -end_incremental``      18,109
=====================================  ===================

The incremental global route takes the wires off 30,576 nets whose pins
did not change; the detailed router then routed those from their guides
around the wires left on the others. ``eco.tcl`` now destroys every
signal wire after the incremental global route and routes the whole top
from the kept guides (old guides on untouched nets, new ones on the
repaired nets) with the route stage's iteration limit of 40 (2f80643).
The same session run again on a copy of E3's routed database, with the
same repair (1,956 cells new or resized; setup -430.3 to -414.8 ps at
SS, hold -75.8 to -2.4 ps at FF, the round's own figures), routed with
21,737 violations after the first iteration, 270 after the fourth, 41
after the seventh and 0 after the 13th, in 24.8 minutes with seven threads
(peak 15.1 GB). That database was not extracted or signed off; the run of
section 12 takes the whole round.

12. Run H: the whole top through the round
==========================================

Run H is ``make route-top`` and then ``make final-top`` in the build
folder with eight threads, from a new placement with the files of 2e9e2ba
(the gain branch buffers tied to the supplies; the placement and the tree
inputs are unchanged at 3c1ec93) and the round of 2f80643 (section 11). It
is the first layout of this pass to go through the whole round and the
finishing stage in ``make``. Run B (section 13) ran beside it on seven
threads.

===============================  ==============================================
Stage                            Run H
===============================  ==============================================
Placement                        37,557 cells, 49.3% utilization
Tree stage                       -217.2 ps before the hold sessions, -195.8 ps
                                 after (as runs C and E)
Global route                     -766.0 ps before the slow session's repair,
                                 -342.0 ps after it, -342.4 ps at the end;
                                 33 gcells of overflow (M2 13, M4 7, M6 13)
Detailed route                   17,150 violations after the first iteration,
                                 0 after the ninth, 15.8 min
Round, func core                 setup -495.3 to -457.7 ps at SS, hold -75.0
                                 to -1.7 ps at FF; 1,490 cells new or resized;
                                 16,164 nets had kept their wires; whole top
                                 routed, 20,726 violations to 0 in nine
                                 iterations, 25.7 min
Round, func edge                 hold at FF -75.6 to -34.7 ps (128 nets held
                                 for setup at SS); 266 cells; whole top routed,
                                 20,240 to 0 in twelve iterations, 28.1 min
Round, shift core                hold at FF -1.5 to +10.0 ps; 7 cells; whole
                                 top routed, 20,638 to 0 in ten iterations,
                                 25.3 min
Round, shift edge                no violation (+7.3 ps), left as it was
===============================  ==============================================

The round took 101 minutes, 79 of them in three detailed routes of the
whole top, each for the repair of its session. In the func edge and shift
core sessions, ``global_route -end_incremental`` left the untouched nets
their wires (48,823 and 49,349 nets were still wired when the round
destroyed them), unlike on the route stage's database (section 11).
``eco.tcl`` therefore now destroys the wires of every net only when the
incremental global route has taken the wires off more than a twentieth of
the wired nets, and otherwise routes the touched nets and any that lost
their wires. A func edge session with that script on a copy of run H's
final database (four threads) found 15 cells to resize, took the wires
off one untouched net in the incremental global route, routed those 31
nets with the others' wires in place (72 violations after the first
iteration, 0 after the sixth) in 12.1 minutes, and left hold at FF at
-32.7 ps, where 40 nets were held for setup at SS.

Sign-off of run H
-----------------

The project's sign-off command on the build folder of run H (``signoff
run signoff/awb_top.toml -D build=... -j 4 --record``, 38 minutes; the
figures are in ``runs/signoff.csv``). Figures at SS unless named:

==============================  ======================  ======================
Check                           E3 routed, no round     Run H, through the
                                (section 9)             round
==============================  ======================  ======================
Setup, func                     -322.7 ps, 554 ends     -370.0 ps, 636 ends
                                                        (TNS -40.18 ns)
Setup, func, TT / FF            -122.1 / -10.7 ps       -172.1 / -61.1 ps
Worst setup path                ``tbl_ack`` to          ``tbl_ack`` to
                                ``s_axil_rdata[4]``     ``s_axil_rdata[4]``
Output setup                    -222.7 ps               -268.0 ps, 138 of 210
                                (``gain2_data[35]``)    (``gain2_data[1]``)
Hold, func, SS / FF             n/a / -136.9 ps,        -170.4 / -123.0 ps,
                                644 ends                18 / 22 ends
Worst hold path                 n/a                     ``scan_in[1]`` to an SI
                                                        pin of ``u_axil_regs``
Hold, shift, FF                 n/a                     -97.9 ps, 42 ends
Port-register skew, core_clk    73.9 ps, 103 over       70.7 ps, 83 over (TT
                                                        55.0, FF 45.8 ps)
Port-register skew, cfg_clk     105.0 ps against 88.9   89.8 ps against 88.9,
                                                        4 of 105 over
Clock-pin slew at TT            248.0 ps, 2 pins        213.6 ps, 2 pins
Pins over 320 ps (SS/TT/FF)     250 at SS               328 / 114 / 125
                                                        (worst 586.8 ps at
                                                        ``clkbuf_3_4_0_cfg_clk/A``)
Routing violations              0                       0
Grid and IR                     fail (520 pins)         pass, 1.83% VDD,
                                                        1.54% VSS
Tap distance                    pass                    fail, 56 cells over
                                                        30 um (37.4 um)
Power at the workload, TT       85.955 mW               86.13 mW
==============================  ======================  ======================

Its last line::

   SIGNOFF FAIL awb_top (not signed off): 24 passed; failed: placement, routing; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``routing`` failed only because its pending row no longer matched a
failure (``nothing fails under the pending row awb_top:routing: remove
the row``): the routed top has no violation after the round, and the row
is removed. DRC, LVS, equivalence, gate simulation, mutants, the grid, IR
drop and the level checks passed. Findings:

- **Tap cells moved by the round.** ``placement`` failed on 56 cells over
  30 um from a tap, first ``FILLER_15_3924`` at (212.976, 5.13) um in the
  south margin. Dumps of the 6,567 tap and row-edge cells: the tree stage
  had set them from LOCKED to PLACED (``hold.tcl`` and ``port_balance.tcl``
  released every LOCKED cell after legalizing, not only those that they
  had locked), the route stage left them in place, and the round's func
  core session moved 70 of them (68 on the copy of E3's route of
  section 11; the func edge session, none). The three scripts now release
  only what they locked, and the round fixes the tap cells (FIRM) before
  its repairs; on the copy of E3's route the same repair (setup -430.3 to
  -414.8 ps, hold -75.8 to -2.4 ps) then moved none.
- **Setup** reads -370.0 ps against run E3's -322.7 ps before any round,
  but the two layouts differ from global routing on (-235.1 and -342.4 ps
  at its end), so the round's own effect is read from its log: -495.3 to
  -457.7 ps at SS on the round's parasitics, after which its whole-top
  routes changed every net's wiring. The worst path is still the table
  read (section 13).
- **Hold** misses are on the scan inputs' paths into SI pins (18 to 42
  endpoints by mode and corner), which the func edge session left at
  -34.7 ps with 128 nets held for setup.

The project's own checks on run H's layout, run by hand with the commands
that ``make signoff`` runs (``make`` itself would have rebuilt the round
with the changed ``eco.tcl``): the chain list regenerated by
``scripts/scan_chains.py`` from the final netlists (32 chains of 282 to
283 registers, now in ``handoff/``); ``scripts/check_level.tcl`` at SS and
FF on the sign-off parasitics; ``scripts/flat_timing.sh`` on the
sign-off outputs of both levels.

==========================================  ===========================  ===========================
Check                                       SS                           FF
==========================================  ===========================  ===========================
Flat setup, func and mbist                  -369.9 ps, 779 endpoints     -61.1 ps, 2 endpoints
Flat hold, func and mbist                   -181.3 ps, 82 endpoints      -140.2 ps, 38 endpoints
Flat hold, shift                            -54.4 ps, 6 endpoints        -30.5 ps, 1 endpoint
Port-register spread, gain2 (27 ps)         43.7 ps (fail)               35.2 ps (fail)
Port-register spread, AXI4-Lite (27 ps)     122.1 ps (fail)              87.5 ps (fail)
Port-register spread, gain0/1/3, MBIST      1.0 / 10.7 / 12.2 / 3.4 ps   pass
Scan (500 ps), TAP (1 ns)                   441.1 ps, 29.8 ps            pass
Utilization, SLVT, chains                   pass (56.0%, 12.3 / 14.5 /   pass
                                            13.3%, 0.35%)
==========================================  ===========================  ===========================

The TAP and MBIST netlist simulations ran on run H's final netlists
(``scripts/tap_sim.sh`` and ``scripts/mbist_sim.sh``, zero delay, as in
``runs/netlist_sim.rst``): ``TAP SIM PASS`` (56 checks over 1,732 TCK and
38,966 core cycles) and ``MBIST SIM PASS`` (86 checks, 2,556 core cycles
a run); the TAP instruction list in ``handoff/`` was regenerated from
them and changed only in its netlist hash. The flat runs had no warning and no unannotated net. Against the fourth
pass (section 1 of the fifth-pass record), gain1 and MBIST now pass and
AXI4-Lite is worse (80.1 to 122.1 ps at SS).

13. Runs B and D: the table read beside the read data
=====================================================

The worst path of E3's route (section 9) was the table read: the 128
``tbl_rdata`` registers stood beside the filter spectrum and the bias map
in the east column (x 299 to 326 um), global placement put the read
multiplexer there with them, and the acknowledge (``table_done``, from
``tbl_ack`` beside ``tbl_req`` at x 46 um) crossed the die to it while the
multiplexer's output crossed back to ``s_axil_rdata`` at the AXI4-Lite
ports on the west edge. A probe on E3's routed database with the sign-off
SPEF at SS read -322.7 ps from ``tbl_ack`` to ``s_axil_rdata``, -206.5 ps
from ``tbl_rdata``, and +422.0 and +440.0 ps from the filter spectrum and
the bias map into ``tbl_rdata``: the crossing fell on the two paths
without margin and not on the one with it. The path is a one-cycle
crossing from ``core_clk`` to ``cfg_clk`` in every case (``tbl_ack`` and
``tbl_rdata`` load at the same edge, two core cycles after the request
toggles on a ``cfg_clk`` edge), so no multicycle path applies, and the
RTL is frozen.

``flow/awb_top/table_read.tcl`` (sourced by ``gain_region.tcl`` after
global placement, before the chains are stitched) moves each ``tbl_rdata``
register, with the cell that drives its D pin (its hold loop), onto the
``s_axil_rdata`` register that it feeds, and with them every cell of the
read multiplexer and every buffer or inverter whose loads all lie among
those cells. Detailed placement legalizes them. A first trial moved the
registers and the multiplexer (675 cells) but not the buffer tree of the
acknowledge, which timing-driven global placement had built beside the
macros; the acknowledge still crossed the die and back (-173.7 ps at
placement). The script now also moves those buffers (51 of them).

Run B placed, built the tree and routed globally with those files and
seven threads (``make AWB_TABLE_READ=1 grt-top``; the run's messages were
numbered FLW 970 to 972, which other scripts use, and are 914 to 916 in
the commit), beside run H (section 12) from the same floorplan. At
placement, probes with placement parasitics and ideal clocks, at SS:

======================================  ==============  ==============
Path (worst)                            Run H placed    Run B placed
======================================  ==============  ==============
``tbl_ack`` to ``s_axil_rdata``         -157.1 ps       +149.0 ps
``tbl_rdata`` to ``s_axil_rdata``       +143.4 ps       +267.1 ps
filter spectrum to ``tbl_rdata``        +439.1 ps       +86.9 ps
bias map to ``tbl_rdata``               +450.2 ps       +79.2 ps
any path into ``tbl_rdata``             +67.6 ps        -8.2 ps
whole design                            -157.1 ps       -83.6 ps
======================================  ==============  ==============

The tree stage ended at -213.9 ps (run H -195.8 ps). At global route the
slow session's repair took setup from -440.6 to -149.9 ps, and the stage
ended at -256.0 ps after the hold sessions (run H: -766.0, -342.0 and
-342.4 ps); a probe on its global route found no path of the table read
among the failing ones, the worst register path being the gain unit's
(``u_gain_calc.difference`` to ``product``, -256.0 ps). But the 128
registers' inputs now cross the die from the macros: the global route
left 283 gcells of overflow (M2 79, M3 32, M4 41, M5 7, M6 117, M7 7)
against run H's 33, with 17.47% of the routing resource used against
15.87%. Run B was not routed in detail: with 283 gcells of overflow its detailed
route would not have started from a clean global route. Its congestion
map (``runs/awb_top_congestion_run_b.png``) shows the band along the
partitions' north edge and the south margin loaded across the die.

Run D takes the other half of the same idea (``make AWB_TABLE_READ=2``):
the registers and the data multiplexer stay beside the macros, and only
the cells that the acknowledge drives (the gating of the read data by
``table_done``, 244 cells) and the buffer trees that end on them (28) move
onto ``s_axil_rdata``, so that the acknowledge no longer crosses the die
while the read data crosses once, as two wires a bit into the gating
cells where run H had one. Run D ran with seven threads from the same
floorplan, with the files of 41d6c51 and the mode-2 part of
``table_read.tcl`` as 543a959 commits it (its tree and global-route
stages therefore still released the tap cells, section 12):

===============================  ==============  ==============  ==============
Stage, SS                        Run H           Run B           Run D
===============================  ==============  ==============  ==============
Tree stage, end                  -195.8 ps       -213.9 ps       -248.3 ps
Global route, slow session       -766.0 to       -440.6 to       -294.6 to
                                 -342.0 ps       -149.9 ps       -190.6 ps
Global route, end of stage       -342.4 ps       -256.0 ps       -217.2 ps
Global route overflow            33 gcells       283 gcells      1 gcell (M6)
===============================  ==============  ==============  ==============

Run D's global route has one gcell of overflow (M6), the fewest of the
top since the floorplan rework, and its setup at the end of global
routing (-217.2 ps) is the best of this pass (E3: -235.1 ps). Its tree
stage ended 52.5 ps worse than run H's. Run D was then routed in detail
(``make AWB_TABLE_READ=2 final-top``, eight threads, with the round of
543a959 to follow). Its detailed route went from 22,637 violations after
the first iteration (run H: 17,150) to 509 after the eighth, 95 after the
13th and 36 after the 16th, each of the last iterations taking six to
eight minutes on one thread's worth of tiles for a few violations less,
and was stopped there after about 62 minutes, before the round. The
report of its 15th iteration puts the violations (M2 to M6 shorts,
spacing and end-of-line) in one pinch at x 278 to 283 um, y 151 to
157 um: the north-east corner of ``u_stats3`` beside the south-west corner
of ``u_fft_buf0`` and the partition edge keep-out, where its global route
had its one gcell of overflow. Run D is therefore not routed and not
signed off.

The script's own checks were seen to fail on bad inputs, in probes: on
the partition's placed database (no table registers), and on run H's
placement with one ``tbl_rdata`` register given an extra load::

   [ERROR FLW-0914] table_read: 0 tbl_rdata and 0 s_axil_rdata registers found, 128 and 32 expected
   [ERROR FLW-0915] table_read: 127 of 128 tbl_rdata registers reach only s_axil_rdata

and, for run D's mode, on run H's placement with the acknowledge register
renamed, and with its output disconnected::

   [ERROR FLW-0917] table_read: 0 tbl_ack registers found, 1 expected
   [ERROR FLW-0918] table_read: no cell driven by tbl_ack reaches only s_axil_rdata

14. Next fixes
==============

- Place and route again with the files of the commit that records this
  section: tap cells stay LOCKED through the tree and global-route stages
  and FIRM in the round (section 12), and the round routes only the
  touched nets where the incremental global route keeps the others' wires.
- The table read (section 13): run B took it off the failing paths but
  raised the global route's overflow from 33 to 283 gcells; run D (only
  the gating by the acknowledge moved) routed globally with one gcell of
  overflow and -217.2 ps, but its detailed route stalled at 36 violations
  in the pinch between ``u_stats3`` and ``u_fft_buf0``. Relieve that
  corner (a placement blockage or a wider keep-out there) and route run D
  again before either mode is used by default.
- The round's three whole-top routes cost 79 minutes; with the
  incremental route (12.1 minutes with four threads on run H's database)
  the next round's later sessions should take a fraction of that.
- Clock skew between the gain unit and the gain registers, the port
  registers' spread after routing and the clock-pin slew, as in section
  10, with run H's figures from section 12.

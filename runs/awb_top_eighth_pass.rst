=========================================================================
awb_top: eighth pass, the table read's acknowledge and the round's guards
=========================================================================

1. Starting point
=================

Release 1.0 (Aoraki-AWB release 1.0, files of a45fb8d) gave SIGNOFF PASS
at ``awb_stats`` and SIGNOFF OPEN at ``awb_top``: setup -286.6 ps at func
SS (``u_search.tbl_ack`` to ``u_axil_regs.s_axil_rdata[22]``, 373
endpoints), hold -9.6/-33.1/-39.8 ps at SS/TT/FF in func on the same
crossing and -55.7/-69.0/-71.6 ps in shift from ``s_axil_wdata`` to D pins
of ``u_axil_regs``. The worst setup endpoints of its func SS sign-off
report, grouped by start and end register:

=====================================================  =========  ==========
Start to end (release 1.0, func SS)                    Endpoints  Worst, ps
=====================================================  =========  ==========
``u_search.tbl_ack`` to ``s_axil_rdata``               32         -286.6
``u_reset_sync.sync_rst_n`` to ``u_gain_calc``         17         -162.4
``u_fft2d.s3_b_re`` to ``u_cmul.re_re``                4          -139.0
``u_gain_calc.addend`` to ``u_gain_calc.total``        12         -110.8
``u_hist_load.second`` to ``u_fft2d.buf_wdata``        119        -105.5
``u_gain_calc.gain_valid`` to ``u_search.gain_data``   79         -100.5
=====================================================  =========  ==========

This pass changes the table read's placement (section 2), the round's
guard at FF (section 3), its shift sessions (section 4) and the content
stamps (section 5), builds release 1.1 from a clean clone (sections 6
and 7) and places the register tree again in trials (section 8).

2. The table read's acknowledge
===============================

A table read loads ``u_search.tbl_rdata`` and raises ``tbl_ack`` at one
``core_clk`` edge; ``s_axil_rdata`` loads 32 of the 128 bits at the next
``cfg_clk`` edge, one core period later. Synthesis gates the read
multiplexer with the acknowledge (``table_done``) at two levels: 32 gating
cells take ``tbl_rdata`` bits directly, 32 more sit at ``s_axil_rdata``.
Positions on release 1.0's final database (a probe, um):

======================================  ==================
Cell                                    Centre
======================================  ==================
``u_search.tbl_ack``                    (46.1, 168.9)
``table_done`` (XOR2, ``_44235_``)      (46.3, 167.5)
Gating cell on the worst path (OR3)     (300.3, 59.0)
``tbl_rdata`` registers, mean           (315.9, 64.9)
``s_axil_rdata`` registers, mean        (55.2, 109.8)
======================================  ==================

The placer put ``tbl_ack`` beside ``tbl_req`` and the AXI4-Lite control in
the west, since all its loads lay there, and the gating cells beside the
data in the east. The worst path went west to east (0.477 ns from the
``table_done`` OR gate to the gating cell's input) and back (0.452 ns from
the gating cell to the west gating), in one core period of 888.8 ps. The
hold miss at FF (-39.8 ps, ``tbl_ack`` to ``s_axil_rdata[10]``) took the
short branch through the west gating, with ``cfg_clk``'s leaf 136 ps after
``tbl_ack``'s at FF.

``flow/awb_top/table_ack.tcl`` (``AWB_TABLE_READ = 3``, now the default)
runs after global placement and moves ``tbl_ack``, the cells of its cone
on a path to the east gating cells (the two-level ``table_done`` and its
buffers), the cells that drive its D pin alone (its hold loop) and the
buffers that end on them onto the mean of the 32 east gating cells. Every
path from ``tbl_ack`` then crosses the die once; the search state's paths
into ``tbl_ack`` cross once; ``tbl_req``'s path through ``table_done`` is
timed ``cfg_clk`` to ``cfg_clk``. On the dev run's placement (files of
53d0392, 8 threads): "table_ack: tbl_ack, 20 carrier cells, 3 cells of its
D pin and 1 buffers moved onto 32 east gating cells (32 west) at (309.1,
71.0), 221 um on average". A first attempt that counted the register's
own SI pin as a load of its D net left the hold loop in the west (the
chains are stitched after this script), which would have put the loop
through two crossings; it was stopped during placement.

==============================  ===================  ===================
Placement (ideal clocks, SS)    Release 1.0          Dev run
==============================  ===================  ===================
Worst slack                     -156.1 ps            -121.0 ps
Worst endpoint                  ``s_axil_rdata[6]``  ``u_cmul.re_re[60]``
TNS                             -5,057 ps            -1,026 ps
==============================  ===================  ===================

3. Hold buffers on the reset trunk
==================================

On release 1.0 the path from ``u_reset_sync.sync_rst_n`` to
``u_search.u_gain_calc.remainder[4]`` carried two HB4xp67 cells
(``hold24136`` and ``hold23934``, 108.0 and 135.1 ps at SS) on the trunk
ahead of a 29-load buffer. They are not in the global-route database
(``5_1_grt.odb``) and are in the round's output. A probe on the routed
database before the round with the round's first SPEF gave that path
+95.8 ps at SS (through ``place13387``); sign-off gave -162.4 ps. The
round's FF edge session times the fast corner alone, so the resizer cannot
see setup at SS there, and the guard (``setup_guard.tcl``) held only the
nets of the worst hold path into each violating endpoint as found before
the repair; the resizer walks back again after each insertion and reached
the shared trunk.

The FF edge sessions now also hold every net whose setup slack at SS is
under three times the worst hold lack plus the guard
(``hold_setup_floor``). On release 1.0's final database the func FF
session then held 10,100 nets (floor 169.3 ps) and changed nothing; its
hold stayed at -39.8 ps (the table read, whose nets were held already).

4. Shift-mode hold at the data ports
====================================

Sign-off times a clocked input's hold into a scan flop's D pin in shift
mode; the round's shift sessions held ``scan_en`` and ``test_mode`` by the
shift SDC's case analysis and saw no such path (seventh-pass record,
section 8). The shift edge sessions now lift the case analysis on both
ports, cut their own hold (they are constant in the mode, so sign-off
times no path from them) and are guarded by the lower of the func and
shift setup slacks at SS. On release 1.0's final database (run ecoK, a
copy, 4 threads):

================  ========================  =========================
Session           Before                    After repair, before route
================  ========================  =========================
shift edge SS     hold -44.0 ps (21 ends)   -9.6 ps (19 hold buffers)
shift edge FF     hold -46.9 ps (90 ends)   -39.8 ps (10,731 nets held)
================  ========================  =========================

5. Content stamps
=================

Each stage's stamp hashed ``sha256sum``'s output, which names every file
by its path, and some listed files lie in the build folder. A checkout in
another folder therefore ran every stage again on unchanged files (seen
when this pass's dev run started in a new clone: the partition's synthesis
ran again). The stamp now hashes the contents alone, in the listed order,
and a missing listed file stops make. Checked on a scratch clone: a second
``make floorplan-stats`` ran nothing, and a copy of the checkout in another
folder with the same build ran nothing either.

6. Release 1.1: make signoff from a clean clone
===============================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a new clone of
the repository at 53d0392, with ``build/`` linked to a new, empty folder on
a machine with an empty build cache, from 23:19 on 2026-12-27 to
03:41 on 2026-12-28. No file of the clone changed while it ran.

Stages of the top (eight threads):

===============================  ==============================================
Stage                            Release 1.1
===============================  ==============================================
Placement                        table_ack.tcl: "tbl_ack, 20 carrier cells, 3
                                 cells of its D pin and 1 buffers moved onto 32
                                 east gating cells (32 west) at (309.1, 71.0),
                                 221 um on average"; -119.6 ps and TNS
                                 -1,026 ps after the placement repair
                                 (release 1.0: -156.1 ps, -5,057 ps); 17 min
Tree stage                       port registers at 615.5 to 788.0 ps at SS
                                 against a mean of 632.5 ps (56 over 44.4 ps),
                                 624.5 to 654.1 ps after the balance (9 tree
                                 buffers moved, 8 delay buffers); -209.3 ps
                                 and hold -209.8 ps at SS before the hold
                                 sessions, -215.8 ps and +12.8 ps after
                                 (placement parasitics); 29 min
Global route                     57 gcells of overflow (M2 24, M4 17, M6 16);
                                 -486.3 ps before the slow session, -143.3 ps
                                 after it and -143.4 ps, hold +14.6 ps at SS at
                                 the end (release 1.0: 68 gcells, -346.3 ps);
                                 16 min
Detailed route                   17,787 violations after the first
                                 iteration, 0 after the eighth; 22.3 min
Round, func core                 setup -409.5 to -337.6 ps at SS, hold at FF
                                 -77.9 to +3.1 ps before routing; 1,511 cells
                                 new or resized (427 nets held for setup);
                                 29,381 untouched nets lost their wires in
                                 the incremental global route, so the whole
                                 top was routed again (18,735 violations to 0
                                 in nine iterations)
Round, func edge at SS           setup -207.8 ps, hold -48.4 to -7.0 ps (21
                                 nets held); 62 nets routed to 0
Round, func edge at FF           hold -59.1 to -27.6 ps (11,014 nets held,
                                 10,888 of them by the floor of 227.2 ps);
                                 372 cells, 720 nets routed to 0
Round, shift core                no violation (setup +363.7 ps, hold +14.3 ps
                                 at SS, +3.7 ps at FF), left as it was
Round, shift edge at SS          case analysis on scan_en and test_mode
                                 lifted: hold -3.4 to +10.8 ps; 16 cells, 32
                                 nets routed to 0
Round, shift edge at FF          hold -44.3 to -27.5 ps (9,723 nets held);
                                 98 cells, 195 nets routed to 0
===============================  ==============================================

The round took 74 minutes (release 1.0: 36), most of it the whole-top
route of its first session. A probe on the routed database before the
round, with the round's first SPEF, gave -296.9 ps at SS (486 endpoints,
TNS -25.07 ns), led by ``tbl_rdata`` to ``s_axil_rdata`` (section 8).

``runs/awb_top_place.png``, ``runs/awb_top_route.png``,
``runs/awb_top_congestion.png`` (the global route's congestion map) and
the partition's two pictures are now release 1.1's, written by ``make
images`` in the release build after ``make signoff``.

7. Sign-off of release 1.1
==========================

``signoff run`` gave SIGNOFF PASS at ``awb_stats`` (28 passed, the lock
among them; setup +4.5 ps at SS, hold +10.4 ps at FF, as in release 1.0)
and at ``awb_top`` "SIGNOFF OPEN awb_top (not signed off): 26 passed;
open: slack, clocks, electrical". The top's open items, from its report:

=====================  ===========================  ===========================
Item                   Release 1.0                  Release 1.1
=====================  ===========================  ===========================
Setup, func SS         -286.6 ps, 373 endpoints,    -208.2 ps, 417 endpoints,
                       TNS -20.13 ns                TNS -26.44 ns
Setup, func TT         -78.6 ps                     -18.7 ps (2 endpoints)
Setup, FF              met                          met
Hold, func SS          -9.6 ps                      met
Hold, func TT / FF     -33.1 / -39.8 ps (table      -8.6 / -27.5 ps (4 / 11
                       read)                        endpoints, sync_rst_n to
                                                    u_axil_regs)
Hold, shift FF         -71.6 ps (s_axil_wdata to    -27.5 ps (the same reset
                       D pins)                      paths; no data port)
Port-register skew     58.3 ps at SS (83 over)      met: 35.0 ps at SS, 15.5
                                                    ps at TT, 19.0 ps at FF
Clock-pin slew, TT     152.2 ps on 2 pins           114.1 ps on 1 pin
                                                    (u_mbist128.expect_pipe)
Pins over 320 ps, SS   33, worst 384.4 ps           31, worst 723.8 ps at
                                                    wire15171/A
Power at the workload  86.04 mW                     86.42 mW
=====================  ===========================  ===========================

The mbist mode reads as func; shift setup is met. The worst setup
endpoints of the func SS sign-off, grouped by start and end register (a
probe with sign-off's SS parasitics on its database, which gives the same
-208.2 ps, 417 endpoints and TNS -26.44 ns):

=====================================================  =========  ==========
Start to end (release 1.1, func SS)                    Endpoints  Worst, ps
=====================================================  =========  ==========
``u_search.tbl_rdata`` to ``s_axil_rdata``             8          -208.2
``u_gain_smooth.add_slot`` to ``u_gain_smooth.state``  82         -188.4
``s_axil_wvalid`` to ``write_strobe``, ``write_data``  22         -174.8
``u_reset_sync.sync_rst_n`` to ``u_gain_calc``         17         -151.4
``u_fft2d.s3_b_re`` to ``u_cmul.re_re``                10         -139.3
``u_gain_calc.sum`` to ``best_sum``                    14         -130.5
``u_search.tbl_ack`` to ``s_axil_rdata``               7          -113.4
=====================================================  =========  ==========

The table read's acknowledge (section 2) left the read data's path as the
worst (release 1.0's -286.6 ps on ``tbl_ack`` is -113.4 ps here); what is
left of it is the late clock of the read data's leaves (section 8). The
reset trunk's HB4 buffers (section 3) are not on the worst reset path:
``sync_rst_n`` to ``u_gain_calc`` went from -162.4 to -151.4 ps and was not
read further. ``wire15171``, the worst slew (723.8 ps at its input at SS), is
the register tree's repeater at (302.5, 73.8) that clocks 11 leaves of the
read data; its driver, ``clkbuf_5_25__f_clk_regs``, stands on the south
margin at (179.6, 4.7), 192 um away (section 8). The shift-mode hold
from ``s_axil_wdata`` (section 4) is gone; the hold misses left are the
reset's paths into ``u_axil_regs`` at FF and TT, which no session of the
round repaired (not read further).
8. The register tree up and down the partitions
===============================================

A probe on release 1.1's routed database before the round, with the
round's first SPEF, gave setup -296.9 ps at func SS (486 endpoints, TNS
-25.07 ns), led by ``tbl_rdata`` to ``s_axil_rdata`` (15 endpoints). The
read data's registers were clocked at 768.7 to 968.9 ps (mean 913.6 ps)
and ``tbl_ack`` at 890.9 ps, against 771.9 ps at ``s_axil_rdata``. The
clock path of ``tbl_ack`` on that database (arrival at each buffer input,
SS, um):

=================================  ==============  ==========
Buffer                             Centre          Arrival
=================================  ==============  ==========
``clkbuf_0_clk_regs``              (169.8, 158.4)  265.9 ps
``clkbuf_1_1_0_clk_regs``          (180.4, 158.4)  317.4 ps
``clkbuf_1_1_1_clk_regs``          (180.2, 5.0)    406.2 ps
``clkbuf_2_3_0_clk_regs``          (179.3, 5.8)    467.3 ps
``clkbuf_3_6_0_clk_regs``          (179.7, 5.5)    505.5 ps
``clkbuf_4_13_0_clk_regs``         (179.3, 5.3)    542.1 ps
``clkbuf_5_27__f_clk_regs``        (176.9, 135.9)  593.9 ps
``wire15174`` (repeater)           (301.9, 83.6)   794.9 ps
``clkbuf_leaf_153_clk_regs``       (312.6, 70.3)   843.0 ps
``tbl_ack`` clock pin              (309.5, 70.6)   890.9 ps
=================================  ==============  ==========

The read data's leaves hang from the same kind of branch: 11 of them from
``wire15171``, a repeater at (302.5, 73.8) driven by
``clkbuf_5_25__f_clk_regs`` on the south margin at (179.6, 4.7), whose
192 um wire gave the sign-off's worst slew (723.8 ps at SS, section 7).
The partitions span y = 7.0 to 156.6 um. The tree builder places each
buffer on its H-tree point and pushes one that falls on a block past it
along the branch, so this branch ran down the partitions' length from
``clkbuf_1_1_0`` to ``clkbuf_1_1_1``, up again to ``clkbuf_5_27`` and then
177 um east to a repeater that the tree's wire repair added. Most of the
register tree's upper levels lie on the partitions' north and south edges
in the same way (probe of the tree stage's database).

``flow/awb_top/clock_branch.tcl`` places tree buffers again after the tree
(``AWB_CLOCK_BRANCH``, off by default). Three trials ran from release 1.1's
placement (the same ``3_place.odb``), six threads against the release
build's eight, up to the global route:

- Trial a, ``AWB_CLOCK_BRANCH = 1``: each buffer moved to the legal spot
  with the least wire from its driver to its loads when that saves more
  than 20 um. It moved 28 of 757 buffers (1,317 um), none of the register
  tree: every buffer of a chain up and down the partitions is at its own
  least wire, given its neighbours. Its walk also missed the register tree,
  whose root is driven by a buffer. Stopped in the tree stage.
- Trial b, ``AWB_CLOCK_BRANCH = 2``: the whole tree placed again, keeping
  its topology and its leaf buffers. Bottom-up each branch buffer takes the
  box with the least wire to its loads, top-down the legal point with the
  least wire from its driver's new place. 199 of 1,257 buffers moved; the
  sum of the estimated branch wires went from 76,133 to 34,994 um. The
  cfg_clk tree, placed again as well, reached ``s_axil_rdata`` 183 ps
  earlier (713.3 to 530.1 ps, placement parasitics), while the table read
  still launched at 840.8 ps: setup at the global route's end -372.0 ps
  (``tbl_ack`` to ``s_axil_rdata``, TNS -23.66 ns, 351 endpoints).
- Trial c: as b, with only points on placement rows legal (the channels
  have rows at their ends only, and b's legalizer had moved one buffer
  26 um) and the cfg_clk tree left as built (``AWB_CLOCK_BRANCH_KEEP``).
  137 of 850 buffers moved.

===============================  ===========  ===========  ===========
Figure (func SS)                 Release 1.1  Trial b      Trial c
===============================  ===========  ===========  ===========
Tree stage, after the sessions   -215.8 ps    -169.8 ps    -73.5 ps
Port registers over 44.4 ps,     56           2            2
as found after the tree
Global route, before the slow    -486.3 ps    -546.4 ps    -531.1 ps
session
Global route, end                -143.4 ps    -372.0 ps    -206.3 ps
TNS, end (probe)                 -6,264 ps    -23,659 ps   -4,063 ps
Violating endpoints (probe)      179          351          150
Global overflow                  57 gcells    28 gcells    40 gcells
===============================  ===========  ===========  ===========

In trial c every path of the engine is above -41 ps at the global route's
end (release 1.1: ``peak_bin`` to ``peak_score`` -143.4 ps, the reset
trunk -127.0 ps, ``addend`` to ``total`` -95.4 ps). What is left is the
table read (27 endpoints at -206.3 ps) and the reset's crossings into the
AXI4-Lite registers (-100.3 ps at most). ``tbl_ack`` is clocked at 894.1
ps and ``s_axil_rdata[0]`` at 659.0 ps: the topology still joins the
table-read leaves (under ``clkbuf_5_27``) with leaves by the north edge
(under ``clkbuf_5_26``) at ``clkbuf_4_13_0``, so their branch still runs
from the east column to the middle and back.

Trial d adds the table read's 129 launch registers (``tbl_ack`` and
``tbl_rdata``) to the registers that ``port_balance.tcl`` brings to
core_clk's mean after the tree (``AWB_BALANCE_LAUNCH``, empty by default).
Their 19 leaves were 77 to 149 ps late; in three passes each moved to an
earlier branch and ended within 16 ps of the mean.

===============================  ===========  ===========  ===========
Figure (func SS)                 Release 1.1  Trial c      Trial d
===============================  ===========  ===========  ===========
Tree stage, after the sessions   -215.8 ps    -73.5 ps     -63.9 ps
Global route, after the slow     -143.3 ps    -206.3 ps    -103.7 ps
session
Global route, end                -143.4 ps    -206.3 ps    -144.9 ps
TNS, end (probe)                 -6,264 ps    -4,063 ps    -8,627 ps
Violating endpoints (probe)      179          150          181
Table read, worst                -138.1 ps    -206.3 ps    -59.4 ps
Global overflow                  57 gcells    40 gcells    21 gcells
===============================  ===========  ===========  ===========

In trial d the fast sessions after the slow one took setup at SS from
-103.7 to -144.9 ps. The worst groups at the end were the reset trunk
(``sync_rst_n`` to ``u_gain_calc.remainder``, 11 endpoints, -144.9 ps),
``u_hist_load.second`` to ``pair_sum0`` and ``pair_sum1`` (24 endpoints,
-134.5 ps; registers on the moved leaves, now captured earlier) and
``gain_valid`` to ``gain_data`` (32 endpoints, -103.7 ps).

Trial d was then routed and given the round (``make route-top eco-top``,
six threads; not finished to sign-off). The detailed route took 34.5 min.
The round's sessions against release 1.1's (figures from each session's
log; setup at SS, hold at FF unless named):

=========================  ================================  ================================
Round session              Release 1.1                       Trial d
=========================  ================================  ================================
func core, before          setup -409.5 ps, hold -77.9 ps    setup -202.8 ps, hold -52.6 ps
func core, after repair    -337.6 ps, +3.1 ps; 1,511 cells;  -153.4 ps, -13.7 ps; 904 cells;
                           the whole top routed again        23 untouched nets routed again
                           (29,381 nets lost their wires)    with the 1,973 touched
func edge at FF            hold -59.1 to -27.6 ps            hold -51.4 to -26.0 ps
func edge at SS            setup -207.8 ps, hold -48.4 to    setup -117.7 ps, hold -10.4 to
                           -7.0 ps                           +10.3 ps
shift core                 no violation                      hold at FF -2.2 to +10.3 ps
=========================  ================================  ================================

The func edge session at SS times one corner with the SPEF of the routed
result, as sign-off does; in release 1.1 it read -207.8 ps and sign-off
-208.2 ps. On trial d's route it read -117.7 ps. The func core session
loads both corners and reads worse than sign-off in both builds. Trial d
has not been through sign-off, the flat timing or the level checks.

9. Next fixes
=============

From sections 7 and 8, in the order that the figures point to:

- The register tree: place its branch buffers again (trial c) and bring
  the table read's launch registers to the clock's mean (trial d). Trial d
  put the read at -59.4 ps at the global route, 21 gcells of overflow,
  and its round's SS session at -117.7 ps against release 1.1's -207.8 ps;
  it is the candidate for the next release build. Its fast hold sessions
  at the global route took setup from -103.7 to -144.9 ps, on the reset
  trunk and on registers of the moved leaves (``u_hist_load.pair_sum``). Those two need reading before the trees go
  into a release; a tree builder run that keeps the H-tree's points off
  the partitions in the first place (the channels carry rows at their
  ends only) would remove the cause rather than repair it.
- ``u_gain_smooth.add_slot`` to ``state`` (82 endpoints, -188.4 ps) and the
  AXI4-Lite write strobe from ``s_axil_wvalid`` (-174.8 ps) are new at this
  depth in release 1.1 and were not read.
- Hold at FF and TT from ``sync_rst_n`` into ``u_axil_regs`` (11
  endpoints, -27.5 ps): none of the round's sessions repaired it; not
  read.
- The whole-top route of the round's first session (29,381 untouched nets
  lost their wires) doubled the round's time against release 1.0.

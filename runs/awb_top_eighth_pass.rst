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
stamps (section 5), and builds release 1.1 from a clean clone (sections 6
and 7).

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

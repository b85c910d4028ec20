==========================================================
awb_top: seventh pass, port references and the release run
==========================================================

1. Starting point
=================

The sixth pass (``runs/awb_top_sixth_pass.rst``) signed off run H, the
first layout of that pass through the whole last-violation round: SIGNOFF
FAIL with 24 checks passed, setup -370.0 ps at func SS on the table read
(``u_search.tbl_ack`` to ``u_axil_regs.s_axil_rdata[4]``), output setup
-268.0 ps at ``gain2_data[1]`` and hold -170.4 ps at SS on the scan inputs'
SI paths, with the tap distance, the clocks, the slew and the level checks
open. This pass starts from the files of 22f014e and changes the
constraints' order in the repair stages (section 2), the round's edge
sessions (section 3) and the design repair's slew margin (section 4),
tries a wider gap for the table read's crossing (section 5), and builds
the release run from a clean clone (sections 6 and 7).

2. Port references in the repair stages
=======================================

The SDCs give every port budget against the mean clock arrival at the
registers, through ``at_mean_arrival`` of the sign-off tool's SDC helper.
Once the tree is built it returns a ``-reference_pin``: the register clock
pin nearest the mean of the latencies that the timer sees when the SDC is
read. Sign-off reads the SPEF first and the SDC after it. The flow's
repair scripts read the SDC first: ``hold.tcl`` (the tree and
global-route stages' hold and setup sessions) and ``port_balance.tcl``
before ``estimate_parasitics``, and ``eco.tcl`` (the round) before
``read_spef``. Without parasitics the latencies differ, and another pin is
nearest their mean.

A probe on run H's final database with the SS libraries and sign-off's
SS SPEF, reading the functional SDC before the SPEF (the round's order)
and after it (sign-off's order):

=========================================  ===============  ===============
Worst path at SS                           SDC, then SPEF   SPEF, then SDC
=========================================  ===============  ===============
Setup, any                                 -369.9 ps        -369.9 ps
Hold, any                                  +18.0 ps         -170.4 ps
Output setup (``gain2_data[1]``)           +29.3 ps         -268.0 ps
Input hold (``scan_in[1]`` to an SI pin)   +32.5 ps         -170.4 ps
Input setup (``pix3_tvalid``)              -230.8 ps        +66.5 ps
=========================================  ===============  ===============

The second column equals sign-off's figures. In the first, the ports'
reference was ``u_search.u_mbist128.expect_pipe``, whose clock arrives at
887.3 ps at SS with the SPEF, against 609.4 ps at
``u_search.u_fft2d.u_cmul.imag_rows[9]``, sign-off's reference: 278 ps
late. Every repair stage therefore timed the ports against a reference
about 280 ps after the mean. Outputs looked easier than sign-off found
them, inputs harder for setup and easier for hold, so the setup repair
worked on input paths that sign-off passes and left the gain outputs, and
no hold session saw the scan inputs' hold. The same holds before routing:
the hold stage's SS report session on run H's tree database (``4_cts.odb``,
placement parasitics) read hold +13.7 ps with the committed ``hold.tcl``
and -125.0 ps with the SDC read after the estimate; setup was -195.8 ps
either way, since the worst setup path is between registers.

The three scripts now read the SDC after the parasitics, as sign-off and
``clock.tcl`` do (7129a85). The global-route stage's own timing uses the SDC
that the tree stage wrote, whose reference pins ``clock.tcl`` chose after
an estimate, and its repair is in ``hold.tcl``.

3. Edge sessions of the round at SS
===================================

Sign-off of run H found hold at the ports and on the crossings between
``core_clk`` and ``cfg_clk`` worse at SS than at FF (func -170.4 against
-123.0 ps, shift -131.9 against -97.9 ps), while the round's edge sessions,
which repair them, loaded FF alone. Both corners cannot share a session
for these paths, since the generated clocks' latencies mix between corners
(``clock.tcl``). The edge scope now takes ``ECO_CORNER``, and the round
runs func and shift edge sessions at SS and then at FF (259d139). A session
without a violation leaves the database as it is; one with a repair
routes the touched nets. An edge session without a corner stops, as a
session of ``eco.tcl`` with ``ECO_SCOPE=edge`` and no ``ECO_CORNER``
showed::

   [ERROR FLW-0923] eco: ECO_CORNER must be slow or fast for the edge scope, not ''

The round of 259d139 ran on a copy of run H's routed database (two
threads, beside the release build; not signed off). Its func core session
repeated run H's (setup -495.3 to -457.5 ps at SS; the incremental global
route took the wires off 29,373 untouched nets, so the whole top was
routed again, 70 minutes with two threads). The func edge session at SS
found hold at -175.7 ps at SS on the scan inputs' SI paths, which run H's
round had not seen, and left +11.4 ps before routing with 23 cells (46
nets and 5 that had lost their wires routed); the func edge session at FF
took hold there from -72.0 to -43.4 ps, with 143 nets held for setup at
SS; shift core repaired 10 nets, and both shift edge sessions found no
violation.

4. Slew margin of the design repair
===================================

Sign-off of run H found 328 pins over the 320 ps slew limit at SS, on
173 nets. A probe on run H's global-route database (the stage's end, with
global-route parasitics) read those nets again: 28 were over the limit
there, 102 read 240 to 320 ps and the rest less, so the routed wires slow
the edges by a fifth or more over the estimate. The wire buffer
``wire21887`` drove a net at 510.5 ps at the end of the stage: the slow
session's setup repair, after the design repair, had changed what the
design repair had sized for. ``backend.mk`` now sets a slew margin of 25%
(the repair aims at 240 ps), and the slow functional session runs the
design repair again after its setup repair (0601001). A probe session of
that kind on run H's tree database (placement parasitics, two threads)
fixed 444 slew violations with 454 buffers in the first repair and 30
more with 17 buffers in the second, and took hold at SS from -125.0 to
+10.3 ps with the ports against sign-off's reference; setup stayed at
-195.8 ps.

5. Run J: the table-read gating with a wider gap beside ``u_stats3``
====================================================================

Run D of the sixth pass (``make AWB_TABLE_READ=2``, only the gating of the
table read by the acknowledge moved beside ``s_axil_rdata``) gave the best
global route of that pass (-217.2 ps, one gcell of overflow on M6), but
its detailed route stalled at 36 violations in one pinch: x 278 to 283 um,
y 151 to 157 um, between the north-east corner of ``u_stats3`` (east edge
278.568 um, north edge 156.600 um) and the south-west corner of FFT
buffer 0 (282.906, 148.770 um). A probe on run D's global route names the
nets there: wire buffers in the band between the stacks (x 301 to 322 um,
y 74 to 144 um) driving wire buffers in the north strip just above the
partitions (x 172 to 250 um, y 158 um). Their wires run north in the band,
west over FFT buffer 0 on M6, and must turn north within the 3.6 um left
between the buffer and the keep-out along the partition's east edge
before they reach the strip.

Run J moved the west stack one more row halo east (``macros.tcl``: the
stack stands 8.64 um from the partition row, at x 287.226 um; the band
between the stacks narrows from 31.2 to 26.9 um) and ran ``make
AWB_TABLE_READ=2 grt-top`` with six threads, with the files of 7129a85
(the SDC after the parasitics, section 2) and the working tree's
``macros.tcl``. The files of run J are not committed.

===============================  ==============  ==============
Stage, SS                        Run D           Run J
===============================  ==============  ==============
Tree stage, end                  -248.3 ps       -176.1 ps
Global route, slow session       -294.6 to       -1,030.0 to
                                 -190.6 ps       -170.6 ps
Global route, end of stage       -217.2 ps       -170.6 ps
Global route overflow            1 gcell (M6)    304 gcells
===============================  ==============  ==============

The end of run J's global-route stage is the best setup figure of any
global route of the top so far, and the ports are timed there against
sign-off's reference (section 2), which run D's were not. The corner
beside ``u_stats3`` has no overflow left, but the global route overflowed
in 304 gcells (M2 148, M3 71, M4 42, M5 3, M6 40), nearly all in the
south margin under ``u_stats2`` (x 180 to 215 um, y 0 to 20 um), where
run H had 31 of its 33 and the release build 39 of its 68 (section 6).
A probe counted the cells in that margin, x 180 to 215 um and y under
7 um, leaving out taps and fill: 448 in run H's global route (85 of them
hold buffers) and 574 in run J's (133 hold buffers). With the ports
timed against sign-off's reference, the hold sessions at SS now see the
inputs' hold there. Run J was not routed in detail, since its global
route did not end without overflow.

Run J2 repeated run J from its placement with the files of 0601001 (the
slew margin of section 4) and four threads. The tree stage ended at
-170.5 ps at SS (run J -176.1 ps), but the global route overflowed in 476
gcells (M2 227, M3 38, M4 60, M5 6, M6 130, M7 15), again mostly in the
south margin under ``u_stats2`` and ``u_stats0`` (x 90 to 210 um), and the
stage ended at -275.0 ps with hold -49.9 ps at SS. It was not routed. With
the files of the release build, the wider gap and the moved gating do not
give a global route without overflow, so neither is committed.

6. The release build: make signoff from a clean clone
=====================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a new clone of
the repository beside the working checkout, with ``build/`` linked to a
new, empty folder, so that every stage ran from the committed files (the
partition included) and the lock was compared. The clone was taken at
259d139 and fast-forwarded by ``git pull`` twice while the run went on,
each time before the first stage that reads the changed files: to 0601001
(``backend.mk`` and ``hold.tcl``, section 4) while the top was being
placed, and to a45fb8d (``signoff/pending``) before the top's sign-off.
Every stage's content stamp was therefore taken on the files of a45fb8d.
A first clone outside that folder's parent was stopped after the
partition's sign-off, because the lock check found no lock there; its
figures are not used.

Stages of the top (eight threads):

===============================  ==============================================
Stage                            Release build
===============================  ==============================================
Placement                        50% utilization, 19 min
Tree stage                       port registers at 625.4 to 647.9 ps at SS
                                 against a mean of 632.3 ps after the balance
                                 (placement parasitics); -216.1 ps and hold
                                 -122.7 ps at SS before the hold sessions,
                                 -203.6 ps and +10.1 ps after; 29 min
Global route                     68 gcells of overflow (M2 30, M4 22, M6 16);
                                 -415.2 ps before the slow session, -346.3 ps
                                 and hold +10.2 ps at SS at the end; 13 min
Detailed route                   17,107 violations after the first
                                 iteration, 0 after the seventh, 18.3 min
Round, func core                 setup -412.1 to -373.1 ps at SS, hold at FF
                                 -90.2 to -5.2 ps before routing; 1,263 cells
                                 new or resized; 157 untouched nets had lost
                                 their wires, so 3,058 nets were routed
                                 (6,593 violations to 0 in seven iterations)
Round, func edge at SS           setup -288.6 ps, hold -50.7 to -41.2 ps
                                 (31 nets held for setup at SS); 54 nets
                                 routed to 0
Round, func edge at FF           hold -73.2 to -39.8 ps (252 nets held);
                                 670 nets routed to 0
Round, shift                     no violation (hold +24.0 ps at SS, +8.2 ps
                                 at FF), left as it was
===============================  ==============================================

The round took 36 minutes, against 101 for run H's with three whole-top
routes. The 68 gcells of global overflow lie in the south margin under
``u_stats2`` like run H's 33, and the detailed route cleared them. A probe
on the routed database with the round's first SPEF counted 27 pins over
320 ps at SS (run H's sign-off: 328), led by the inputs of cfg_clk leaf
buffers (clkbuf_leaf_91_cfg_clk/A at 381.0 ps).

``runs/awb_top_place.png``, ``runs/awb_top_route.png`` and
``runs/awb_top_congestion.png`` (the global route's congestion map) are
now the release build's, written by ``make images`` in the release build
after ``make signoff``.

7. Sign-off of the release build
================================

The sign-off steps of ``make signoff`` in the release build
(``signoff run ... --record``, eight threads; the figures are in
``runs/signoff.csv``):

- ``awb_stats``: SIGNOFF PASS, 28 checks passed (the lock among them),
  setup +4.5 ps at SS and hold +10.4 ps at FF, as at ae7ba3f.
- ``awb_top``: SIGNOFF OPEN (not signed off), 26 checks passed, open
  under their pending rows: slack, clocks and electrical. Placement (the
  tap distance) and routing pass, so no check fails outside a pending
  row. Run H, for comparison, gave SIGNOFF FAIL with 24 passed.

Figures of the top, at SS unless named, against run H's sign-off:

==================================  =====================  =====================
Item                                Run H                  Release build
==================================  =====================  =====================
Setup, func and mbist SS            -370.0 ps, 636 ends,   -286.6 ps, 373 ends,
                                    TNS -40.18 ns          TNS -20.13 ns
Setup, TT / FF                      -172.1 / -61.1 ps      -78.6 ps / met
Output setup (gain outputs)         -268.0 ps              met
Hold, func SS / TT / FF             -170.4 / -139.3 /      -9.6 / -33.1 /
                                    -123.0 ps              -39.8 ps
Hold, shift SS / TT / FF            -131.9 / -109.2 /      -55.7 / -69.0 /
                                    -97.9 ps               -71.6 ps
Port-register skew, core_clk        70.7 ps (83 over)      58.3 ps (83 over) at
                                                           SS, 45.2 ps (10) at
                                                           TT, met at FF
Port-register skew, cfg_clk         89.8 ps, 4 over        83.6 ps, met
Clock-pin slew at TT                213.6 ps, 2 pins       152.2 ps, 2 pins
Pins over 320 ps slew               328 SS, 114 TT,        33 SS, 19 TT, 16 FF
                                    125 FF
Tap distance                        37.4 um, 56 cells      met
Routing                             0 violations           0 violations
IR drop, VDD / VSS                  1.83 / 1.54%           1.79 / 1.52%
Power at the workload (TT)          86.13 mW               86.04 mW
==================================  =====================  =====================

The worst setup path is still the table read, ``u_search.tbl_ack`` to
``u_axil_regs.s_axil_rdata[22]``, and the worst hold in func is the same
crossing (``s_axil_rdata[10]``), whose nets the round's guard held for
setup at SS. The shift-mode hold misses run from the AXI4-Lite write
inputs (``s_axil_wdata[0]``) to the D pins of ``u_axil_regs``: sign-off
keeps a clocked port's hold check with ``scan_en`` held high, while the
flow's sessions, which time the same SDC, report no path from those
ports in shift (a probe on the release build's final database with
sign-off's FF SPEF found none and a worst shift hold of +8.2 ps, as the
round did). The clock-pin slew is at the two clock pins of
``u_search.u_fft2d.s3_label``, and the pins over the slew limit are led
by inputs of cfg_clk leaf buffers (``clkbuf_leaf_91_cfg_clk/A``, 384.4 ps).

8. Next fixes
=============

- The table read's crossing (setup -286.6 ps at SS and hold -39.8 ps at
  FF on ``tbl_ack`` to ``s_axil_rdata``): its launch and capture sit at
  opposite edges of the die, and the round holds its nets for setup, so
  hold buffers cannot land on it. Runs D, J and J2 moved the gating beside
  the read data; the global routes then overflowed in the south margin
  under ``u_stats2`` and ``u_stats0``, where the gain and pixel ports of
  those pipes and the hold buffers of the input paths meet. That margin's
  capacity must be relieved before the table read can be moved.
- Hold in shift from the AXI4-Lite write inputs to D pins of
  ``u_axil_regs`` (-71.6 ps at FF): sign-off keeps a clocked port's hold
  check through the mode's case analysis. A probe on the release build's
  final database with sign-off's FF SPEF and the shift SDC found no path
  from ``s_axil_wdata[0]`` and a worst hold of +8.2 ps; with the case
  analysis on ``scan_en`` lifted, 4 SE pins at -20.0 ps and still no path
  from the port; with ``scan_en`` and ``test_mode`` both lifted, -71.4 ps
  at ``u_axil_regs.write_data[0]/D``, sign-off's path, among 331
  violating endpoints, 66 of them from data ports and the rest SE pins
  from ``scan_en``, which sign-off does not count. The round's shift edge
  sessions must therefore lift both and repair only the paths from the
  data ports (the SE pins' hold cut there, with its reason).
- The ``core_clk`` port registers (58.3 ps at SS) and the gain2 and
  AXI4-Lite spreads: ``port_balance.tcl`` balances on placement
  parasitics, and the routed tree moves the registers again; a balance
  session on the routed database with its SPEF belongs in the round.
- The cfg_clk leaf buffers' inputs (384.4 ps at SS) and the clock-pin
  slew at ``u_search.u_fft2d.s3_label`` (152.2 ps at TT): long tree wires
  that the tree's own repair leaves.

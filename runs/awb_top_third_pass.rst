====================================================
awb_top: third pass, routed, with full sign-off runs
====================================================

1. Starting point
=================

The second pass (``runs/awb_top_second_pass.rst``) ended with a placement
that met timing (+0.7 ps at SS, south-west box, density 0.70), but its
global route overflowed by 4,177 gcells in the north strip, its setup after
global routing read -387.7 ps on the SI pins of scan flops and on pixel
inputs, and its detailed route was stopped at 35 violations. This pass
keeps that placement and changes what follows it:

- Signals route up to M9 (``flow/awb_top/backend.mk``). The grid's M8 and
  M9 straps take 3.2 um of each 10 um, so M8 adds a horizontal layer over
  the whole die, where the strip had only M2, M4 and M6 beside the FFT
  buffers. Placement keeps M7 as its top layer.
- The setup checks of the scan flops' SI pins are cut in the functional and
  MBIST modes (``constraints/awb_top/ports_scan.sdc``). The kit's scan flops
  carry the SI check without an SE condition, so with ``scan_en`` held low
  the chains were timed at speed. The cut holds only if every scan flop's
  SE comes from ``scan_en`` through buffers and an even number of
  inversions, which ``scripts/scan_in_isolation.tcl`` proves on the final
  database in ``make signoff``; it was seen to fail on a database whose
  ``gain0_data[0]`` scan flop had its SE moved onto a data net.
- Hold is repaired once more after global routing, on global-route
  parasitics, one corner and mode a session (``flow/awb_top/hold.tcl``),
  and the flow's own repair after global routing runs.
- A last-violation round on the routed database (``flow/awb_top/eco.tcl``,
  ``make eco-top``) extracts the layout and repairs setup and hold one
  corner and mode a session, then routes the touched nets again.

Every figure below comes from the build of ``make final-top`` on a new
machine, from the committed files, with eight threads. The rebuilt
partition gave the same sign-off figures as at ae7ba3f (SIGNOFF PASS,
setup +4.5 ps at SS, hold +10.4 ps at FF), and the top's placement
repeated the second pass's last placement exactly (``make place-top``:
setup +0.7 ps at SS, TNS 0, hold -10.8 ps at FF with ideal clocks, 37,557
cells, 5.4% SLVT, 49.3% utilization with the partitions).

2. Tree and hold stage
======================

Sessions of one corner and mode each on placement parasitics, after the
tree (``4_2_hold_*`` logs):

=======  ======  ============  ===========  ===========  =======
Mode     Corner  Setup         Hold before  Hold after   Cells
=======  ======  ============  ===========  ===========  =======
func     SS      -115.3 ps     -70.7 ps     +12.2 ps     48,793
shift    SS      +379.6 ps     +22.1 ps     +22.1 ps     48,793
func     FF      +124.8 ps     -58.5 ps     +10.1 ps     49,168
shift    FF      +623.7 ps     -47.8 ps     +10.1 ps     49,173
=======  ======  ============  ===========  ===========  =======

3. Global route
===============

With M8 and M9 open to signals the global route has no overflow (the
second pass had 4,177 gcells with M7 on top)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1220343        204980           16.80%             0 /  0 /  0
   M3             1532614        198849           12.97%             0 /  0 /  0
   M4             1177620        148329           12.60%             0 /  0 /  0
   M5             1181572         34022            2.88%             0 /  0 /  0
   M6              807639        119979           14.86%             0 /  0 /  0
   M7             1012482         25072            2.48%             0 /  0 /  0
   M8             1131661         93192            8.23%             0 /  0 /  0
   M9             1119608          1782            0.16%             0 /  0 /  0
   Total          9183539        826205            9.00%             0 /  0 /  0

The flow's repair after global routing (both corners loaded) worked on 201
setup endpoints, resized 102 cells and added 198 hold buffers in 167 s.
The hold stage then read, on global-route parasitics (``5_1_hold_*``):

=======  ======  ============  ===========  ===========  =======
Mode     Corner  Setup         Hold before  Hold after   Cells
=======  ======  ============  ===========  ===========  =======
func     SS      -45.4 ps      +9.1 ps      +13.9 ps     49,385
shift    SS      +390.1 ps     +20.8 ps     +20.8 ps     49,385
func     FF      +124.3 ps     -24.7 ps     +10.0 ps     49,486
shift    FF      +634.8 ps     +10.4 ps     +10.4 ps     49,486
=======  ======  ============  ===========  ===========  =======

A probe session on the same database (func, SS, global-route parasitics)
gave the worst setup paths into ``u_stats0`` from ``pix0_tvalid``
(-45.4 ps), into ``u_clock_div.enable`` (-38.3 ps), from ``pix0_tlast``
(-22.3 ps) and into the bias map's write data (-9 ps), TNS -132.3 ps. The
partitions' clock pins are reached at 305.8 to 413.6 ps at SS, against a
mean of 619.2 ps at the engine's registers, so a pixel input into the
earliest partition has the least time.

4. Detailed route and sign-off with signals on M8 and M9
========================================================

The detailed route of that global route took 27 min 36 s on eight threads
and ended with 0 violations and 0 antenna violations (18,719 violations
after the first iteration). The final stage wrote the database and the
GDS, and ``signoff run signoff/awb_top.toml`` on them (every check, every
mode at SS, TT and FF, 12 jobs) ended ``SIGNOFF FAIL``: 22 checks passed,
among them gatesim (24 of 24 on the synthesized and the final netlist),
equiv (4,899 registers and 1,262 macro inputs proved), rtl, structure,
crossings, sdc, constrained, exceptions, parasitics, power (83.8 mW at TT
on the workload), mutants and coverage. What failed:

==========  =============================================================
Check       Result
==========  =============================================================
routing     top_layer: 799 nets above M7 (the specification gives the top
            M2 to M7 and keeps M8 and M9 for power); shorts, opens and
            rules clean
drc         M8.S.4 (6), M8.S.5 (422) and M9.S.5 (13): signal wires beside
            the grid's straps on M8 and M9
slack       setup -10.4 ps at func and mbist SS,
            ``u_axil_regs.cfg_smooth[0]`` to
            ``u_search.u_gain_smooth.step[9]`` (6 endpoints, 42.5 ps in
            all); hold -8.6 ps at shift SS, -3.6 ps at TT and -0.8 ps at
            FF, ``pix2_tdata[11]`` and ``[23]`` into ``u_stats2``
            (13 endpoints at SS)
clocks      port-register skew 75.4 ps at SS against 44.4 ps
            (``gain2_data[42]`` register at 638.9 ps, mean 563.5 ps, 34 of
            135 port registers over); clock-pin slew 93.3 ps at TT against
            60 ps on 18 pins of the ``tck`` and ``cfg_clk`` trees
            (``u_mbist_sync.status_fail[22]``)
electrical  slew over 320 ps on 217 pins at SS (worst 452.7 ps at
            ``_45139_/A2``) and on one pin at TT and FF
ir          passes: VDD 1.12% and VSS 1.64% against 2.0%; the check
            failed only because the open row for the first layout's drop
            was still listed
lvs         passes: no short, no open among 43,111 nets, every port
            labelled; failed only on the stale open row
record      figures differ from those recorded for the first layout
==========  =============================================================

Against the first layout (``runs/awb_top_signoff.rst``) setup went from
-263.0 to -10.4 ps, hold from -176.5 to -8.6 ps, port-register skew from
151.6 to 75.4 ps, clock-pin slew at TT from 202 to 93.3 ps, pins over the
slew limit at SS from 567 to 217, the static drop from 2.18% / 5.34% to
1.12% / 1.64%, and the short and the 12 M6 shorts are gone. The layout
breaks the specification's layer allotment, though, so it is not the one
that the flow builds: the next section routes the same tree on M2 to M7.

5. Global route on M2 to M7
===========================

The platform takes 25% of every layer's tracks off in the global route.
Standalone global routes of the same tree with M7 on top (30 congestion
iterations, ``cts.odb`` of this build) gave:

==============================================  ========
Adjustments                                     Overflow
==============================================  ========
25% on M2 to M7 (the platform's)                2,697 gcells
M2 25%, M3 to M7 10%                            2 gcells
M2 25%, M3 and M5 15%, M4 15%, M6 5%, M7 10%    28 gcells
==============================================  ========

The second pass's detailed route had brought the layout with 4,177 gcells
of overflow at 25% down to 35 violations, so the router finds more room
above M2 than 25% leaves. The flow now takes M3 to M7 at 10% and M2 at 25%
(``flow/awb_top/fastroute.tcl``), which the global route, the hold stage
and the last-violation round read. In the flow's own run the global route
(679 s) left 8 gcells of overflow (M4 7, M6 1)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1220343        218216           17.88%             0 /  0 /  0
   M3             1801159        245635           13.64%             0 /  0 /  0
   M4             1324036        195789           14.79%             1 /  0 /  7
   M5             1338146         61057            4.56%             0 /  0 /  0
   M6             1047991        152163           14.52%             1 /  0 /  1
   M7             1046626          5251            0.50%             0 /  0 /  0
   Total          7778301        878111           11.29%             2 /  0 /  8

With the wires held below M8 the flow's repair after global routing
started from -399.8 ps on 1,981 endpoints (``u_axil_regs.s_axil_rdata[3]``,
TNS -174.3 ns, both corners loaded), against -286.1 ps on 201 endpoints
with M8 and M9 open. Each of its moves waited on the incremental global
route: it had made about 880 moves in 20 minutes, with the worst slack
stuck at -382.4 ps, when it was stopped, and the flow now leaves that
repair out (section 7).

6. The last-violation round
===========================

``flow/awb_top/eco.tcl`` was first run on the routed database of section
4 (func, SS, setup and hold). Its findings, each from that run or a probe
on a copy of the same database:

- The extracted layout read setup -25.6 ps (9 endpoints, worst
  ``u_stats0/pix_tvalid``) and hold +12.6 ps at SS.
- ``repair_timing -setup`` stopped with signal 11 in the resizer's buffer
  removal (``UnbufferMove``). Buffer removal is now left out.
- With extraction and detailed routing in one session, the detailed
  router took up every net again: 576,736 violations at 30% of its first
  iteration. A probe that only removed five nets' wires and routed them
  had none; the same probe with ``extract_parasitics`` first had 577,486.
  Extraction now runs in a session of its own, which writes the SPEF that
  the repair session reads.
- With the global-route estimate for changed nets, the resizer's update
  stopped in the global router (``removeWireUsage``, signal 6) when the
  session's layers stopped below the layout's top wires. The repair
  session now estimates changed nets from placement and reads the SPEF
  over that.
- With those changes the session (layers up to M9, as that layout has)
  resized 13 cells (3 up, 10 to a faster threshold voltage), moved 10 by
  at most 0.6 um, took setup from -25.6 to -20.7 ps on its own estimate,
  rerouted 30 nets, and the detailed route ended with 0 violations.
- On the M2 to M7 layout of section 7 (``make eco-top``), the extraction
  session read setup -985.7 ps and hold +23.2 ps at SS, the figures of
  sign-off. The repair had taken setup to -308.1 ps after 1,100 moves
  (763 cells resized, 11 buffers, 10 clones) when buffering stopped it with
  RSZ-0074 ("Failed to build tree from global routes" for a routed net).
  Buffering is now left out of the setup repair as well.
- Without buffering the same session took setup from -985.7 to -322.9 ps
  on its own estimate (2,086 cells resized, 31 clones, 110 pin swaps,
  1,037 endpoints still missing), then stopped at the incremental global
  route with GRT-0116, since the layout keeps 8 gcells of overflow. The
  incremental route now accepts the overflow, as the flow's route stage
  does.
- With that, the setup session ran to the end on the M2 to M7 layout
  (``make eco-top`` at 6049671): 1,379 cells new or resized, 3,000 nets
  routed again with the old guides put back on 41,434 others, and the
  detailed route ended with one violation. Extracted again in a session of
  its own, the result reads setup -372.1 ps at SS (TNS -60.5 ns, against
  -985.7 ps and -260.2 ns in sign-off) but hold -179.5 ps at SS, where it
  was +23.2 ps before; the next session read setup +72.0 ps and hold
  -84.0 ps at FF, and its hold repair stopped at once with EST-0104
  ("inconsistent parasitics state"). The setup repair thus trades hold at
  SS, and hold repair after a SPEF read does not run, so the round stays
  out of the build; the database it left was not signed off.

7. The flow at M2 to M7, routed and signed off
==============================================

The flow of this record's last commit builds the top on M2 to M7. With M7
on top the flow's repair after global routing had to be left out (section
5; ``SKIP_INCREMENTAL_REPAIR = 1``), so after the global route only the
hold stage ran, on global-route parasitics (``5_1_hold_*``):

=======  ======  ============  ===========  ===========  =======
Mode     Corner  Setup         Hold before  Hold after   Cells
=======  ======  ============  ===========  ===========  =======
func     SS      -347.9 ps     -109.8 ps    +10.3 ps     49,419
shift    SS      +385.3 ps     +10.3 ps     +10.3 ps     49,419
func     FF      -92.8 ps      -102.8 ps    +7.8 ps      50,774
shift    FF      +634.5 ps     -106.8 ps    +10.0 ps     50,780
=======  ======  ============  ===========  ===========  =======

The fast session added 1,355 cells, and it times setup at FF only. A probe
on the database after the four sessions (func, SS, global-route
parasitics) read setup -1,009.3 ps at ``u_search.u_gain_calc.chroma[15]``,
whose launch clock arrives at 1,061.4 ps, and -429.0 ps at
``u_axil_regs.gain_count[63]`` through three hold buffers of about 130 ps
each on ``gain_valid[3]``: with M7 on top the clock nets route on M4 to M7
only, and the hold buffers of the fast session sit on paths that are
critical at SS.

The detailed route took 33 min 33 s on eight threads and stopped after 14
iterations with one violation (16,133 after the first). The final stage
wrote the database and GDS, and ``signoff run signoff/awb_top.toml
--record`` on them (every check, every mode at SS, TT and FF, 14 jobs) ended
``SIGNOFF FAIL`` with 23 checks passed, among them drc (no marker outside
the rules that stock blocks break), gatesim, equiv, rtl, structure,
crossings, sdc, constrained, exceptions, parasitics, power (84.0 mW at TT),
mutants and coverage. What did not pass:

==========  =============================================================
Check       Result
==========  =============================================================
routing     one M2 spacing violation, net ``_09424_`` beside
            ``u_search.u_fft_buf1.u_mem`` at (185.430, 181.125) um; no
            net above M7
slack       setup -985.7 ps at func and mbist SS
            (``u_gain_calc.smooth_axis`` to ``chroma[15]``, 2,350 of 6,161
            endpoints, 260.2 ns in all), -366.2 ps at TT and -34.5 ps at
            FF; output setup -454.6 ps at SS (``pix1_tready``, 143 of 210
            outputs); hold -62.7 ps at func FF and -74.1 ps at shift FF
            (``scan_in[0]`` to ``u_gain_calc.gain_r[0]/SI``, 13 endpoints)
clocks      port-register skew 110.7 ps at SS against 44.4 ps
            (``gain1_data[0]`` register at 800.1 ps, mean 689.3 ps, 69 of
            135 over); clock-pin slew 109.9 ps at TT against 60 ps on 27
            pins (``u_mbist_sync.status_fail[22]``)
electrical  slew over 320 ps on 787 pins at SS, 349 at TT and 345 at FF
            (worst 1.25 ns at ``wire11816/A``)
ir          passes: VDD 1.13% and VSS 1.93% against 2.0%; failed only on
            the stale open row
lvs         passes; failed only on the stale open row
==========  =============================================================

The project's own steps of ``make signoff`` on this layout: the chain
lists (32 chains of 282 to 283 registers, 0.35% apart, 58 lockup latches),
the shift simulation through every chain (9,588 bits at the top, 1,194 in
the partition), the four-state reset simulation of both final netlists
and the scan isolation proof (4,788 top scan flops, 1,062 partition scan
flops and 8 ``scan_in`` ports) pass. Flat timing fails (setup -985.7 ps at
func SS, 4,521 endpoints; hold -95.9 ps at func FF and -90.4 ps at shift
FF; 32 warnings in func and mbist, where the partition ``scan_in`` pins
that ``ports_scan.sdc`` cuts are not endpoints in the flat netlist). The
level checks pass utilization, SLVT (7.6% at the top, 14.5% in the
partition, 11.1% over the block), chain balance, the gain, pixel, phase,
MBIST and TAP register groups and the floorplan targets, with no routed
signal net above M7, and fail the spread of the AXI4-Lite port registers
(35.5 ps at SS against 27 ps) and of the 32 scan-port registers (506.0 ps
at SS, 376.8 ps at FF). On the layout of section 4 the same steps gave
flat timing setup -10.4 ps and hold -18.0 ps at SS, the same level-check
failures (43.5 ps and 219.3 ps), and passes elsewhere.

``runs/signoff.csv`` holds this run's figures. Against the layout with
signals on M8 and M9 (section 4) the layer allotment and the M8/M9 spacing
rules are now met, and timing, pin slew and port-register skew are far
worse: the M2 to M7 layout needs the repair after global routing, which
stalled, or a floorplan that gives the north strip room.

8. Weaknesses found and next fixes
==================================

- ``scripts/check_floorplan.tcl`` passed "signal routing up to M7" on the
  layout of section 4, which had 799 nets on M8 and M9, because it read
  the ``MAX_ROUTING_LAYER`` setting and not the wires. It now decodes
  every signal wire of a routed database; on a copy of that layout it
  fails with "799 of 43073 routed signal nets have wires above M7", the
  same count as sign-off.
- The hold stage's fast sessions time setup at FF only, so their hold
  buffers can break setup at SS (section 7: -347.9 ps before them,
  -1,009.3 ps after). A guard at SS is needed, for example a slow-corner
  session after the fast ones that repairs setup with hold held.
- The last-violation round (``eco.tcl``) is not in the build. On the M2
  to M7 layout its setup session took setup from -985.7 to -372.1 ps but
  hold at SS from +23.2 to -179.5 ps, and its hold session stops with
  EST-0104 (section 6): the setup repair needs a hold guard at SS, and the
  hold repair a parasitics state that it accepts after the SPEF is read.
- With M7 on top: the clock nets route on M4 to M7 and reach some
  registers at over 1 ns; the repair after global routing stalls on the
  incremental global route; the north strip needs room, either by moving
  the FFT buffers out of its middle (second pass, section 9) or by less
  east-west wiring of the engine across it.
- The layout picture (``runs/awb_top_route.png``, from ``make images``)
  shows the engine's logic packed into the north strip and the west
  column, while the core east of ``u_stats3`` and below the filter
  spectrum RAM (about 60 um by 150 um) holds no logic. Letting the engine
  spread into that column, for example by a placement region or a lower
  density there, would take east-west wiring out of the strip.
- The port registers: the gain registers need their own leaves from a tree
  level at the mean (second pass, section 7, tried and not kept).
- The clock-pin slew at TT: the ``tck`` leaf net
  ``clknet_3_2_0_tck`` (a BUFx12f driving 16 registers spread over about
  50 um) and a ``cfg_clk`` leaf net feeding leaf buffers 80 um away need a
  buffer on the long wire (``repair_clock_nets`` with a shorter wire
  limit, or smaller clusters).

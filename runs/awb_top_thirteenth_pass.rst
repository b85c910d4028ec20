===========================================================================
Aoraki-AWB run record: awb_top, thirteenth pass
===========================================================================

1. Starting point
=================

The files of f9f96e8 (the twelfth pass's round: capture delay within and
across clocks, setup repair at SS, driver sizing and halfway repeaters for
slew, the scan inputs timed 55 ps earlier for hold) had signed off only on
trial k, a copy of release 1.3's route with the round run again: setup at
SS -45.4 ps (6 endpoints), the core_clk port-register skew 52.3 / 56.5 /
57.3 ps at SS / TT / FF against 44.4 ps, one pin over the slew limit at
SS, and the AXI4-Lite port-register spread of the level checks 38.1 ps at
SS against 27 ps (twelfth-pass record, section 7).

Release 1.4 (``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a
clean clone of f9f96e8, ``build/`` linked to a new, empty folder) was
started at 14:41 on 2026-12-29; section 7 gives what it reached.

2. The worst path: a repeater chain that wanders
================================================

Read on trial k's final database with sign-off's SS parasitics and
constraints (an OpenSTA session of one thread; cell positions from the
database):

- ``u_search.tbl_ack`` to ``u_axil_regs.s_axil_rdata[4]`` (-45.4 ps): the
  launch register is clocked at 708.4 ps at SS (the east half of the
  core_clk tree, behind ``wire15191``, 93.8 ps), the capture register at
  592.5 ps on cfg_clk. After ``_45616_`` (OR3x1) and ``place7354``
  (BUFx10 at (306.7, 76.7) um) the path runs through ten more buffers,
  each with one load, at (280.9, 59.4), (237.4, 161.2), (227.2, 131.8),
  (196.6, 5.4), (171.7, 28.6), (134.8, 158.2), (113.5, 158.2), (56.0,
  77.5), (56.2, 109.9) and (56.2, 119.1) um, to ``_45617_`` at (55.9,
  119.9) um: north and south through the channels between the partitions
  four times, 801.7 um through the buffers against 294.1 um from the head
  to the load. From ``place7354``'s output to ``_45617_``'s input it
  takes 459 ps at SS.
- The other rdata paths from ``tbl_ack`` (``[17]``, ``[29]``) and three
  more chains on paths under 20 ps of slack at SS have the same form
  (627.0 against 302.5 um, 657.9 against 258.1 um, 701.7 against 295.9
  um, 346.0 against 190.0 um).

Sizing cannot shorten those wires, and a repeater halfway on each stage
(trial m) kept the detour and gained 6.9 ps.

3. The core_clk port-register skew: the gain1 branch
====================================================

Sign-off bounds each port register's latency (midway between its early
and late arrival) to 5% of the period, 44.4 ps, from the clock's mean over
every register. On trial k at SS the mean is 656.4 ps and the gain1 port
registers lie at about 705 ps (``gain1_data[7]`` 708.7 ps), the gain2 and
gain3 ones at about 687 ps and the gain0 ones at about 665 ps. gain1 and
gain2 share the tree down to ``clkbuf_4_8_0_clk_regs``; below it gain1
takes ``clkbuf_5_16__f_clk_regs`` (BUFx8, eight leaf drivers, 21.0 fF,
59.1 ps) and ``clkbuf_leaf_259_clk_regs`` (BUFx8, eleven registers, 57.3
ps), gain2 ``clkbuf_5_17__f_clk_regs`` (48.9 ps) and
``clkbuf_leaf_250_clk_regs`` (48.2 ps). The 19.4 ps between the two
branches' last stages is what puts gain1 over the bar.

4. Changes to the round
=======================

Two steps in the round's func session at SS alone, after the capture
delay and before the setup repair:

- ``flow/awb_top/port_advance.tcl`` (``AWB_PORT_ADVANCE``): for a group of
  port registers, while it misses its target, the clock buffers above the
  late registers (the leaf and two stages up, those serving the most late
  registers first) get the larger cell of their family and threshold
  voltage that takes most off the sum of what the registers lie beyond the
  target; a size is kept only if that sum falls by at least 0.5 ps, the
  group's worst figure does not rise and the session's worst setup slack
  does not fall by more than 0.5 ps. core_clk's port registers are held to
  12 ps inside sign-off's bar from the mean (``mean_clock_arrival``, the
  sign-off helper that the SDC sources), since trial k read 4.2 and 5.0 ps
  more at TT and FF than at SS; the AXI4-Lite port registers' late
  arrivals to a spread of 23 ps, 4 ps inside the level check's 27 ps.
- ``flow/awb_top/detour.tcl`` (``AWB_DETOUR``): on the worst path of each
  endpoint under 20 ps of setup slack at SS, each run of buffers with one
  load each whose length through the buffers is over 1.5 times, and 60 um
  more than, the head-to-load distance loses every buffer after its head;
  the head drives the load, and BUFx12f repeaters go back halfway along
  the L-shaped paths clear of the blocks (``repeater_insert`` of
  ``slew_size.tcl``) until no stage is over 80 um. A repeater that leaves
  a stage at nine tenths of its length or more is taken out again. The
  rebuilt nets are routed again with the new cells' nets.

Both are off by default in this commit's Makefile; trial n (section 5)
judges them.

A probe on trial k's final database (sign-off's SS parasitics and
constraints, one thread, no routing) called both steps: core_clk
port-register skew 52.3 to 30.1 ps at SS (5 buffers resized, the first
``clkbuf_5_16__f_clk_regs`` BUFx8 to BUFx16f, 52.3 to 34.2 ps), the
AXI4-Lite spread 38.1 to 21.6 ps (14 buffers), 6 chains rebuilt (48
buffers out, 21 repeaters in), and worst setup at SS -45.4 to -1.5 ps;
the ``tbl_ack`` path read +352.2 ps, without the new nets' wires.

5. Trial n: sign-off of the two steps
=====================================

Trial n: a copy of trial k's build (release 1.3's route and earlier
stages, stamps kept), in a clone of c0007b0 with ``AWB_PORT_ADVANCE = 1``
and ``AWB_DETOUR = 1`` on make's command line and the other switches at
their defaults (capture delay on, slew target 300 ps, scan inputs 55 ps
earlier for hold), six threads: ``make eco-top`` (15:25 to 17:40),
``make final-top``, ``make signoff-top`` (without ``--record``), ``make
flat-timing`` and ``make level-checks``, each with the same switches.
Its round:

- func core session: setup at SS -184.5 ps and hold -32.8 ps at FF
  before, -163.2 and -2.7 ps after, 553 cells new or resized, as on
  trial k (the session does not run the new steps).
- func session at SS: hold -43.8 ps before its repair; capture delay 32
  cells; port advance on core_clk 51.7 to 29.5 ps (5 buffers:
  ``clkbuf_5_16__f_clk_regs`` BUFx8 to BUFx16f, 51.7 to 33.6 ps, then
  ``clkbuf_5_17__f``, ``clkbuf_leaf_259``, ``clkbuf_leaf_233`` and
  ``clkbuf_leaf_260`` BUFx8 to BUFx10), on the AXI4-Lite spread 37.8 to
  21.0 ps (14 buffers, the port-balance drivers and
  ``clkbuf_leaf_43_cfg_clk``); 163 paths under 20 ps, 23 chains read, 5
  rebuilt (40 buffers out, 18 repeaters in); slew sizing as on trial k;
  setup at SS -0.2 ps and hold +10.1 ps before routing, without the new
  nets' wires; 109 cells new or resized, 185 nets routed again.
- func session at FF: hold -26.1 to -2.5 ps before routing; the shift
  sessions as on trial k.

Sign-off of trial n (``signoff run signoff/awb_top.toml``, report of
19:05 on 2026-12-29), against trial k:

=================================== ======================== ========================
Target                              Trial k (f9f96e8)        Trial n (two steps on)
=================================== ======================== ========================
Top sign-off                        SIGNOFF FAIL (record;    SIGNOFF FAIL (record;
                                    open: slack, clocks,     open: slack, clocks,
                                    electrical)              electrical)
Top setup at SS                     -45.4 ps, 6 ends         -10.1 ps, 3 ends
Top setup TNS at SS                 -0.08 ns                 -0.011 ns
Worst setup path                    ``tbl_ack`` to           ``u_search.pipe[1]`` to
                                    ``s_axil_rdata[4]``      ``u_gain_smooth.loaded[0]``
Top hold, worst corner              +9.3 ps (FF)             +9.4 ps (FF)
Pins over 320 ps slew, SS/TT/FF     1 / 0 / 0 (330.7 ps,     1 / 1 / 0 (333.9 ps,
                                    ``wire14718/A``)         ``wire13758/A``; 323.6
                                                             at TT, 319.7 at FF)
core_clk port skew, SS / TT / FF    52.3 / 56.5 / 57.3 ps    35.9 / 48.5 / 54.6 ps
                                    (33 / 33 / 40 over)      (0 / 28 / 33 over)
cfg_clk port skew at SS             38.7 ps                  23.5 ps
IR drop, worst rail                 1.26%                    1.26%
Power at the workload (TT)          86.02 mW                 86.03 mW
Cell area                           6,391.2 um2              6,386.7 um2
Flat setup at SS                    -45.4 ps (6 endpoints)   -10.1 ps (3 endpoints)
Flat hold, SS / FF                  +13.1 / +1.3 ps, met     +13.1 / +1.3 ps, met
AXI4-Lite spread (level check), SS  38.1 ps                  20.7 ps, met (17.4 ps
                                                             at FF)
=================================== ======================== ========================

Routing (0 violations), DRC, LVS, IR drop, equivalence, gate simulation,
mutants, placement and the rest passed; the record check fails because
the trial ran without ``--record`` and its setup figure moved from release
1.3's. Every level check passed at both levels and both corners; flat
timing fails on the same three setup endpoints alone, and shift passes
(hold +14.8 ps at SS, +6.4 ps at FF).

What is left, read from the trial's sign-off reports and an OpenSTA
session on its final database with sign-off's FF parasitics:

- Setup at SS: ``u_search.pipe[1]`` to ``u_gain_smooth.loaded[0]`` (and
  two endpoints of 0.7 ps in all) passes a chain of single-load
  repeaters that is long, not wandering: ``wire13759`` (124.6, 157.7),
  ``wire15342`` (167.1, 157.7), ``wire18241`` (185.3, 160.9),
  ``wire13758`` (223.9, 4.6) and ``_48131_`` (323.1, 24.6) um, 378 um
  through the buffers against 332 um straight, so the detour step leaves
  it. ``wire18241`` drives the 157 um stage south (55.3 fF) and
  ``wire13758``'s input reads 333.9 ps of slew and its stage 202.6 ps at
  SS. The round's slew sizing had taken ``wire18241`` from BUFx12f to
  BUFx16f at a read of 306.3 to 299.7 ps, under its 300 ps target:
  sign-off's parasitics read that pin 34 ps slower, and alike at every
  corner (319.7 ps at FF), so the wire dominates.
- The core_clk port skew at TT and FF: at FF the gain1 registers' late
  arrival is 450.1 ps and gain2's 435.9 ps, against a mean latency of
  369.6 ps; both hang from the east trunk, where the stage of
  ``wire15191`` (from ``clkbuf_1_1_0_clk_regs`` at (228.5, 157.9) um
  through (301.9, 100.2) um) takes 77.1 ps at FF against 93.8 ps at SS,
  and ``clkbuf_4_8_0_clk_regs``'s 42.8 ps, mostly the 90 um wire from
  ``clkbuf_3_4_0_clk_regs``. Wire delay does not shrink with the corner
  while the mean does, so sizing at SS took the gain1 registers' worst
  deviation from 52.3 to 35.9 ps at SS but from 57.3 to 54.6 ps at FF. The fix is the east trunk's wire in the
  tree stage (a repeater, or the clock wire estimate there), not the
  round.

6. Trial o and release 1.5
==========================

e609ba9 turned both steps on by default and lowered the round's slew target
from 300 to 280 ps, so that the 157 um stage of ``wire18241`` is sized
further or cut by a repeater (slew_size.tcl's repeater step takes the
single-load nets still over the target).

- Trial o: a copy of trial n's build without its sign-off folder, a clone
  of e609ba9, ``make eco-top`` with the defaults, six threads, started at
  18:30 on 2026-12-29. Its func session at SS stopped at 19:05 in the slew
  sizing with "invalid command name NULL" (eco.tcl, line 378): at the 280
  ps target the first register became a driver to size
  (``u_axil_regs.errors_copy[43]``), and the step looked its cell up in
  the database by the timer's name, whose brackets the database stores
  escaped. b211dc9 finds the driver cells of the slew sizing, the port
  advance and the chain rebuild through the timer. A probe on trial n's
  final database (sign-off's SS parasitics and constraints, one thread)
  then ran the three steps at the new target: 46 pins over 280 ps in the
  first pass, ``errors_copy[43]`` SDFHx1 to SDFHx2 (281.8 to 164.1 ps),
  and a BUFx12f halfway on ``wire18241``'s net (96.6 and 98.2 um from its
  ends), among 16 repeaters on single-load nets still over the target.
  Trial o's round has to be run again on b211dc9.
- Release 1.5: ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a
  clean clone of e609ba9, started at 18:27, was stopped at 20:34 in the
  top's tree and global-route stages, since its round would have stopped
  as trial o's did. Release 1.6, the same command from a clean clone of
  b211dc9, started at 20:34; the session that started it ends before its
  round. Release 1.4's route (section 7) shows that the route repeats
  release 1.3's, so trial o on b211dc9 predicts release 1.6's round.

7. Release 1.4
==============

Release 1.4 (clean clone of f9f96e8, eight threads, started at 14:41)
reached the top's route at 18:03: its ``routed.odb`` is byte for byte
release 1.3's (``cmp``), and its round's func core session printed the
same figures as release 1.3's and trials k and n (setup at SS -184.5 ps,
hold at FF -32.8 ps before repair). It was stopped at 18:26, during
that session, because e609ba9 had changed the round's defaults; it has
no sign-off figures. A release from a clean clone reaches the top's
route in about 3 h 20 min on eight threads.

8. Checks of this pass seen to fail
===================================

A probe on trial k's final database (sign-off's SS parasitics and
constraints, one thread) called ``port_advance`` for core_clk with the
AXI4-Lite port patterns, whose registers are all on cfg_clk: it stopped
with "port_advance: no core_clk port register behind s_axil_*" (FLW
1022). FLW 1021 (a rebuilt net without a single driver and load, a
repeater not found after its insertion) was not made to fail; a first
version of the step that looked the repeater up by its given name stopped
there on the probe, since ``insert_buffer`` appends a number to the name.

9. Next fixes
=============

- Trial o's round and sign-off on b211dc9; release 1.6's remaining
  stages, sign-off and steps in its clone and build.
- The core_clk port skew at TT and FF: the east trunk's wire
  (``wire15191``, ``clkbuf_4_8_0_clk_regs``'s input net) in the tree
  stage.
- Long single-load stages on near-failing paths that are not detours
  (the ``wire18241`` stage), if the lower slew target leaves them.

===========================================================================
awb_top: twelfth pass, clock delay, slew sizing and the flat port reference
===========================================================================

1. Starting point
=================

Release 1.3 (``make signoff`` from a clean clone at cfcb7e5,
``runs/release_1.3.rst``) gave SIGNOFF PASS at ``awb_stats`` and SIGNOFF
OPEN at ``awb_top``: setup -71.7 ps at SS (42 endpoints, led by the
crossing from ``gain_valid[3]`` into ``u_axil_regs.gain_count[63]``),
core_clk port-register skew 52.0 / 56.3 / 57.0 ps at SS / TT / FF, and 10
pins over the 320 ps slew limit at SS. Flat timing found hold -36.9 ps at
SS from ``scan_in[2]`` into ``u_axil_regs.cfg_smooth[1]``, where the top's
sign-off read hold met. The steps after flat timing had not reported when
the run was stopped at the end of the session that started it.

This pass finished those steps on the same build (section 2), read the
flat hold (section 3), changed the last-violation round (section 4),
probed the changes on trial i's round output (section 5) and judged them
in trials j2, k and m on copies of release 1.3's build after its route
stage (sections 6 to 8). The hand-off views of release 1.3 are in run
record "Hand-off views of the routed levels", section 8.

2. Release 1.3, the remaining steps
===================================

The release run had been stopped during its MBIST simulation. Its
remaining steps ran at 02:30 on 2026-12-29 in the same clone and build,
one ``make`` target each in the order of ``make signoff``
(``mbist-sim``, ``tap-list``, ``level-checks``, ``scan-in-isolation``,
``NUM_CORES=4``); no file of the clone had changed. Earlier steps were
not run again. Results:

==================== ==========================================================
Step                 Result
==================== ==========================================================
scan-sim (top)       SCAN SHIFT PASS awb_top, 32 chains, 582 cycles, 9,588
                     checks (in the release run itself)
reset-xsim           RESET XSIM PASS at both levels (in the release run)
tap-sim              TAP SIM PASS awb_top (zero delay), 56 checks over 1,732
                     tck cycles (in the release run)
mbist-sim            MBIST SIM PASS awb_top (zero delay), 10 min 16 s
tap-list             written; only the netlist's hash changed
level-checks         FAIL at the top: AXI4-Lite port-register spread 40.3 ps
                     at SS (671.2 to 711.6 ps, ``s_axil_rdata[29]`` to
                     ``write_data[0]``) against 27 ps; every other item
                     passes at SS and FF at both levels (gain groups 1.7 to
                     6.3 ps, MBIST 17.7 ps, scan 73.4 ps, SLVT 11.0 / 14.5 /
                     12.7%, chains 0.35% apart)
scan-in-isolation    PASS at both levels (1,062 and 4,788 scan flops)
==================== ==========================================================

3. Flat hold from the scan inputs
=================================

The port budgets take their reference pin from ``at_mean_arrival``, the
register clock pin nearest the mean clock arrival of the registers that
the session sees. At the top's sign-off the partitions are timing views,
so the mean is over the top's own registers; flat timing
(``scripts/flat_timing.sh``) reads the partitions' netlists, so the mean
includes their registers. A probe on release 1.3's flat func session at
SS (the flat script's libraries, netlists, SPEFs and constraints, then a
report of the two reference registers; probe files not kept) read:

- core_clk reference of the flat run: ``u_search.pipe_v_offset[9]/CLK``
  (563.1 ps early, 577.8 ps late at SS); of the top's sign-off:
  ``u_search.u_fft2d.a_im[3]/CLK`` (effective SDC of each run), which
  the flat session times at 629.9 ps late, 52.1 ps after the flat
  reference's late arrival.
- The scan inputs' minimum delay is 0 after the reference, so flat timing
  lets ``scan_in[2]`` arrive about 50 ps earlier than sign-off does; the
  path to the SI pin of ``u_axil_regs.cfg_smooth[1]`` (a cfg_clk
  register, 642.4 ps) has one BUFx2 (``scan_in_buffer_2``), and its hold
  reads -36.9 ps flat.

Both readings are of the same layout; the design can meet both by
putting the delay on the chain heads, whose setup is cut outside shift
and timed at 100 MHz in shift (flat shift setup +569.1 ps at SS). The
round's func sessions now let the scan inputs arrive
``AWB_SCAN_IN_HOLD_EXTRA`` = 55 ps earlier for hold
(``set_input_delay -add_delay -min -55`` on the same reference, FLW
1015), so that their hold repairs add that delay (section 4). The flat
script is left as it is: it times the flat netlist against the flat
mean, which is a reading the integrator may also take.

4. Changes to the round
=======================

All in the round's func session at SS alone, which times the crossings
and the ports as sign-off does (``flow/awb_top/eco.tcl``):

- Capture delay (``capture_delay.tcl``, ``AWB_CAPTURE_DELAY``): failing
  paths within a clock are taken as well as crossings, since release
  1.3's next paths lose to skew inside core_clk (``u_gain_calc.done`` at
  730 ps to ``gain_data[132]`` at 633 ps, -31.5 ps; ``pipe_v_offset[0]``
  at 655 ps to ``chroma[15]`` at 623 ps, -25.4 ps) through buffer chains
  of BUFx12f to BUFx24 at SLVT. Port registers are left alone (trial i's
  two AXI4-Lite groups). The bounds (hold at SS of the D pins, the setup
  of the paths the registers launch) are read after each cell; a
  stage or driver that breaks them is taken out again; in each stage the
  smallest cell that reaches the 15 ps margin within the bounds is kept,
  else the largest within them.
- Setup repair (sizing and threshold-voltage swaps) also in this
  session, since with both corners loaded the core session reads the
  port budgets at a mixed reference (-184.5 ps on trial i where the SS
  session reads -71.7 ps).
- Slew sizing (``slew_size.tcl``, ``AWB_SLEW_TARGET`` = 300 ps): the
  design's slew limit is set to 300 ps for the step; for each pin over
  it (pins of partitions, macros and ports, which carry no Liberty
  limit, left out) the driver takes the smallest larger cell of its
  family and threshold voltage that brings its net under 300 ps, or the
  nearest; two passes; then a BUFx12f repeater halfway on each
  single-load net that the largest size leaves over 300 ps; the limit is
  then lifted again.
- Repeaters on failing setup paths (``setup_repeaters`` in
  ``slew_size.tcl``, ``AWB_SETUP_REPEATER_STAGE``, 60 ps on trial m, off
  by default after it): after the
  setup repair, every stage of a failing path at SS that takes more than
  60 ps from a buffer's input to its load's input, on a net with that one
  buffer and one load, gets a BUFx12f halfway along, as the slew
  repeaters do. Release 1.3's ``u_search.tbl_ack`` to
  ``u_axil_regs.s_axil_rdata[4]`` (-37.7 ps, a crossing into an AXI4-Lite
  port register, which the capture delay leaves alone) crosses the die
  through single repeaters whose delays read 93.4, 85.1, 64.4 and 63.0
  ps at SS (``wire19283``, ``place7353``, ``wire19267``,
  ``wire13496``).
- AXI4-Lite balance (``axil_balance.tcl``, ``AWB_AXIL_SPREAD``, off by
  default): the AXI4-Lite port registers that lie more than the target
  before the latest get a clock buffer chain per clock net, bounded by
  the latest register, the launch margin and a hold floor of -15 ps at SS
  that the session's hold repair then mends.

5. Probes on trial i's round output
===================================

Each change was first run as the repair step of the func session at SS
alone on a copy of trial i's round output (``5_route.odb`` of that build,
with that session's SPEF and guard list), four threads, and stopped
before detailed routing. That database already carries trial i's capture
delays, so its figures show whether the steps run and what they choose,
not what a release gets. Read from FLW 1008, 1012, 1016, 1017, 1018 and
0982:

- Capture delay within and across clocks: 27 failing endpoints on 13
  clock nets; ``clknet_leaf_247_clk_regs`` (7 registers, the
  ``gain_data`` group) -31.4 to +18.1 ps with a BUFx2 driver and a BUFx2
  stage, hold at SS 78.3 to 20.5 ps; two engine_clk groups left alone by
  their launch bound. The session's worst setup at SS before routing
  went from -31.4 to +0.1 ps, hold +10.1 ps, both without the new nets'
  wires.
- Slew sizing: 21 pins over 300 ps (after leaving out partition pins,
  which the first probe had read at up to 525.9 ps on scan lockup
  latches' nets, against no Liberty limit); 17 drivers resized (for
  example ``_44840_`` INVx1 to INVx2, 339.0 to 183.0 ps;
  ``wire15325`` BUFx16f to BUFx24, 352.6 to 343.9 ps); 6 pins left over
  300 ps on nets whose driver was already the largest BUF, of which 5
  got a repeater.
- Repeater placement: from the net's guides alone the repeater of
  ``wire14183/A`` went 0.6 um from its load (the net crosses u_stats2 on
  M7); with the L-shaped paths added it went to (176.6, 43.1) um in the
  channel west of u_stats2, 88.5 and 88.3 um from driver and load. With
  1 um clearance from the blocks the one of ``wire13807/A`` went 36 and
  156 um from its ends; with 0.2 um it went to (224.5, 98.4) um, 94.6
  and 93.2 um.
- Repeaters on failing setup paths (with the capture delay off, so that
  paths fail): 7 stages over 60 ps, 5 repeaters (for example
  ``wire19672/Y``, 126.6 ps, halfway at 113.6 and 108.3 um), two nets
  left alone for their two loads.
- AXI4-Lite balance: it ran, but that database's latest AXI4-Lite
  register had trial i's capture delay on it (759.7 ps), so the figures
  are not a test of the spread.

6. Trials j and j2
==================

Trials j (``AWB_AXIL_SPREAD = 0``) and j2 (``= 20``), each a copy of
release 1.3's build after its route stage with the round run again
(``make eco-top``, ``AWB_CAPTURE_DELAY = 1``, the earlier stages' stamps
kept), 8 and 6 threads. Trial j was stopped by the kernel's
out-of-memory killer at 03:09 during its first session's detailed
route, while two probe sessions of section 5 (about 14 GB each) were
still routing; it was run again and then stopped for trial k. Trial j2's
func session at SS, files as committed but for the later changes named
in sections 7 and 8:

- Scan inputs 55 ps earlier for hold: the session's hold at SS read
  -43.8 ps before its repair, +10.1 ps after.
- Capture delay: 38 failing endpoints on 19 clock nets, 3 at port
  registers left alone (``s_axil_rdata[4]``, ``[17]``, ``[29]``).
  ``clknet_leaf_43_cfg_clk`` (the ``gain_count`` crossing) stopped at
  -28.1 ps: with the SI pins in the hold bound its SI hold fell to 10.2
  ps, where the D pins' hold had been 99.3 ps on trial i. The SI bound
  was dropped for trial k (the session's hold repair mends SI hold,
  whose setup is cut outside shift).
- AXI4-Lite balance to a 20 ps target: 105 registers at 671.2 to 709.1
  ps (37.8 ps), 7 groups delayed by one BUFx2 each, 6 left alone because
  the smallest chain, a BUFx2 driver of 25 to 28 ps, would take them past
  the latest register or the launch bound; 37.0 ps after, without the new
  nets' wires. The step cannot close the spread with that granularity:
  it stays off by default.
- Worst setup at SS before routing -28.1 ps (the ``gain_count``
  crossing); 76 cells new or resized.
- Its func session at FF then read hold -25.5 ps before and -2.5 ps
  after its repair, with 16,777 nets held for setup at SS. Trial j2 was
  stopped there, at 04:47, for trial m.

7. Trial k: sign-off of the changed round
=========================================

Trial k: a copy of release 1.3's build after its route stage, the round
and the final stage run again with the files of this commit,
``AWB_CAPTURE_DELAY = 1``, ``AWB_SLEW_TARGET = 300``,
``AWB_SCAN_IN_HOLD_EXTRA = 55``, ``AWB_AXIL_SPREAD = 0``, and without the
repeaters on failing setup paths (``AWB_SETUP_REPEATER_STAGE`` did not
exist yet; section 8 adds it, and the repeater placement of the slew step
has since moved into a procedure that both steps share, with the same
choices), eight threads, the earlier stages' stamps
kept (``make eco-top``, ``make final-top``); then ``make signoff-top``
(without ``--record``), ``make flat-timing`` and ``make level-checks``
in the trial's clone. Its func session at SS:

- Capture delay: 38 failing endpoints on 19 clock nets, 3 at port
  registers left alone; ``clknet_leaf_43_cfg_clk`` (``gain_count``)
  -71.7 to +5.0 ps with a BUFx2 driver after an HB3xp67, hold at SS of
  its D pins 99.3 to 19.6 ps; 32 cells in all.
- Slew sizing: 21 drivers resized and the same 5 repeaters as the probe.
- Worst setup at SS before routing -37.7 ps (``s_axil_rdata[4]``, a port
  register left alone), hold +10.1 ps.

Sign-off of trial k (``signoff run signoff/awb_top.toml``, report of
06:28 on 2026-12-29), against release 1.3:

=================================== ======================== ========================
Target                              Release 1.3 (cfcb7e5)    Trial k (this commit)
=================================== ======================== ========================
Top sign-off                        SIGNOFF OPEN             SIGNOFF FAIL (record;
                                                             open: slack, clocks,
                                                             electrical)
Top setup at SS                     -71.7 ps, 42 ends        -45.4 ps, 6 ends
Top setup TNS at SS                 -0.89 ns                 -0.08 ns
Worst setup path                    ``gain_valid[3]`` to     ``u_search.tbl_ack`` to
                                    ``gain_count[63]``       ``s_axil_rdata[4]``
Top hold, worst corner              +3.6 ps                  +9.3 ps (FF)
Pins over 320 ps slew, SS/TT/FF     10 / 4 / 4, 352.6 ps     1 / 0 / 0, 330.7 ps
                                                             (``wire14718/A``)
Port-register skew, core_clk        52.0 / 56.3 / 57.0 ps    52.3 / 56.5 / 57.3 ps
SS / TT / FF                        33 / 33 / 33 over        33 / 33 / 40 over
IR drop, worst rail                 1.26%                    1.26%
Power at the workload (TT)          85.98 mW                 86.02 mW
Cell area                           6,381.6 um2              6,391.2 um2
Flat setup at SS                    -71.7 ps                 -45.4 ps (6 endpoints)
Flat hold, SS / FF                  -36.9 / -15.3 ps         +13.1 / +1.3 ps, met
=================================== ======================== ========================

The failing endpoints left are ``s_axil_rdata[4]``, ``[17]`` and
``[29]`` from ``u_search.tbl_ack`` (-45.4, -22.0, -11.3 ps), three
AXI4-Lite port registers that the capture delay leaves alone, and three
within 1.6 ps (``gain_count[57]``, ``u_mbist64.state[2]``, the engine
clock gate's enable). The record check fails because the trial ran
without ``--record`` and its setup figure moved by more than the
recorded tolerance from release 1.3's; a release run with ``--record``
writes the new figure. Routing (0 violations), DRC, LVS, IR drop,
equivalence, gate simulation, mutants and the rest passed.
``wire14718/A`` was not among the pins over 300 ps that the round read
at SS; why it reads 330.7 ps at sign-off was not traced.

``make level-checks`` on trial k (run again by hand with the trial's
switches after the first call, which lacked ``AWB_CAPTURE_DELAY = 1`` and
began to run the round again, was stopped): every item passed at both
levels but the AXI4-Lite spread at SS, 38.1 ps (673.3 to 711.4 ps)
against 27 ps (release 1.3 40.3 ps); 23.5 ps at FF; SLVT 10.9% top, 14.5%
partition, 12.7% block; gain groups 5.3 to 6.3 ps.

8. Trial m: repeaters on failing setup paths
============================================

Trial m: as trial k, with the files of this commit and
``AWB_SETUP_REPEATER_STAGE = 60``, six threads. Its func session at SS
read 11 stages over 60 ps on the failing paths after the capture delay
and the setup repair, and put 11 BUFx12f repeaters halfway (for example
``wire19654/Y``, 96.7 ps, at 73.1 and 74.7 um from its ends;
``gain_branch2_gain3_valid/Y``, 112.6 ps, a net of the gain branch);
the session's worst setup at SS before routing read +0.1 ps, without the
new nets' wires. Its FF session read hold -25.8 ps before and -2.5 ps
after its repair, with 16,855 nets held for setup at SS.

Sign-off of trial m (``make signoff-top`` in its clone, started 06:48;
stopped at 07:38, after its timing, electrical, clocks, IR, routing,
LVS, equivalence and gate simulation checks had reported and before its
mutant, DRC and record checks had; flat timing and level checks not
run), against trial k:

=================================== ======================== ========================
Target                              Trial k                  Trial m
=================================== ======================== ========================
Top setup at SS                     -45.4 ps, 6 ends         -38.5 ps, 20 ends
Top setup TNS at SS                 -0.08 ns                 -0.11 ns
Worst setup path                    ``tbl_ack`` to           the same
                                    ``s_axil_rdata[4]``
Hold                                met                      met
Pins over 320 ps slew, SS/TT/FF     1 / 0 / 0 (330.7 ps)     1 / 1 / 0 (331.2 ps,
                                                             320.1 ps at TT)
Port-register skew, SS / TT / FF    52.3 / 56.5 / 57.3 ps    52.9 / 56.9 / 57.6 ps
IR drop, routing, LVS               pass                     pass
=================================== ======================== ========================

The repeaters gain 6.9 ps on the worst path but more paths fail, so the
step stays in the flow off by default (``AWB_SETUP_REPEATER_STAGE = 0``),
and the default round is trial k's. Which of the 20 endpoints the
repeaters made worse was not read.

9. Checks of this pass seen to fail
===================================

A probe session on release 1.3's partition database (``final.odb`` and
its sign-off SPEF, one thread) called the new steps with a fault put in:

- FLW 1011: ``capture_delay`` with the port-register search replaced by
  one that returns none stopped with "capture_delay: no register on a
  port path found".
- FLW 1013: ``slew_size_violators`` with the report replaced by the line
  ``wire1/A 0.32 (VIOLATED)`` stopped with "slew_size: line not read".
- FLW 1017: ``axil_balance`` on the partition, which has no AXI4-Lite
  port, stopped with "axil_balance: s_axil_* inputs or outputs not
  found".

FLW 1014, 1015, 1016 and 1018 (a report pin not found, no scan input
port, no view of the repeater cell, a failing path's net not found) were
not made to fail.

10. Next fixes
==============

- The AXI4-Lite rdata registers fed from ``u_search.tbl_ack``: if the
  repeaters of trial m leave them failing, let the capture delay move a
  port register within its group's spread, since those registers are
  among the earliest of the AXI4-Lite group.
- ``wire14718/A``: read why the round's SS session did not list it.
- The core_clk port-register skew: the gain1 branch's last two stages
  (``clkbuf_5_16__f_clk_regs`` at 59.1 ps and ``clkbuf_leaf_259_clk_regs``
  at 57.3 ps at SS, against 48.8 and 48.2 ps on the gain2 branch) and the
  east half's routed net to ``wire15191`` (93.8 ps) make it late at every
  corner, and more so at FF, where wire delay weighs more; it needs the
  tree, not the round.
- The AXI4-Lite spread: a finer trim than a buffer chain, for example
  sizing the leaf drivers of the latest registers.
- A release run from a clean checkout of this commit.

===========================================================================
awb_top: eleventh pass, the hold repairs' setup guard and release 1.3
===========================================================================

1. Starting point
=================

Trial h of the tenth pass (files of ec7e4b2: trial f2's switches and the
channel keep-out of tree buffers, from release 1.2's placement) passed the
IR drop at sign-off (VDD 1.12%, VSS 1.26%), but its setup at SS was
-146.8 ps (``u_search.u_hist_load.arrived`` to
``u_hist_load.pair_sum0[15]``, 117 endpoints, TNS -5.58 ns), while the
round's func session at SS alone had read -70.3 ps on the same layout
(tenth-pass record, section 4). The sign-off of trial h ended with
SIGNOFF FAIL: hold met at every corner (worst +2.0 ps); core_clk
port-register skew 52.0 ps at SS and 56.3 ps at TT (33 of 135 over 44.4
ps each, ``gain1_data[7]`` late); 10 pins over the 320 ps slew limit at
SS and 4 at TT (worst ``wire14183/A``, 352.8 ps); IR drop, routing, DRC,
LVS, equivalence, gate simulation and the rest passed.

This pass read the 76 ps between the round and sign-off (section 2),
fixed the hold repairs' setup guard and judged it on trial h's route
(trial h2, section 3), read where the gain port registers drift late
(section 4) and which nets carry the slew misses (section 5), and ran
release 1.3 (section 6).

2. The 76 ps between the round and sign-off
===========================================

Trial h's worst path at sign-off runs from ``u_hist_load.arrived``
through two HB4xp67 hold buffers, ``hold20008`` (93.9 ps at SS) and
``hold20009`` (118.4 ps), into ``u_hist_load.pair_sum0[15]``. Both were
inserted by the round's func session at FF alone (edge scope), on nets
``_04886_`` and ``_09080_``, after the SS session had read -70.3 ps. The
setup guard (setup_guard.tcl) had listed those nets at 281.1 and 161.1
ps of setup slack, because it gave each net the slack of the worst setup
path into each endpoint only: a net that lies on no endpoint's worst path
took the slack of whatever worst path did pass through it, or none. The
timer's own worst slack at the nets' drivers was -146.8 ps after the
buffers (a probe on the round's output with the SS SPEF), and the FF
session, which cannot see setup at SS, held neither net.

Fix (cfcb7e5): ``write_setup_guard`` now takes for each net the worst
setup slack at its driver (``slack_max`` of every cell output pin and of
each input port's net), which is the worst slack of any path through the
net. The list is written from the corners loaded, as before. FLW 1007
stops the session when the list reads no slack at all although setup
somewhere is under the listing bound.

FLW 1007 seen to fail: a probe on trial h's round output, with the
timer's ``slack_max`` property replaced by one that returns an empty
string, stopped with "setup_guard: no net slack read from 47716 drivers
(worst setup -146.8 ps)".

3. Trial h2: the round again with the new guard
===============================================

Trial h2: a copy of trial h's build, files of cfcb7e5, only the round and
the final stage run again (``make final-top NUM_CORES=6``, the earlier
stages' stamps kept).

The round's func core session listed 34,343 nets, held 23 for setup and
inserted 96 hold buffers; its func session at SS read setup -71.7 ps
before its hold repair (trial h: -70.3 ps); the FF session held 12,663
nets and inserted 86 hold buffers and left hold -2.5 ps at FF
(``u_search.tbl_rdata[65]``, SI pin), which the shift core session
mended with 15 buffers.

Sign-off (``signoff run signoff/awb_top.toml``, four threads, in the
trial's own build with the partition's sign-off under it):

==================================  ==================  ==================
Check                               Trial h             Trial h2
==================================  ==================  ==================
Setup at SS, func and mbist         -146.8 ps           -71.7 ps
Endpoints failing, TNS              117, -5.58 ns       42, -0.89 ns
Hold, worst of all corners          +2.0 ps             +3.6 ps
core_clk port-register skew, SS     52.0 ps             52.0 ps
Over 320 ps slew at SS / TT / FF    10 / 4 / n/a        10 / 4 / 4
IR drop VDD / VSS                   1.12% / 1.26%       1.12% / 1.26%
==================================  ==================  ==================

Trial h2's verdict: SIGNOFF FAIL, 26 checks passed. Failed:

- slack: -71.7 ps at SS from ``gain_valid[3]`` (a port register, which
  drives ``gain3_valid``) to ``u_axil_regs.gain_count[63]``, a path from
  core_clk into cfg_clk (launch clock 724 ps, capture 566 ps at SS);
  then ``u_gain_calc.done`` to ``gain_data[132]`` (-31.5 ps) and
  ``pipe_v_offset[0]`` to ``chroma[15]`` (-25.4 ps); 42 endpoints, TNS
  -0.89 ns.
- clocks: core_clk port-register skew 52.0 ps at SS, 56.3 ps at TT and
  57.0 ps at FF (33 of 135 over 44.4 ps; ``gain1_data[7]`` at 705.7 ps
  against a mean of 653.6 ps at SS).
- electrical: 10 pins over 320 ps at SS, 4 at TT and 4 at FF, worst
  ``wire14183/A`` 352.6 ps at SS.
- record: the figures differ from those recorded for release 1.2.

IR drop (VDD 1.12%, VSS 1.26%), routing, DRC, LVS, equivalence, gate
simulation, power (85.98 mW at TT) and the rest passed; cell area 6,381.6
um2.

Level checks (``make level-checks`` in the trial's build): the AXI4-Lite
port-register spread 40.3 ps at SS (671.2 to 711.6 ps) against 27 ps
fails; MBIST 17.7 ps, gain0 to gain3 1.7 to 6.3 ps, scan 73.4 ps; SLVT
11.0% top, 14.5% partition, 12.7% block; no failure at FF. Flat timing
was not run on trial h2.

Trial h3 (files of cfcb7e5 from trial h's placement, the tree stage and
later again): the tree stage and the global route gave trial h's figures
to the tenth of a picosecond (tree stage -178.1 ps, FF session 128 nets
held; global route -101.5 ps, hold +3.6 ps), since the guard's change
only moves nets that the old list had missed; it was stopped in detailed
routing to free the cores.

4. Where the gain port registers drift late
===========================================

The port balance (port_balance.tcl) runs after the tree on the placement
estimate of the clock nets. On trial h2 the gain1 registers sat +8.3 ps
from the port mean at the tree stage, +32.6 ps on the global route's
parasitics (a probe of the balance's report on the global-route
database) and +52.0 ps at sign-off. The branch that feeds them runs from
``clkbuf_1_1_0_clk_regs`` at (228.5, 158.0) um to ``wire15191`` at
(301.9, 100.2) um: 93.8 ps at SS in the routed SPEF against 56.8 ps
estimated. Over the partitions only M7 is free for the top's signals,
and the routed net goes around them on lower layers.

A probe ran the balance on the global route's parasitics (a local change
of port_balance.tcl, not committed): it moved 52 leaves and brought the
port registers to 600.3 to 645.1 ps against a mean of 626.2 ps (worst
-25.9 ps), but setup at SS fell from -101.5 to -142.4 ps, hold to -101.4
ps, the AXI4-Lite spread rose from 33.5 to 108.3 ps, and a delay buffer
could not be added (EST-0104, the global route's parasitics and the
placement estimate mixed). The next fix is a balance on the routed
parasitics.

5. The pins over the slew limit
===============================

The three worst, ``wire14183/A``, ``wire13807/A`` and ``wire14706/A``,
lie at x = 224 um, y = 3 to 5 um, at the south margin below the channel
between ``u_stats2`` and ``u_stats3``. Each is fed by one repeater,
``wire15325``, ``wire18246`` and ``wire15519``, at x = 173 to 190 um, y =
131 to 159 um: about 176 um of wire between the pins, down the channel
between ``u_stats1`` and ``u_stats2`` and along the south margin (probe on
trial h2's final database). The repair after global routing placed those
repeaters; the round does no slew repair (``repair_design`` is not run
on the routed database).

6. Release 1.3
==============

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean clone at
cfcb7e5 with ``build/`` linked to a new, empty folder (runs/release_1.3.rst).
Its layout repeats trial h2's: the port balance at the tree stage read
+8.3 ps for the worst port register (``gain1_data[5]``), and the round's
sessions printed trial h2's lines (func core -184.5 ps before and -163.2
ps after at SS, 23 nets held, 553 cells new or resized; func at SS alone
-71.7 ps with hold +1.2 ps, no repair; FF session 12,663 nets held, hold
-12.9 to -2.5 ps; shift core 15 cells new or resized, hold at FF +10.0 ps).

Sign-off: ``awb_stats`` SIGNOFF PASS (28 passed); ``awb_top`` SIGNOFF
OPEN (26 passed; open: slack, clocks, electrical). The figures equal
trial h2's (section 3): setup -71.7 ps at SS (42 endpoints, TNS -0.89 ns),
hold +3.6 ps, core_clk skew 52.0 / 56.3 / 57.0 ps, 10 / 4 / 4 pins over
the slew limit (worst ``wire14183/A`` 352.6 ps), IR drop 1.26% on the
worst rail, power 85.98 mW, cell area 6,381.6 um2, wire length 704,220
um. The record check, which had failed trial h2 against release 1.2's
figures, was not applicable with ``--record``. The flat timing, the
simulations and the level checks were still running when this record was
committed.

7. Trial i: clock delay at the capture registers of failing crossings
=====================================================================

Release 1.3's worst path is a crossing from core_clk into cfg_clk whose
launch register sits on the late gain branch (section 4). Until the port
registers are balanced on routed parasitics, the capture side can take
the skew: flow/awb_top/capture_delay.tcl, called by the round's func
session at SS alone (``AWB_CAPTURE_DELAY = 1``), groups the registers
that catch a failing crossing by their clock net and puts a buffer chain
(BUFx2 at the registers, delay cells ahead of it) on their clock pins,
sized to bring the failing paths 15 ps above zero within what the paths
they launch (25 ps margin) and their hold at SS (the hold margin) allow.
The new cells are inserted after the incremental global route has
started, so that their nets get guides, and are legalized and routed
with the round's other changes.

Trial i: a copy of release 1.3's build after its route stage, the round
run again with the switch on (``make eco-top NUM_CORES=6``, files of
2b0af9c with ``AWB_CAPTURE_DELAY = 1``). Figures of its func session at SS
(FLW 1008, 1010, 0982; timed without wire parasitics on the new nets):

- 14 failing crossing endpoints at registers on 9 clock nets, setup -71.7
  to -6.5 ps; 25 cells inserted, chains of two or three cells (BUFx2,
  HB1xp67 to HB3xp67).
- ``clknet_leaf_43_cfg_clk`` (3 registers, the ``gain_count`` crossing):
  setup -71.7 to +26.2 ps, the paths they launch 318.5 to 202.5 ps, hold
  at SS 99.3 to -5.1 ps.
- The session's worst setup at SS before routing: -71.7 to -31.4 ps,
  now ``u_gain_calc.done`` to ``gain_data[132]`` within core_clk; hold
  at SS +10.1 ps after its hold repair.

Weaknesses read from these lines:

- The chain overshot its bound on ``clknet_leaf_43_cfg_clk``: hold at SS
  fell to -5.1 ps against a 10 ps margin (the smallest cell is kept when
  none fits, and the bound is checked before, not after); the session's
  hold repair mended it.
- Two of the nine groups are registers behind port-balance delay buffers
  (``port_balance_delay_net18222`` and ``..._net18219``), that is cfg_clk
  registers of the AXI4-Lite ports that the port balance brought to the
  mean. Delaying them widens the AXI4-Lite port-register spread, already
  over its bar: the step must leave port registers alone.
- Hold at FF after the chains and the FF sessions' repairs, and sign-off,
  were not read: the trial's round was still routing its func
  session at SS when this record was committed.

The switch stays off by default until those are fixed and a sign-off has
read it.


8. Checks of this pass seen to fail
===================================

- FLW 1007 (setup_guard.tcl, a list that reads no slack): section 2.
- FLW 1009 (capture_delay.tcl, a cell without a view): a probe on release
  1.3's placed database with the driver list's BUFx2 renamed to
  ``BUFx2_ASAP7_75t_Q`` stopped with "capture_delay: no view of
  BUFx2_ASAP7_75t_Q".

9. Next fixes
=============

- Port registers balanced on the routed parasitics, in the round, so that
  the gain branch's detour is seen (section 4); this also takes the
  launch of the worst crossing back to the mean.
- The long nets behind the slew misses: a length bound on the design
  repair after global routing, or a repeater placed along the routed path
  in the round (section 5).
- Sign-off of trial i's capture delay with the round's FF sessions, if
  its round reads the crossing met (section 7).

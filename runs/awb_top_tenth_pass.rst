=============================================================================
awb_top: tenth pass, sign-off of trial f2's switches and the channel keep-out
=============================================================================

1. Starting point
=================

Release 1.2 (files of 3aa9f43; runs/release_1.2.rst, ninth-pass record,
section 6) gave SIGNOFF PASS at ``awb_stats`` and SIGNOFF FAIL at
``awb_top``: IR drop on VSS 2.17% against 2% at
``clkbuf_5_27__f_clk_regs`` in the channel between ``u_stats2`` and
``u_stats3``; setup -140.1 ps at SS; hold -10.6 ps at TT and -26.7 ps at
FF; core_clk port-register skew 45.2, 55.0 and 56.6 ps at SS, TT and FF;
19 pins over the slew limit at SS; the AXI4-Lite port-register spread
127.0 ps at SS. Trial f2 of the ninth pass (cfg_clk's tree placed again,
the tree balance and the AXI4-Lite registers balanced) read -133.7 ps after
its round, and trial f3 ran that round again with the round's guard fix
(FLW 1004); neither was taken to sign-off.

This pass did two things: it ran sign-off on trial f3's layout in its own
build, and it tried a keep-out for tree buffers in the channels between
the blocks (trial h). No ``make signoff`` from a clean checkout was run in
this pass, so release 1.2 stays the release and its figures stay in the
README and in ``signoff/pending``.

2. The defaults of this pass
============================

The Makefile's defaults are now trial f2's switches
(``AWB_CLOCK_BRANCH_KEEP = none``, ``AWB_TREE_BALANCE = 1``,
``AWB_BALANCE_CFG = 1``) and the channel keep-out of section 4
(``AWB_CLOCK_BRANCH_CHANNEL = 12``). Trial f3's files (its build's working
tree) equal this commit's flow, constraints, RTL and scripts except
clock_branch.tcl, whose only change is the keep-out, which does nothing
with ``AWB_CLOCK_BRANCH_CHANNEL = 0``. Trial h's files are those of
ec7e4b2, this pass's first commit, whose flow equals this commit's; only
comments differ.

3. Sign-off of trial f3
=======================

``signoff run signoff/awb_top.toml -D build=BUILD`` on trial f3's final
database (``make final-top`` after its round, in the trial's build, three
threads; sign-off at four and six threads). The first run lacked the
partition's own sign-off under the build, so its power (26.2 mW), its IR
drop (VDD 1.13%, VSS 1.52%, fed by 26.2 mW) and its levels check (failed:
"no run of its own has judged this GDS") do not stand; the partition's
release 1.1 sign-off (SIGNOFF PASS on the same partition GDS, the trial's
build being a copy of release 1.1's) was then put under the build and the
top's sign-off run again (section 3.1). The timing, clock and slew figures
below are the first run's; the second run's are listed where they differ.

- Setup at func and mbist SS: -133.7 ps (``u_search.tbl_ack`` to
  ``u_axil_regs.s_axil_rdata[4]``), 52 of 6,166 endpoints, TNS -2.19 ns
  (release 1.2: -140.1 ps, 169 endpoints, TNS -8.51 ns). TT and FF met.
- Hold: met at every corner and mode (worst +1.3 ps; release 1.2: -10.6
  ps at TT and -26.7 ps at FF on ``sync_rst_n`` into ``u_axil_regs``).
  The round's FF sessions had read +2.1 ps (ninth-pass record, section 5).
- Port-register skew, core_clk: 54.1 ps at SS (2 of 135 over 44.4 ps,
  ``u_mbist_sync.bist_fail`` early), 48.7 ps at TT (46 over) and 51.6 ps
  at FF (66 over, ``gain2_data[47]`` late); cfg_clk met; clock-pin slew
  met.
- Slew: 13 pins over 320 ps at SS, 4 at TT, 3 at FF; worst
  ``wire14183/A`` 417.1 ps at SS, then ``wire13758/A`` 368.7 ps (release
  1.2: 19, 4 and 4 pins, worst 425.5 ps).
- Routing, grid, DRC, LVS, equivalence, gate simulation (24 of 24), RTL,
  bench, coverage, crossings, exceptions, macros and mutants pass.
- Cell area 6,405.3 um2 (release 1.1's record 6,666.2 um2).

Level checks (``make level-checks`` in the trial's build with the first
sign-off run's parasitics): the AXI4-Lite port-register spread 39.8 ps at
SS (676.0 to 715.8 ps) and 23.9 ps at FF, against 27 ps (release 1.2:
127.0 and 89.5 ps); the MBIST port registers 28.1 ps at SS (2 registers,
670.5 to 698.5 ps; release 1.2 passed); gain0 to gain3 2.9 to 8.1 ps at
SS; scan 132.7 ps at SS against 500 ps; SLVT 11.2% top, 14.5% partition,
12.8% block; top chains 0.35% apart. Fails at SS: AXI4-Lite and MBIST.
Flat timing was not run on trial f3.

3.1 Trial f3's power and IR drop
--------------------------------

The second run (``-j 6``, with the partition's sign-off under the build)
counted each ``awb_stats`` at the 14.95 mW of its own run: power 86.0 mW
at TT (release 1.2: 85.93 mW). IR drop: VDD 1.28% (8.9 mV), VSS 2.08%
(14.6 mV) against 2%, failed, at ``clkbuf_5_27__f_clk_regs`` (231.0,
132.3) um, the same register-tree BUFx8 in the channel between
``u_stats2`` and ``u_stats3`` as in release 1.2 (VDD 1.64%, VSS 2.17%),
though cfg_clk's buffers beside it are gone (section 4). Placing cfg_clk's
tree again thus took 0.09 points off VSS and 0.36 off VDD, and left the
drop at the register tree's buffer.

4. Channel keep-out (trial h)
=============================

Release 1.2's worst VSS drop lay at ``clkbuf_5_27__f_clk_regs``
(register tree, BUFx8) at (230.7, 132.3) um, in the 10 um channel between
``u_stats2`` and ``u_stats3``. A probe on release 1.2's final database
listed 24 clock buffers inside the three channels between the partitions,
among them cfg_clk's ``clkbuf_5_22_0_cfg_clk`` and ``clkbuf_5_23_0_cfg_clk``
(BUFx12f) at (230.6, 132.6) and (230.6, 132.8), beside that BUFx8 and
where VDD's worst drop lay; on trial f3's final database, whose cfg_clk
tree was placed again, 9 remain, ``clkbuf_5_27__f_clk_regs`` at the same
point among them. Over y = 120 to 140 um that channel carries, per rail,
the M1 and M2 row rails, one vertical strap each on M5, M7 and M9, and
four M6 and two M8 horizontal straps; the partitions beside it have two or
three vertical M7 and M9 straps there (probe on trial f2's global route).
How the drop divides between the buffers and the grid was not analysed.

clock_branch.tcl now treats as illegal for a tree buffer the strip
between two blocks whose facing edges (halo included) are closer than
``AWB_CLOCK_BRANCH_CHANNEL`` um, over the span that both share. At 12 um it
finds six channels on this floorplan (FLW 1006): the three between the
partitions, (115.8, 6.0) to (123.7, 157.6), (170.4, 6.0) to (178.2, 157.6)
and (224.9, 6.0) to (232.9, 157.6) um, and three 2.3 um gaps between
``u_stats3`` and the SRAMs east of it. It stops (FLW 1005) when the limit
is above zero and no channel is found.

Trial h: trial f2's switches with the keep-out at 12 um (files of
ec7e4b2), from release 1.2's placement (a copy of trial f3's build, so that
only the tree stage and later ran), ``make final-top NUM_CORES=12``.

=============================  ================  ================
Stage, setup at SS             Trial f2          Trial h
=============================  ================  ================
Tree stage, port balance       -111.7 ps         -146.1 ps
Tree stage, after sessions     -80.8 ps          -178.1 ps
Global route, before repair    -585.0 ps         -365.4 ps
Global route, after sessions   -98.6 ps          -101.5 ps
Global-route overflow          48 gcells         31 gcells
Round, func core before        -293.5 ps         -184.5 ps
Round, func core after         -250.6 ps         -163.2 ps
Round, func edge at SS         -133.7 ps         -70.3 ps
=============================  ================  ================

At the tree stage the worst paths of trial h are cfg_clk launches into
the bias map's and the filter spectrum's write data (``u_search.tbl_sel``
to ``u_bias_ram`` ``wd_in[60]``, -178.1 ps, probe on the tree-stage
database with placement parasitics), which carry two hold buffers
(``hold19109``, 114.1 ps, and ``hold19110``, 143.7 ps, at SS) inserted at
FF; the FF session read 128 nets held for setup. The
branch that ``clkbuf_5_27__f_clk_regs`` drives (the bias map's SRAM
clock ``clkbuf_sram_0`` among its loads) left the channel, and its net
grew to 37.9 fF. The global route's sessions recovered this (-101.5 ps
against -98.6 ps); why the round then read 63 ps better than trial f2's
was not read.

Trial h's sign-off (``signoff run`` in its own build with the partition's
release 1.1 sign-off under it, eight threads; partial at the time of this
record: the checks up to gatesim and rtl had reported; the full verdict
and the reading of the gap below are in the eleventh-pass record,
sections 1 and 2):

- IR drop: VDD 1.12%, VSS 1.26% against 2%, passed (trial f3: 1.28% and
  2.08%; release 1.2: 1.64% and 2.17%). The run asks for the pending row
  ``awb_top:ir`` to be removed, and it was removed.
- Setup at func and mbist SS: -146.8 ps
  (``u_search.u_hist_load.arrived`` to ``u_hist_load.pair_sum0[15]``),
  117 endpoints, TNS -5.58 ns: worse than trial f3's -133.7 ps, although
  the round's func edge session at SS read -70.3 ps. Why sign-off and
  the round's SS session differ by 76 ps on this layout was not read.
- Port-register skew, core_clk: 52.0 ps at SS and 56.3 ps at TT (33 of
  135 over each, ``gain1_data[7]`` late).
- Slew: 10 pins over 320 ps at SS and 4 at TT, worst ``wire14183/A``
  352.8 ps.
- Level checks and flat timing were not run on trial h.

5. Checks of this pass seen to fail
===================================

- FLW 1005 (clock_branch.tcl, no channel under the limit): seen to fail in
  a probe on trial f2's global-route database with
  ``AWB_CLOCK_BRANCH_CHANNEL = 1``: "clock_branch: no channel narrower
  than 1.0 um between blocks"; at 12 um the same probe listed the six
  channels above.

6. Next fixes
=============

- Read why trial h's sign-off setup (-146.8 ps on ``u_hist_load``) is 76
  ps worse than its round's SS session, then keep the channel keep-out
  (the IR drop's fix) with a setup no worse than trial f3's.
- ``make signoff`` from a clean checkout with this commit's defaults, as
  the next release.
- The port balance at each corner, or at the corner with the widest
  spread (core_clk skew at TT and FF in trials f3 and h, the MBIST spread
  at SS in trial f3).
- The AXI4-Lite spread at SS (39.8 ps in trial f3) and the pins over the
  slew limit (10 to 13 at SS).

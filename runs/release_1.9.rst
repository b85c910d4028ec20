=======================
Aoraki-AWB release 1.9
=======================

Release 1.9 is the layout of the RTL of d769040: the RTL of release 1.8
(34dd5e7) with the partition's two assertions held off until the internal
reset has been seen low at a clock edge (26553fa, simulation-only text).

1. The peak stage's ECO step before this release
================================================

``flow/awb_top/peak_gather.tcl`` (d5417cf, with ``flow/awb_top/guides.tcl``)
is the first session of the top's ECO stage when ``AWB_PEAK_GATHER`` is 1,
the Makefile's default. It moves the last stage of ``u_search.u_peak``
beside ``peak_score``, puts repeater chains on the nets that the move
lengthens and repeaters on clock nets with a load over 200 um from the
driver. Four runs of it were started on release 1.8's routed database
(``make eco-top`` in release clones with release 1.8's build copied in).
None reached the final stage. Their logs were lost with the machine that
ran them; the figures below are those read from the logs while the runs
went on.

=========== ================================================================
Commit      End
=========== ================================================================
d5417cf     STA-0132 at the second repeater of the first chain: the name
            given to ``insert_buffer`` was used again, although the command
            appends a number to it; fixed in 9c5d270
9c5d270     stopped; what stopped it was not kept. 012fa86 followed it: a
            repeater that the resizer refuses is reported with its net,
            point and driver and ends its chain, and a repeater point
            outside the core stops the session
012fa86     stopped: moved cells of the stage's logic that lay south-west
            of it came below the core, since their offsets from the anchor
            were halved without a bound; 2f13608 holds the offsets within
            25 um across and 12 um up or down
2f13608     the session ended: 24 registers and 80 cells moved beside
            ``peak_score`` at (297.6, 30.7) um, 208 data repeaters and 19
            clock repeaters; detailed routing of the touched nets went
            from 3,543 violations to 2 and stayed at 2; database written
            (191,383 instances). The round's func core session at SS read
            setup -395.0 ps and hold -133.9 ps before its repair and
            -250.3 ps / +15.1 ps after it; release 1.8's round, without the
            step, read -173.8 ps before and -167.9 ps after. The run ended with the
            session during the func edge session, before any sign-off.
=========== ================================================================

So no run of the step has finished, and the one run that reached the
round left setup worse than release 1.8 without it. The cause was not
read on that database.

2. Gate-level simulation of release 1.8 with the hold-off
=========================================================

``signoff run signoff/awb_top.toml -D build=<release 1.8's build> --only
gatesim`` from a checkout with the RTL of 26553fa, on release 1.8's final
netlists: 24 of 24 items passed, so no run stopped at power-up any more.
The item failed only on its own ``signoff/pending`` row, which an item that
passes makes stale. This was not a sign-off of a layout, and its log was
lost with the machine that ran it.

3. The build
============

Release 1.9 is built from a clone of d769040 with ``build/`` linked to a
new, empty folder, started at 06:49 on 2026-12-31 (twelve threads, as
release 1.8):

::

    git clone <repository> <clone>
    ln -s <new empty folder> <clone>/build
    cd <clone>
    make -j2 final-top NUM_CORES=12

The synthesized netlists of both levels are byte-identical to release
1.8's (SHA-256 283fadf9... for ``awb_stats``, ed7f1d34... for ``awb_top``).

The partition's stages ran from 06:49 to 07:17. ``make signoff-stats
NUM_CORES=3 SIGNOFF_FLAGS=--record`` in the clone then gave ``SIGNOFF PASS
awb_stats: 28 passed`` (setup +4.5 ps at SS, hold +10.4 ps at FF, power
14.953 mW; ``runs/signoff.csv`` unchanged). On the partition's final
netlist the chain list came out unchanged, the scan shift simulation
passed (``SCAN SHIFT PASS awb_stats 8``, 1,194 checks) and so did the reset
four-state simulation (``RESET XSIM PASS awb_stats``), run with the
partition's lines of ``make chain-lists``, ``make scan-sim`` and ``make
reset-xsim``.

The top's placement ended at 07:53, its tree stage at 09:06 and its global
route at 09:25. The last
stage of ``u_search.u_peak`` is split as in release 1.8: ``p3_bin``,
``peak_bin``, ``found`` and ``done`` at x 208 to 233 um, y 180 to 189 um,
``p3_score`` and ``peak_score`` at x 287 to 308 um, y 27 to 37 um (read on
the placed database).

4. The peak stage's ECO step on the tree stage's database
=========================================================

Two faults of the step were found on the tree stage's database of this
build (``4_cts.odb`` as it stood at 08:58, before the stage's own hold
sessions had ended), with the step's moves and repeaters run in a
session of their own, legalized but not routed, and timed at SS with the
functional SDC on the placement estimate. These are estimates before
routing, read against the same database before the step.

=============================== ============================= ==============
Trial                           Result                        Setup at SS
=============================== ============================= ==============
Database before the step                                      -213.5 ps
Clock repeaters, every clock    19 repeaters; 523 registers'  -323.6 ps
net with a load over 200 um     clocks moved by -130 to
(the step as at 2f13608)        +210 ps
Clock repeaters where the far   10 repeaters, 23 delay        -203.6 ps
loads see over 300 ps of slew,  cells; the five leaf inputs
each load's registers brought   at 12 to 13 ps of slew;
back to their clock arrival     every register within 30 ps
                                of its arrival before
Stage moved (backward cone),    99 cells moved, 208 data      -242.0 ps
matched clock repeaters         repeaters; worst path
                                peak_bin[0] out to the
                                inverter left in the north
                                and back
Stage moved with the logic fed  144 cells moved, 217 data     -208.0 ps
only by the stage, matched      repeaters; no path into
clock repeaters                 peak_score among the eight
                                worst
=============================== ============================= ==============

The long clock nets come from the tree stage: five leaf buffers of the
south-east (the table read data registers near x 300 um, y 50 um) hang on
branches in the north, ``clkbuf_leaf_129`` and ``145`` on the tree-balance
delay cells ``tree_balance_delay12446`` and ``12447`` (BUFx2, 223 and 261
um away), leaves 130, 142 and 143 on ``clkbuf_3_0_0`` (BUFx12f, 333 um);
their inputs see 391 to 499 ps of slew on the estimate. Repeaters alone
take the long wire off the driver, so that the near loads of the same net
become earlier as well as the far ones. 7d196fe (``AWB_GATHER_CLOCK``
matched) and bb28e64 (the forward cone) are the mends; the tree stage
itself was not changed.

5. The round: two variants from the same route
==============================================

The top's detailed route ended with no violation at 10:58. The build was
then copied, and the ECO stage and final stage ran in two clones at
bb28e64, side by side from the same routed database:

::

    make final-top NUM_CORES=8                       # AWB_PEAK_GATHER=1 then
    make final-top NUM_CORES=6 AWB_PEAK_GATHER=0

============================= ========================= =========================
Item                          AWB_PEAK_GATHER=1         AWB_PEAK_GATHER=0
============================= ========================= =========================
Peak stage session            77 cells fed only by the  not run
                              stage joined; 181 cells
                              moved, 222 data
                              repeaters, 10 clock
                              repeaters and 23 delay
                              cells; its detailed
                              route ended with 0
                              violations
Func core at SS, before       -198.5 ps, hold -24.2 ps  -173.8 ps, hold -81.9 ps
Func core at SS, after        -181.0 ps, hold -8.1 ps   -167.9 ps, hold +11.4 ps
Func edge at SS, after        not reached               -102.6 ps, hold +10.7 ps
End                           DRT-1231 at 12:07 in the  final stage at 13:08
                              core session's route:
                              the D pin of u_axil_regs.
                              shadow_x_split[8] has no
                              access point
============================= ========================= =========================

The second column repeats release 1.8's round to the tenth of a
picosecond, so release 1.9 is the layout of the second column. The step
made the core session worse on this route as well, and was not read
further; it is off by default since the commit that records this.

6. Sign-off
===========

``make signoff-top NUM_CORES=8 SIGNOFF_FLAGS=--record AWB_PEAK_GATHER=0``
started at 13:26 in the release clone. The project scripts then ran one
after another in one make at a time (``make reset-xsim``, ``tap-sim``,
``mbist-sim``, ``chain-lists``, ``scan-sim``, ``scan-in-isolation``), from
13:27 to 13:58. A first try started them as five makes at once beside the
sign-off; they raced on the partition's synthesis stamp, four stopped and
one began the partition's synthesis again, and it was stopped before it
wrote anything; the stamp was put back from its ``.done`` file and a
serial rebuild of it gave the same sum.

The results when this record was written (14:05):

============ ================================================================
Item         Result
============ ================================================================
slack        OPEN: setup -102.1 ps at func and mbist SS, peak_bin[0] to
             peak_score[10], as release 1.8; shift met; hold met at every
             corner (func FF +9.1 ps)
electrical   OPEN: 7 / 3 / 1 pins over 320 ps at SS / TT / FF, worst
             512.4 ps at clkbuf_leaf_145_clk_regs/A, then
             clkbuf_leaf_129 (473.0 ps), clkbuf_5_11__f (412.1 ps),
             clkbuf_5_13__f (399.2 ps), clkbuf_3_4_0_cfg_clk (340.7 ps)
gatesim      24 of 24 runs pass; FAIL only on its pending row, removed
             since
others       PASS: lock, size, placement, design, structure, grid,
             crossings, power, parasitics, coverage, corners, macros,
             equiv, lvs, routing, bench, ir, clocks, exceptions,
             constrained, sdc, rtl
not ended    drc, mutants
scripts      RESET XSIM PASS at both levels; TAP 56 checks over 1,732 tck;
             MBIST 86 and 29 checks; chain lists unchanged (61 lockup
             latches); SCAN SHIFT PASS awb_stats 8 and awb_top 32; scan
             isolation proof ended with status 0
============ ================================================================

Flat timing, the level checks, the TAP list and the hand-off views were
not run, since they wait for the sign-off's parasitics or for its end.

=======================
Aoraki-AWB release 1.0
=======================

1. The run
==========

Release 1.0 is the layout that ``make signoff`` built from a clean clone
of the repository, with ``build/`` linked to a new, empty folder, on
2026-12-27 (16:37 to 19:39, eight threads):

::

    git clone <repository> <clone>
    ln -s <new empty folder> <clone>/build
    cd <clone>
    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

The clone was taken at 259d139 and fast-forwarded twice while the run
went on, each time before the first stage that reads the changed files:
to 0601001 while the top was being placed (``flow/awb_top/backend.mk``
and ``flow/awb_top/hold.tcl``, read first by the top's tree stage), and to
a45fb8d before the top's sign-off (``signoff/pending``). The content
stamps of every stage were taken on the files of a45fb8d, so the release
layout is what ``make signoff`` builds at a45fb8d. The stages and the
sign-off are described in sections 6 and 7 of
``runs/awb_top_seventh_pass.rst``.

The release layout is **not signed off**: ``awb_stats`` gives SIGNOFF
PASS, ``awb_top`` gives SIGNOFF OPEN, and ``signoff run --release`` was
not run, since it is made only when every level passes.

2. Steps of make signoff
========================

==================== ==========================================================
Step                 Result
==================== ==========================================================
signoff-stats        SIGNOFF PASS awb_stats, 28 passed (lock included); setup
                     +4.5 ps at SS, hold +10.4 ps at FF
signoff-top          SIGNOFF OPEN awb_top (not signed off), 26 passed; open
                     under pending rows: slack, clocks, electrical
flat-timing          FAIL: func and mbist setup -286.6 ps at SS (380
                     endpoints), hold -9.6 ps at SS and -39.8 ps at FF;
                     shift passes; no warning, every net annotated
chain-lists          pass; both chain lists unchanged from run H's
scan-sim             SCAN SHIFT PASS awb_stats (8 chains, 1,194 checks) and
                     awb_top (32 chains, 582 cycles, 9,588 checks)
reset-xsim           RESET XSIM PASS at both levels (awb_top: 912 samples of
                     19 control outputs over 456 cycles)
tap-sim              TAP SIM PASS, zero delay: 56 checks over 1,732 TCK and
                     38,966 core cycles, TCK in 16 of 16 phase bins
mbist-sim            MBIST SIM PASS, zero delay: 146 checks in two benches
                     (60 on the kinds of macro over 1,593 TCK, 86 on the fail
                     bits' order over 1,529 TCK); 121 TCK and 2,556 core
                     cycles a run; a stuck bit in one macro of each kind sets
                     exactly that macro's fail bit
tap-list             pass; ``handoff/tap_instructions_awb_top.txt`` changed
                     only in its netlist hash
level-checks         FAIL at both corners: port-register spreads of gain2
                     (43.1 ps at SS, 29.6 ps at FF) and AXI4-Lite (116.9 ps,
                     84.3 ps) against 27 ps; all other checks pass
scan-in-isolation    pass at both levels (awb_stats 1,062 scan flops, awb_top
                     4,788, no failure)
==================== ==========================================================

``make signoff`` ended with "failed steps: flat-timing level-checks". The
sign-off command returns success for SIGNOFF OPEN, so signoff-top is not
listed among the failed steps although the top is not signed off.

3. Figures against the README
=============================

Each figure of the release build is compared below with the README's row
for the same target. The README's rows were then rewritten to the release
build's figures in the commit that records this run; the "Before" column
gives the figure that the README held until then (run H, files of
2f80643, or the fourth pass at c1579d7 where no run H row existed).

=================================== ======================== ========================
Target                              Before (README)          Release build
=================================== ======================== ========================
Partition sign-off                  SIGNOFF PASS, +4.5 ps    SIGNOFF PASS, +4.5 ps
                                    setup, +10.4 ps hold     setup, +10.4 ps hold
Top setup at SS                     -370.0 ps, 636 ends      -286.6 ps, 373 ends
Top setup at TT / FF                -172.1 / -61.1 ps        -78.6 ps / met
Top output setup                    -268.0 ps                met
Top hold, func SS / FF              -170.4 / -123.0 ps       -9.6 / -39.8 ps
Top hold, shift FF                  -97.9 ps                 -71.6 ps
Routing, top                        0 violations             0 violations
Static IR drop, top share           1.83% VDD, 1.54% VSS     1.79% VDD, 1.52% VSS
Port-register skew, top             70.7 ps at SS, 83 over   58.3 ps at SS, 83 over
cfg_clk port registers              89.8 ps, 4 over          83.6 ps, met
Clock-pin slew at TT                213.6 ps on 2 pins       152.2 ps on 2 pins
Pins over 320 ps slew at SS         328                      33
Tap distance                        37.4 um, 56 cells        met
Power at the workload               86.13 mW                 86.04 mW
Flat setup at SS                    -369.9 ps                -286.6 ps
Flat hold, SS / FF                  -181.3 / -140.2 ps       -9.6 / -39.8 ps
Level checks, gain2 / AXI4-Lite     43.7 / 122.1 ps          43.1 / 116.9 ps
TAP and MBIST netlist simulations   pass (run H)             pass
=================================== ======================== ========================

4. Open items
=============

Each stands in ``signoff/pending`` with this build's figure, its cause and
its attempts:

- Setup at SS on the table read (``u_search.tbl_ack`` to
  ``u_axil_regs.s_axil_rdata``), which crosses the die twice, and hold on
  the same crossing, whose nets the round holds for setup.
- Hold in shift from the AXI4-Lite write inputs to D pins of
  ``u_axil_regs``, which sign-off times with ``scan_en`` held high and the
  flow's sessions do not see.
- The port-register skew of ``core_clk`` at SS and TT, and the level
  checks' spreads of gain2 and AXI4-Lite: the balance works on placement
  parasitics only.
- The clock-pin slew at the two clock pins of ``u_search.u_fft2d.s3_label``.
- 33 pins over the slew limit at SS, led by cfg_clk leaf buffer inputs.

The hand-off views were written from this build by ``make handoff``
(``runs/handoff_views.rst``).

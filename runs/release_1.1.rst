=======================
Aoraki-AWB release 1.1
=======================

1. The run
==========

Release 1.1 is the layout that ``make signoff`` built from a clean clone
of the repository at 53d0392, with ``build/`` linked to a new, empty
folder, from 23:19 on 2026-12-27 to 03:41 on 2026-12-28 (eight threads):

::

    git clone <repository> <clone>
    ln -s <new empty folder> <clone>/build
    cd <clone>
    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

No file of the clone changed while the run went on, so the layout is what
``make signoff`` builds at 53d0392. Its stages and sign-off are described
in sections 6 and 7 of the run record of the eighth pass.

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
flat-timing          FAIL: func and mbist setup -208.2 ps at SS (417
                     endpoints), hold -10.6 ps at SS (19 endpoints) and
                     -27.5 ps at FF (22); shift passes (hold +3.0 ps at SS,
                     +3.7 ps at FF); no warning, every net annotated
chain-lists          pass; both lists written again (the top's changed with the
                     layout: 63 lockup latches, 58 in release 1.0)
scan-sim             SCAN SHIFT PASS awb_stats (8 chains, 1,194 checks) and
                     awb_top (32 chains, 9,588 checks)
reset-xsim           RESET XSIM PASS at both levels
tap-sim              TAP SIM PASS, zero delay: 56 checks over 1,732 TCK and
                     38,966 core cycles, TCK in 16 of 16 phase bins
mbist-sim            MBIST SIM PASS, zero delay: 146 checks in two benches (60
                     over 1,593 TCK, 86 over 1,529 TCK); 121 TCK and 2,555 to
                     2,556 core cycles a run; a stuck bit in one macro of each
                     kind sets exactly that macro's fail bit
tap-list             pass; ``handoff/tap_instructions_awb_top.txt`` changed
                     only in its netlist hash
level-checks         FAIL: port-register spreads of AXI4-Lite (117.8 ps at SS,
                     83.0 ps at FF) and gain3 (33.6 ps at SS) against 27 ps;
                     all other checks pass (SLVT 14.0% top, 14.5% partition,
                     14.2% block; partition 56.0% used; chains 0.35%)
scan-in-isolation    pass at both levels (awb_stats 1,062 scan flops, awb_top
                     4,788, no failure)
==================== ==========================================================

``make signoff`` ended with "make signoff, failed steps: flat-timing level-checks". The sign-off command returns
success for SIGNOFF OPEN, so signoff-top is not listed among the failed
steps although the top is not signed off.

3. Figures against release 1.0
==============================

=================================== ======================== ========================
Target                              Release 1.0 (a45fb8d)    Release 1.1 (53d0392)
=================================== ======================== ========================
Partition sign-off                  SIGNOFF PASS, +4.5 ps    SIGNOFF PASS, +4.5 ps
                                    setup, +10.4 ps hold     setup, +10.4 ps hold
Top setup at SS                     -286.6 ps, 373 ends      -208.2 ps, 417 ends
Top setup TNS at SS                 -20.13 ns                -26.44 ns
Top setup at TT / FF                -78.6 ps / met           -18.7 ps / met
Top output setup                    met                      met
Top hold, func SS / TT / FF         -9.6 / -33.1 / -39.8 ps  met / -8.6 / -27.5 ps
Top hold, shift FF                  -71.6 ps                 -27.5 ps
Global overflow                     68 gcells                57 gcells
Routing, top                        0 violations             0 violations
Port-register skew, core_clk SS     58.3 ps, 83 over         35.0 ps, met
Clock-pin slew at TT                152.2 ps on 2 pins       114.1 ps on 1 pin
Pins over 320 ps slew at SS         33, worst 384.4 ps       31, worst 723.8 ps
Power at the workload               86.04 mW                 86.42 mW
Flat setup at SS                    -286.6 ps                -208.2 ps
Flat hold, SS / FF                  -9.6 / -39.8 ps          -10.6 / -27.5 ps
Level checks, AXI4-Lite spread SS   116.9 ps                 117.8 ps
Level checks, gain spreads SS       gain2 43.1 ps            gain3 33.6 ps
=================================== ======================== ========================

4. Open items
=============

Each stands in ``signoff/pending`` with this build's figure, its cause and
its attempts:

- Setup at SS, led by the table read's data (``u_search.tbl_rdata`` to
  ``s_axil_rdata``, -208.2 ps), whose registers are clocked late by a
  branch of the register tree that runs up and down the partitions, and by
  ``u_gain_smooth``, the AXI4-Lite write strobe and the reset trunk.
- Hold at FF and TT from ``sync_rst_n`` into ``u_axil_regs``.
- The clock-pin slew of ``u_search.u_mbist128.expect_pipe`` at TT.
- 31 pins over the slew limit at SS, led by ``wire15171``, the register
  tree's repeater at the end of a 192 um wire.
- Flat setup and hold (the same paths).

The hand-off views of release 1.0 (``runs/handoff_views.rst``) were not
written again from this build.

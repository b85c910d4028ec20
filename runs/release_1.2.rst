=======================
Aoraki-AWB release 1.2
=======================

1. The run
==========

Release 1.2 is the layout that ``make signoff`` built from a clean clone
of the repository at 3aa9f43, with ``build/`` linked to a new, empty
folder, from 04:57 to 09:36 on 2026-12-28 (eight threads):

::

    git clone <repository> <clone>
    ln -s <new empty folder> <clone>/build
    cd <clone>
    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

No file of the clone changed while the run went on. 3aa9f43 differs from
release 1.1's files (53d0392) in two Makefile defaults: the tree's
buffers are placed again after the tree is built (``AWB_CLOCK_BRANCH =
2``) and the table read's launch registers are brought to core_clk's
mean (``AWB_BALANCE_LAUNCH``), trial d of the eighth pass. Its stages are
described in section 6 of the run record of the ninth pass.

The release layout is **not signed off**: ``awb_stats`` gives SIGNOFF
PASS; ``awb_top`` gives SIGNOFF FAIL, since the IR drop on VSS (2.17%)
had no pending row when the run was made; ``signoff run --release`` was
not run, since it is made only when every level passes.

2. Steps of make signoff
========================

==================== ==========================================================
Step                 Result
==================== ==========================================================
signoff-stats        SIGNOFF PASS awb_stats, 28 passed (lock included); setup
                     +4.5 ps at SS, hold +10.4 ps at FF
signoff-top          SIGNOFF FAIL awb_top (not signed off), 25 passed; failed:
                     ir (VSS 2.17% against 2%); open under pending rows:
                     slack, clocks, electrical
flat-timing          FAIL: func and mbist setup -140.1 ps at SS (169
                     endpoints, TNS -8.51 ns), hold -26.7 ps at FF (9
                     endpoints), met at SS (+10.8 ps); shift passes (hold
                     +0.8 ps at SS, +1.5 ps at FF); no warning, every net
                     annotated
chain-lists          pass; both lists unchanged from release 1.1
scan-sim             SCAN SHIFT PASS awb_stats (8 chains) and awb_top (32
                     chains, 9,588 checks)
reset-xsim           RESET XSIM PASS at both levels
tap-sim              TAP SIM PASS, zero delay
mbist-sim            MBIST SIM PASS, zero delay (60 checks over 1,593 TCK and
                     35,850 core cycles in the first bench)
tap-list             pass; ``handoff/tap_instructions_awb_top.txt`` changed
                     only in its netlist hash
level-checks         FAIL: AXI4-Lite port-register spread 127.0 ps at SS,
                     89.5 ps at FF, against 27 ps; all other checks pass
                     (gain0 to gain3 2.0 to 5.6 ps; SLVT 11.0% top, 14.5%
                     partition, 12.7% block; chains 0.35%; floorplan
                     targets)
scan-in-isolation    pass at both levels
==================== ==========================================================

``make signoff`` ended with "make signoff, failed steps: signoff-top
flat-timing level-checks".

3. Figures against release 1.1
==============================

=================================== ======================== ========================
Target                              Release 1.1 (53d0392)    Release 1.2 (3aa9f43)
=================================== ======================== ========================
Partition sign-off                  SIGNOFF PASS             SIGNOFF PASS
Top sign-off                        SIGNOFF OPEN             SIGNOFF FAIL (ir)
Top setup at SS                     -208.2 ps, 417 ends      -140.1 ps, 169 ends
Top setup TNS at SS                 -26.44 ns                -8.51 ns
Worst setup path                    ``tbl_rdata`` to         ``s_axil_awvalid`` to
                                    ``s_axil_rdata``         ``write_strobe[1]``
Top hold, func SS / TT / FF         met / -8.6 / -27.5 ps    met / -10.6 / -26.7 ps
Top hold, shift TT / FF             (-27.5 ps at FF)         -10.6 / -26.7 ps
Port-register skew, core_clk        35.0 / 15.5 / 19.0 ps,   45.2 / 55.0 / 56.6 ps,
SS / TT / FF                        met                      1 / 33 / 64 over 44.4 ps
Port-register skew, cfg_clk SS      66.5 ps, met             66.9 ps, met
Clock-pin slew at TT                114.1 ps on 1 pin        59.4 ps, met
Pins over 320 ps slew, SS/TT/FF     31 / 17 / 16,            19 / 4 / 4,
                                    worst 723.8 ps           worst 425.5 ps
IR drop VDD / VSS                   1.60 / 1.81%             1.64 / 2.17%
Power at the workload (TT)          86.42 mW                 85.93 mW
Wire length                         717,206 um               706,258 um
Flat setup at SS                    -208.2 ps                -140.1 ps
Flat hold, SS / FF                  -10.6 / -27.5 ps         +10.8 / -26.7 ps
Level checks, AXI4-Lite spread SS   117.8 ps                 127.0 ps
Level checks, gain spreads SS       gain3 33.6 ps            all within 5.6 ps
=================================== ======================== ========================

4. Open items
=============

Each stands in ``signoff/pending`` with this build's figure and cause
(ninth-pass record, section 6):

- Setup at SS, led by the AXI4-Lite write address path from
  ``s_axil_awvalid`` (45 endpoints, -140.1 ps), which the round's shift
  edge session at SS padded with hold buffers while the guard read 274.6
  ps of setup slack on its nets from the func core session, where both
  corners are loaded.
- Hold at FF and TT from ``sync_rst_n`` into ``u_axil_regs``.
- The core_clk port-register skew at TT and FF (balanced at SS only).
- IR drop on VSS, 2.17% at ``clkbuf_5_27__f_clk_regs``, a register-tree
  buffer that the tree's placement put in the channel between ``u_stats2``
  and ``u_stats3`` at (231.0, 132.3).
- 19 pins over the slew limit at SS, led by ``wire13807`` (425.5 ps).
- Flat setup and hold (the same paths), and the AXI4-Lite port-register
  spread.

The hand-off views of release 1.0 (``runs/handoff_views.rst``) were not
written again from this build.

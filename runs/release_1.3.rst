=======================
Aoraki-AWB release 1.3
=======================

1. The run
==========

Release 1.3 is the layout that ``make signoff`` built from a clean clone
of the repository at cfcb7e5, with ``build/`` linked to a new, empty
folder, started at 20:10 on 2026-12-28 (eight threads):

::

    git clone <repository> <clone>
    ln -s <new empty folder> <clone>/build
    cd <clone>
    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

No file of the clone changed while the run went on. cfcb7e5 differs from
release 1.2's files (3aa9f43) in trial f2's switches of the ninth pass
(``AWB_CLOCK_BRANCH_KEEP = none``, ``AWB_TREE_BALANCE = 1``,
``AWB_BALANCE_CFG = 1``), the round's guard lowered to slow-corner
slacks (FLW 1004), the channel keep-out for tree buffers
(``AWB_CLOCK_BRANCH_CHANNEL = 12``, tenth-pass record, section 4) and the
hold repairs' setup guard taken at each net's driver (eleventh-pass
record, section 2). Its layout repeats trial h's up to the route and trial
h2's round: the tree stage, the global route and the round's sessions
printed the same figures to the tenth of a picosecond (eleventh-pass
record, section 6).

The release layout is **not signed off**: ``awb_stats`` gives SIGNOFF
PASS; ``awb_top`` gives SIGNOFF OPEN, since everything that failed
(slack, clocks, electrical) stands in ``signoff/pending``; ``signoff run
--release`` was not run, since it is made only when every level passes.
The run was stopped during its MBIST simulation at the end of the session
that started it; the steps from the MBIST simulation on ran afterwards in
the same clone and build (section 2).

2. Steps of make signoff
========================

==================== ==========================================================
Step                 Result
==================== ==========================================================
signoff-stats        SIGNOFF PASS awb_stats, 28 passed (lock included); setup
                     +4.5 ps at SS, hold +10.4 ps at FF
signoff-top          SIGNOFF OPEN awb_top (not signed off), 26 passed; open
                     under pending rows: slack, clocks, electrical; not
                     applicable: frozen, antenna, rebuilt, faults, record
flat-timing          FAIL: func and mbist setup -71.7 ps at SS (42 endpoints,
                     TNS -0.89 ns), met at FF (+189.7 ps); hold -36.9 ps at
                     SS (3 endpoints) and -15.3 ps at FF (2) from
                     ``scan_in[2]`` and ``scan_in[1]`` into cfg_clk
                     registers of ``u_axil_regs``; shift passes (hold +14.7
                     ps at SS, +5.7 ps at FF); no warning, every net
                     annotated
chain-lists          pass; both lists unchanged
scan-sim             SCAN SHIFT PASS awb_stats (8 chains, 1,194 checks) and
                     awb_top (32 chains, 582 cycles, 9,588 checks)
reset-xsim           RESET XSIM PASS at both levels
tap-sim              TAP SIM PASS awb_top (zero delay), 56 checks over 1,732
                     tck and 38,966 core cycles
mbist-sim            stopped with the run; run again (below): MBIST SIM PASS
                     awb_top (zero delay), 86 checks over 1,529 tck cycles
                     in the fault runs, 60 in the clean ones
tap-list             written (below); only the netlist's hash changed
level-checks         (below) FAIL at the top: AXI4-Lite port-register
                     spread 40.3 ps at SS (``s_axil_rdata[29]`` at 671.2 ps
                     to ``write_data[0]`` at 711.6 ps) against 27 ps; every
                     other item passed at SS and FF at both levels
scan-in-isolation    (below) PASS at both levels (1,062 and 4,788 scan
                     flops, 0 failures)
==================== ==========================================================

The last four steps ran at 02:30 on 2026-12-29, in the release clone and
build, one ``make`` target each in ``make signoff``'s order
(``make mbist-sim``, ``tap-list``, ``level-checks``,
``scan-in-isolation``, ``NUM_CORES=4``), with no file of the clone
changed; no earlier step ran again. The release's result is therefore
that of one ``make signoff`` run completed in two parts, not of one
uninterrupted run.

3. Figures against release 1.2
==============================

=================================== ======================== ========================
Target                              Release 1.2 (3aa9f43)    Release 1.3 (cfcb7e5)
=================================== ======================== ========================
Partition sign-off                  SIGNOFF PASS             SIGNOFF PASS
Top sign-off                        SIGNOFF FAIL (ir)        SIGNOFF OPEN
Top setup at SS                     -140.1 ps, 169 ends      -71.7 ps, 42 ends
Top setup TNS at SS                 -8.51 ns                 -0.89 ns
Worst setup path                    ``s_axil_awvalid`` to    ``gain_valid[3]`` to
                                    ``write_strobe[1]``      ``gain_count[63]``
Top hold, worst of all corners      -26.7 ps at FF           +3.6 ps, met
Flat setup at SS                    -140.1 ps                -71.7 ps
Flat hold, SS / FF                  +10.8 / -26.7 ps         -36.9 / -15.3 ps
Port-register skew, core_clk        45.2 / 55.0 / 56.6 ps,   52.0 / 56.3 / 57.0 ps,
SS / TT / FF                        1 / 33 / 64 over 44.4 ps 33 / 33 / 33 over
Pins over 320 ps slew, SS/TT/FF     19 / 4 / 4,              10 / 4 / 4,
                                    worst 425.5 ps           worst 352.6 ps
IR drop, worst rail                 2.17% (VSS)              1.26% (8.79 mV)
Power at the workload (TT)          85.93 mW                 85.98 mW
Cell area                           n/a                      6,381.6 um2
Wire length                         706,258 um               704,220 um
=================================== ======================== ========================

4. Open items
=============

Each stands in ``signoff/pending`` with this build's figure and cause
(eleventh-pass record, sections 4 to 6):

- Setup at SS, 42 endpoints, led by the gain strobes' crossing from
  ``gain_valid[3]`` into ``u_axil_regs.gain_count`` (-71.7 ps), whose
  launch register sits on the late gain branch.
- The core_clk port-register skew (52.0 / 56.3 / 57.0 ps at SS / TT /
  FF), from the gain1 branch's detour around the partitions.
- 10 pins over the slew limit at SS, on long nets whose repeaters were
  sized on global-route parasitics.
- Flat setup (the same paths) and flat hold from ``scan_in`` into
  cfg_clk registers in func and mbist (-36.9 ps at SS), which the top's
  sign-off reads as met; the cause was not read.
- The AXI4-Lite port-register spread (40.3 ps at SS, the release's own
  level check).

The hand-off views were written again from this build after its last
steps (``make handoff NUM_CORES=4``, 9.8 minutes; run record "Hand-off
views of the routed levels", section 8).

``runs/awb_top_route.png`` was this build's routed top (``make images`` in
the release clone) until release 1.8's replaced it;
``runs/awb_top_congestion.png`` and the placement
pictures were not written again from it when this record was committed.

=======================
Aoraki-AWB release 1.8
=======================

1. The run
==========

Release 1.8 lays out the repaired RTL of 65a8fc0 together with the gain
ports gated with ``rst_n`` (34dd5e7). It was built from a clone of the
repository, with ``build/`` linked to a new folder, started at 14:14 on
2026-12-30 (twelve threads):

::

    git clone <repository> <clone>
    ln -s <new folder> <clone>/build
    cd <clone>
    make final-top NUM_CORES=12

The partition's folders (``build/awb_stats``, ``build/macros``) were
copied from release 1.7's build, whose partition files are the same. Their
content stamps matched, so no partition stage ran; only the partition's
timing views were written again, because ``flow/common/abstract.tcl`` is
judged by date. The top started from synthesis:

=========== ======= ============================================================
Start       Commit  End
=========== ======= ============================================================
14:14       34dd5e7 FLW-0943 after global placement: ``gain_branch.tcl``
                    found no register behind any gain port, because the walk
                    from each gate back to ``rst_n`` allowed four cells and
                    timing-driven placement had buffered ``rst_n`` deeper;
                    fixed in ffafe6a (twelve cells)
14:37       ffafe6a synthesis kept; floorplan 14:40, placement 15:13, tree
                    stage 16:38, global route 16:59, detailed route 18:15,
                    last-violation round 19:15, final stage 19:23
=========== ======= ============================================================

``make signoff-stats NUM_CORES=3 SIGNOFF_FLAGS=--record`` ran in the same
clone at ffafe6a during the top's tree stage: ``SIGNOFF PASS awb_stats: 28
passed`` (setup +4.5 ps at SS, hold +10.4 ps at FF, power 14.95 mW, mutants
27 of 30 and 20 of 20), the figures of ``runs/signoff.csv`` unchanged.

2. Gain regions
===============

The port buffer, the gate with ``rst_n``, the inverter and the branch
buffers of each gain port now join their register's gain region
(``flow/awb_top/gain_branch.tcl``):

::

    [INFO FLW-0944] gain_branch: 196 gain ports (64 tied off), 241 branch
      buffers, 368 nets held to their port, 609 cells added to the gain regions
    [INFO FLW-0945] gain_branch: 7 ports without a register within four
      cells: gain0_valid gain1_valid gain2_valid {gain3_data[37]}
      {gain3_data[40]} {gain3_data[41]} {gain3_data[43]}

The highest cell utilization of the south margin (y below 6.5 um) in 4 um
columns, read with the same script on each database, is listed below.

============== =============================== ===============================
Pipe           Release 1.7, global route       Release 1.8, placement
============== =============================== ===============================
0              0.79 (x 116 um)                 0.37 (x 92 um)
1              0.89 (x 172 um)                 0.50 (x 168 um)
2              0.91 (x 196 um)                 0.64 (x 200 um)
3              0.80 (x 252 um)                 0.67 (x 256 um)
============== =============================== ===============================

The three valid ports and the four ``gain3_data`` bits in FLW-0945 are
not held to their port, so a repair may put cells on their path.

3. Stages
=========

The stages' figures against release 1.7, at SS with the functional SDC,
are listed below.

============================ ======================= ==========================
Item                         Release 1.7 (8515cc6)   Release 1.8 (ffafe6a)
============================ ======================= ==========================
Placement WNS, ideal clocks  -19.9 ps, TNS -0.05 ns  -131.5 ps, TNS -2.46 ns
Tree stage WNS               -171.3 ps, TNS -11.5 ns -151.5 ps, TNS -3.74 ns
Global route overflow        575                     0
Global route WNS             not read                -150.7 ps, TNS -11.5 ns
Detailed route               stalled at 854          0 violations after 76
                             violations (record)     minutes
Round, func core at SS       not reached             -173.8 ps before, -167.9
                                                     ps after repair
Round, func edge at SS       not reached             -119.0 ps before, -102.6
                                                     ps after repair
Round, hold at FF            not reached             -63.8 ps before, +4.4 ps
============================ ======================= ==========================

The placement's worst paths lie in ``u_search.u_peak``, whose cells were
split between the north of the die (45 cells at y 160 to 200 um) and the
gain box in the south-east (117 cells at y 0 to 80 um), so the score
compare crosses the die twice (``peak_bin[0]`` to ``peak_score[12]``,
-131.5 ps). In release 1.7 most of the unit lay at y 80 to 120 um. The
cause was not read further. After global routing the worst path runs from
``u_search.u_hist_load.second`` to ``u_search.u_fft2d.buf_wdata[101]``
(-150.7 ps): its launch clock arrives 117 ps after the capture clock on
the gated engine tree, and the hold repair of the tree stage put two
HB4xp67 cells of about 150 ps each on it. The final stage's own IR
estimate printed a worst drop of 15.7 mV (2.49%), against a limit of 2.0%
for the top's share; sign-off's figure was not yet read.

``runs/awb_top_route.png`` is this build's top after the round and the
final stage (``make runs/awb_top_route.png`` in the release clone). The
placement and congestion pictures were not written again from it.

4. Sign-off
===========

``make signoff-top NUM_CORES=8 SIGNOFF_FLAGS=--record`` started at 19:24
in the release clone (moved to 0dd3fc5, whose layout files are those of
ffafe6a, so no stage ran again). The items that had ended when this
record was written are listed below.

============ ================================================================
Item         Result
============ ================================================================
slack        OPEN: setup -102.1 ps at func and mbist SS,
             ``u_search.u_peak.peak_bin[0]`` to ``peak_score[10]``, 21 of
             6,205 endpoints, TNS -0.97 ns; hold met at every corner
             (+2.9 ps); output setup in shift -3.61 ns at SS on all 141
             gated ports (below)
electrical   OPEN: 7 / 3 / 1 pins over 320 ps at SS / TT / FF, worst
             512.4 ps at ``clkbuf_leaf_145_clk_regs/A``
clocks       FAIL only on its pending row: every clock item passed, the
             core_clk port-register skew included, so the row was removed
gatesim      FAIL: 0 of 24 items (below)
ir           PASS
routing,     PASS
lvs, equiv,
crossings,
power, grid,
bench,
coverage,
sdc
============ ================================================================

The shift failure came from the bound of ``rst_n`` to the gated ports,
which added the functional output delays (360 and 890 ps) in every mode,
while shift strobes the ports 4 ns before the scan_clk edge. c4e0948 adds
the mode's own output delay; ``signoff run --only slack`` on this build
with it leaves only the two functional setup items open.

Every gate-level run stops at its first core edges on the partition's
check ``ready_advances`` (``awb_stats.sv``, line 360):

::

    [0] %Error: awb_stats.sv:360: Assertion failed in
    awb_top_tb.dut.u_u_stats0.ready_advances: 'assert' failed.

The gate simulation starts its flops at random or all-one values. Since
65a8fc0 the internal reset is asserted synchronously and reaches the
registers only on the second core edge after ``rst_n`` falls, so in the
first edges the partition sees its reset high over registers that were
never reset. The ports stay closed, because ``pixN_tready`` is gated with
``rst_n`` itself, and the RTL runs pass, since their registers start at
zero. The item stands in ``signoff/pending``.

5. Not run
==========

When this record was written, the sign-off's DRC, RTL comparison and
mutant items had not ended, and flat timing, the scan shift simulation,
the level checks and the scan isolation proof had not run on this build.
The reset four-state
simulation passed at both levels (``RESET XSIM PASS``) and the TAP netlist
simulation passed (56 checks over 1,732 tck and 38,966 core cycles, zero
delay). The MBIST netlist simulation passed (86 and 29 checks, zero
delay), and ``make tap-list`` and ``make chain-lists`` wrote the TAP list
and the top's chain list in ``handoff/`` again from this build's netlists:
``mbist_run_tck`` reads 121, as on release 1.3 (the list reports the first
MBIST_STATUS capture that shows done, which the three later tck edges did
not move), and the top's chains hold 61 lockup latches where release 1.3's
held 63. The documents that give 63 were not changed.

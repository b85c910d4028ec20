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

This pass finished those steps on the same build (section 2) and read
the flat hold (section 3). The hand-off views of release 1.3 are in run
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
and timed at 100 MHz in shift (flat shift setup +569.1 ps at SS). The flat
script is left as it is: it times the flat netlist against the flat
mean, which is a reading the integrator may also take.

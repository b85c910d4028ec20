=======================
Aoraki-AWB release 1.7
=======================

1. The run
==========

Release 1.7 was the first layout of the RTL with the synchronous reset
assertion, the ready and valid ports gated with ``rst_n``, the engine idle
through table accesses and the MBIST status taken only under a later done
(65a8fc0). It was built from a clean clone with ``build/`` linked to a new,
empty folder, started at 05:12 on 2026-12-30 (twelve threads):

::

    git clone <repository> <clone>
    ln -s <new empty folder> <clone>/build
    cd <clone>
    make -j2 final-top NUM_CORES=12

The top's placement stopped twice on the flow's own checks, and the clone
was moved forward each time with no RTL or constraint change:

=========== ======= ============================================================
Start       Commit  End
=========== ======= ============================================================
05:12       65a8fc0 FLW-0931 in placement: ``table_ack`` found no gating cell
                    of the acknowledge beside the table read data, since every
                    one now lies in the west half; fixed in a5b547f (the step
                    leaves ``tbl_ack`` in place then)
05:54       a5b547f stopped in global placement: ``macros.tcl`` no longer
                    found ``gainN_valid``'s register behind its new gate with
                    ``rst_n``, so the four valid registers were left out of
                    the gain regions (FLW-0952); fixed in 8515cc6
06:31       8515cc6 stopped in detailed routing (section 3)
=========== ======= ============================================================

2. Partition
============

The partition's stages ran once, at 65a8fc0, and its files did not change
afterwards. ``make signoff-stats NUM_CORES=3 SIGNOFF_FLAGS=--record`` in the
clone (moved to 7960a42, whose partition files are the same) gave:

::

    SIGNOFF PASS awb_stats: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    figures: ... power_mw=14.953 period_ns=0.8888 setup_slack_ns=0.004459
    hold_slack_ns=0.010355 timed_endpoints=10494 ...

Setup +4.5 ps at SS and hold +10.4 ps at FF, as at ae7ba3f. The mutant
survivors were 11, 15 and 28 of the all set, none of the control set.

3. Top: detailed routing stalled
================================

The top reached global routing at 08:49 (placement done at 06:58, the
tree stage at 08:17). Detailed routing went from 13,447 violations after
its first iteration to 951 after the fifth, and then stayed near 900 while
each iteration took longer (21.5 minutes for the 11th and 23.6 for the
13th, with CPU time equal to elapsed time, so one worker held the rest):

::

    Completing 100% with 911 violations.   (7th)
    Completing 100% with 874 violations.   (10th)
    Completing 100% with 854 violations.   (13th)

It was still in its 14th iteration when the session ended at 11:21, and
the run did not finish. Its report after the 10th iteration puts 848 of
874 violations (shorts, end-of-line keep-outs and spacing on M2 to M5) in
a box of 8 x 8 um at x 194 to 202 um, y 0 to 8 um: the south margin under
partition 2, over the east end of the ``pix2_tdata`` pins.

The cells there were read from the global-route database. The margin's
utilization in 4 um columns reached 91% at x 196 um, against 0.22 or less
inside pipe 2's gain region (x 201.6 to 223.9 um) beside it. The gain
region is a fence, so global placement keeps every cell that is not in its
group out of it. Only the 33 gain registers were in the group. Their
inverters, the port buffers of the ``gain2_data`` pins (which lie inside
the region's span) and the 61 branch buffers of ``gain_branch.tcl`` were
pushed out of the region to its west end, together with the search
engine's own gain registers, their enable logic and the clock buffers,
over the pixel pins. The other pipes show the same heap at a region end
(0.89 at pipe 1, 0.80 at pipe 3), but over no pins.

4. Outcome
==========

No top layout of 65a8fc0 was completed, and nothing of this build was
signed off. The fix follows in 34dd5e7: the port buffer, the gate with
``rst_n``, the inverter and the branch buffers of each gain port join its
register's group, so that detailed placement puts them in the region.
Release 1.8 lays out that commit's RTL, which also gates ``gainN_data``
with ``rst_n``.

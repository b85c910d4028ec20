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

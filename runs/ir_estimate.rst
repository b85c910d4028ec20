=============================================
awb_top: static IR-drop estimate at placement
=============================================

1. Result
=========

The top's power grid was checked against the specification and its static
drop was estimated with ``make ir-estimate-top`` on the placed top, before
the outline is fixed. Both rails stay within the top's share at the
workload's draw and within the 3% bar at 1.25 times that draw. The figures
rest on the SRAMs' stated powers and on typical-only views, so they are
estimates.

The drop per rail is listed below. The partition's own drop, from the M7
over M6 crossings to its cells, is its share of 0.4% and is not part of this
run.

==========  ===========  ==========  ===============  ==================
Rail        Drop         Drop        Drop x 1.25      Limit
==========  ===========  ==========  ===============  ==================
VDD         9.50 mV      1.36%       1.70%            2.0% (top share)
VSS         6.69 mV      0.96%       1.20%            2.0% (top share)
==========  ===========  ==========  ===============  ==================

The worst VDD node is the supply pin of ``u_stats1`` at (147.0, 81.4) um,
and the worst VSS node that of ``u_stats2`` at (201.6, 81.0) um. Both lie
midway up a partition, between the bump rows at 34 um and 84 um, where
every partition hangs its whole draw on the M7 straps. Static drop is
linear in current, so the column at 1.25 times the draw is the first scaled
by 1.25. Adding the partition share at that draw (0.5%) gives 2.20% against
the 3% bar.

2. Power grid
=============

The grid was read back from the placed database. Every item below matches
the specification's power grid section.

=============================  =============================================
Item                           Measured
=============================  =============================================
M1, M2                         Rails at 0.54 um
M5, M6                         Straps at 5.4 um, as in the partitions
M7                             32 straps a rail, 0.544 um at 10.8 um pitch
M7 over the partitions         4 V6 arrays on each of the 28 M6 straps a
                               rail of every partition
M7 to M8                       544 (VDD) and 576 (VSS) V7 arrays
M8, M9                         1.6 um straps at 12.5 um, four a rail per
                               50 um bump pitch
V6 and V8 cut pitch            0.34 x 0.08 um and 0.114 um
=============================  =============================================

The M7 straps of both rails take 1.73 um of every 10.8 um, which leaves 84%
of the M7 tracks to the gains.

3. Model
========

The sources and loads of the estimate are listed below.

=============================  =============================================
Item                           Value
=============================  =============================================
Corner                         Typical, 0.70 V
Bumps                          7 x 4 on a 50 um grid centred on the die,
                               14 VDD and 14 VSS as a checkerboard
Source points                  Every M9 node of the rail under a 16 um pad
Top cells                      5.10 mW (``report_power``, default activity)
SRAMs                          4 x 1.5 + 1.5 + 2.0 = 9.5 mW
Partition                      12.44 mW each (cells 2.84 mW, banks 9.6 mW)
Total                          64.3 mW
=============================  =============================================

Cell power is read at the default activity of ``report_power`` (0.1 on the
inputs, propagated), with the macros' power views (no internal power) and
M8 and M9 resistances from the extraction rules (``set_layer_rc`` 8.4e-3 and
8.9e-3). Each SRAM is added at its stated figure, each partition at its own
session's estimate, spread over the partition's M6 pins.

The power analysis does not apply the SDC's case analysis, so ``scan_en``
and ``test_mode`` are given zero activity. Left at the default, ``scan_en``
switched every scan multiplexer of the stitched chains, and the partition's
cells read 17.7 mW instead of 2.8 mW. A flat activity of 0.1 on every net
gives 4.3 mW a partition, which would raise the total by about 9%.

4. Not modelled
===============

The activity is the default, not the four-pipe workload, and the clock nets
have no tree yet, so clock power is mostly missing. The run was made on the
stitched top placed on the partition's placed abstract. The bump and package
resistance, current density and the partition's internal grid are left out.
The bump grid is assumed centred on the die. A first trial with a 6 x 4
grid (12 bumps a rail), before stitching, read 1.21% and 0.87%, against
1.39% and 0.98% for the 7 x 4 grid on the same database, so the figure moves
by a few tenths of a percent with the grid's alignment. The SRAM figures are
typical-only.

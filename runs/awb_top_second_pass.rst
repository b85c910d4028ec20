==============================================
awb_top: second pass to global route, open
==============================================

1. Starting point
=================

The first full sign-off of the top (``runs/awb_top_signoff.rst``) failed on
setup (-263.0 ps in the gain product), port-register skew, slew, IR drop,
one short, and three logic checks. This pass changed the placement of the
gain arithmetic, the hold repair after the tree, the timing of the
``cfg_clk`` gate, the grid at the partition edges and the IR sources, and
took the top again from the floorplan to global routing in three
placements. All slack figures below are from sessions with one corner
loaded, on the functional SDC, with placement or global-route parasitics
as stated.

2. Logic checks
===============

The gate-level run failed ``ready_advances`` from random starts because the
top testbench raised ``clk`` at time 0. At that edge the reset synchronizer
of the netlist had not yet been cleared by ``rst_n``, so the partitions saw
their reset released from a random state. The first edge now comes half a
period later. The partition ``scan_in`` pins, which the stitch moves from
the top ports to the lockup latches, are held at 0 under ``[[inserted]]``
for the comparison, as a partition reads them only with ``scan_en`` high.
On the previous top build these checks then read as follows.

=========  ======================================================  ======
Check      Result                                                  Before
=========  ======================================================  ======
gatesim    24 of 24 runs pass on both netlists                     FAIL
rtl        4,935 of 4,935 registers, 1,262 macro inputs proved     FAIL
equiv      4,899 of 4,899 registers, 1,262 macro inputs proved     FAIL
=========  ======================================================  ======

The 32 register bits of ``u_fft2d`` that the rtl check listed before were
the twiddle table, which synthesis turns into a ROM with its address
register folded in, so the next-state compare paired them one cycle apart.
The check's optimised reading of the RTL proves them once the scan pins
are held.

3. Power grid and IR sources
============================

The worst VSS node of the first sign-off (37.4 mV, 5.34%) lay on the rail
of the first placed row above ``u_stats1``. With a four-row halo round the
partitions, the edge of the top grid fell exactly on that VSS rail, which
then had no via stack to M5 across the partition's width. The halo is now
three rows north and south. The IR sources also put one point on each M9
strap level with its bump, which the specification does not model: a bump
is fed over its whole pad. The generator now puts nine points along each
strap over the pad, and M8 and M9 moved to a 10 um pitch placed from the
bump grid, so that every pad covers two straps of each rail.

The first layout's grid was rebuilt each way and signoff's own ir scripts
were run on it. The last row was also confirmed with ``signoff run --only
ir`` on a configuration whose sources pointed at the regenerated file.

=====================================  ==========  ======  ======
Grid                                   Sources     VDD     VSS
=====================================  ==========  ======  ======
As built (first sign-off)              1 a strap   2.18%   5.34%
Halo three rows                        1 a strap   2.18%   2.96%
Halo three rows, M8/M9 at 10 um        1 a strap   1.74%   2.84%
Halo three rows, M8/M9 at 10 um        over pad    1.10%   1.48%
=====================================  ==========  ======  ======

The top's share is 2.0%. The figures rest on the typical-only SRAM views
and on the first layout's placement, so they are estimates until the new
layout is routed and signed off.

4. Gain arithmetic
==================

The gain calculation and smoothing lie between the peak search in the
north strip and the gain registers in the south margin, and global
placement spread them down the west column. An inclusive region for their
cells in the south-west corner stopped global placement: the region's
overflow stayed at 0.93 to 0.96 for 200 iterations and the placer reported
divergence (GPL-0307). The cells are therefore gathered after global
placement (``flow/awb_top/gain_region.tcl``): their registers and the logic
cones that feed only them are ranked by y into the rows of a 45 x 36 um box
and by x along each row, and detailed placement legalizes them. A first
version that took every cone cell also moved reset and enable buffers
shared with other units, and placement repair stopped at -123 ps with
1,649 failing endpoints. It was stopped, and only cells whose loads all lie
in the set are now taken.

=====================================  =========  =========  ==========
Box, density                           Cells      Setup WNS  Setup TNS
=====================================  =========  =========  ==========
None, 0.70 (8c6899b)                   n/a        -191.2 ps  -1,115 ps
South-west corner, 0.60                5,841      0.0 ps     0.0 ps
West end of the north strip, 0.60      5,538      -15.7 ps   -152.6 ps
South-west corner, 0.70                5,500      +0.7 ps    0.0 ps
=====================================  =========  =========  ==========

These are the flow's figures after placement repair, at SS with ideal
clocks. After the tree, the registers in the south-west box came up to
208 ps after the core mean (750 to 843 ps against 635 ps), so the box was
tried at the west end of the north strip. Global routing of both trees at
density 0.60 then left far more overflow than the first pass (section 8),
and the last run went back to the south-west box at density 0.70.

5. Hold after the tree
======================

With both corners loaded, ``cfg_clk``, which is generated on the gate after
the tree, takes its slow latency up to the gate at the fast corner too. The
flow therefore no longer repairs hold between ``core_clk`` and ``cfg_clk``,
nor on port paths, and ``flow/awb_top/hold.tcl`` repairs them after the
tree in four sessions of one corner and mode each. On the tree of the
north-strip box the sessions read as follows.

=======  ======  ===========  ===========  ===========
Mode     Corner  Hold before  Hold after   Cells added
=======  ======  ===========  ===========  ===========
func     SS      -119.8 ps    +10.2 ps     333
shift    SS      +26.2 ps     +26.2 ps     0
func     FF      -41.2 ps     +10.0 ps     481
shift    FF      +10.2 ps     +10.2 ps     0
=======  ======  ===========  ===========  ===========

The flow's own repair in the same run added 1,620 hold buffers on the
remaining paths, against 5,040 in the first pass. On the last tree (south-
west box, density 0.70) the sessions took func SS from -70.7 to +12.2 ps,
func FF from -58.5 to +10.0 ps and shift FF from -47.8 to +10.0 ps.

6. The cfg_clk gate
===================

On both placements at density 0.60 the tree builder split the ``cfg_clk``
gate and built a copy, ``clone_1_u_clock_div.u_cfg_gate.u_icg``, next to 1,324 of
the 1,456 ``cfg_clk`` registers (``Clock net "clonenet_1_cfg_clk" has 1324
sinks``). The SDC defined ``cfg_clk`` on the original gate only, so those
registers were timed as ``core_clk``, at half their period, and the flow's
repair read -407 ps on the AXI4-Lite write registers. Holding the gates
with ``dont_touch`` stopped the tree builder (ODB-0370) and then the
repair of the gate's enable net (RSZ-3006). Merging the copy back after
the tree hung the copy's subtree on a long wire from the original gate,
which put 550 ps of skew into ``cfg_clk``. The SDC now defines ``cfg_clk``
on every copy of the gate, and a copy stays where the tree builder put it.
Each copy has the gate's own enable, so the logic is unchanged. The last
placement (density 0.70) got no copy.

7. Port-register leaves, tried and not kept
===========================================

The port budgets count from the mean clock arrival, and the registers on
port paths must lie within 44.4 ps of it. After the tree the gain
registers in the south margin arrive at 660 to 736 ps against a core mean
of 602 ps at SS. A script drove each late leaf buffer of a port register
from one of its ancestors, one level a round. In six rounds it moved 31
leaves and brought most gain registers to 594 to 619 ps, but four leaves
hung from the clock input's own buffer could not move and stayed 104 ps
late, and the repair after it read -400 ps, with the extra loads on the
upper tree nets among the suspected causes. The script was not kept. The
skew at the port registers stays open.

8. Tree and global route
========================

After the tree of the north-strip box, with one corner a session and
placement parasitics, setup read -121.5 ps at SS
(``u_search.u_fft2d.s3_a_re[4]``, TNS -20.3 ns) and hold +20.8 ps at SS
and +10.0 ps at FF. Its global route left far more overflow than the first
pass, in the north strip over and beside the FFT buffers, and the smoothed
gains from the box to the search controller's gain registers read
-409.5 ps with global-route parasitics. Global routing of the
south-west box's tree at density 0.60 (15,922 gcells) showed that the
density, which spread the engine between the FFT buffers, and not the box
was the main cause, so the last run went back to 0.70. Its route::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1220346        224683           18.41%             4 /  1 / 824
   M4             1177620        191651           16.27%             4 /  0 / 2329
   M6              807639        149356           18.49%             4 /  0 / 1005
   Total          6723459        879263           13.08%            14 /  5 / 4177

After the tree of the last run, setup reads -237.0 ps at SS and -49.7 ps at
FF before the hold stage. With global-route parasitics the worst setup
paths at SS end on SI pins of scan flops (``u_fft2d.s2_w_re[7]/SI``,
-387.7 ps, and ``u_axil_regs`` on ``cfg_clk``, -366.1 ps), which the
functional mode times at speed because the kit's scan flops carry the SI
check without an SE condition, and on pixel inputs of ``u_stats0``
(-289.4 ps). Hold reads -72.8 ps at SS and -128.3 ps at FF with global-route
parasitics, on ``u_gain_calc.chroma`` and on ``pix2_tready`` and
``gain3_data`` outputs.

=========================================  ==========  ==========  ========
Stage                                      Setup WNS   Hold        Overflow
=========================================  ==========  ==========  ========
First pass, tree (8c6899b)                 -312.1 ps   +1.5 ps     n/a
First pass, global route                   n/a         n/a         3,274
North-strip box, 0.60, tree and hold       -121.5 ps   +10.0 ps    n/a
North-strip box, 0.60, global route        -409.5 ps   -90.2 ps    18,934
South-west box, 0.60, global route (tree)  n/a         n/a         15,922
South-west box, 0.70, placement            +0.7 ps     -10.8 ps    n/a
South-west box, 0.70, tree and hold        -237.0 ps   +10.0 ps    n/a
South-west box, 0.70, global route         -387.7 ps   -128.3 ps   4,177
=========================================  ==========  ==========  ========

Detailed routing of the last run (``make final-top``) went from 16,669
violations after its first iteration to 246 after the fourth, 43 after the
14th and 35 after the 29th, about 55 minutes in, and was stopped there to
land this record, so the second pass has no final database, GDS or
sign-off run yet.

Slack after the tree is from the flow's hold stage (one corner a session,
placement parasitics). The south-west box's route at density 0.60 was a
global route of its tree database in a session of its own, with the
platform's layer adjustments, and has no slack figure.

9. Next fixes
=============

- Scan paths in the functional modes: the SI checks of the scan flops are
  timed at speed with ``scan_en`` held low. Either the chains are kept
  short enough for the core clock, or the SI pins are cut in the
  functional modes with the same structural proof as the partition
  ``scan_in`` pins (``scripts/scan_in_isolation.tcl``) extended to the
  top's flops.
- The north strip: the FFT buffers and the bias map block M2 to M4 over
  42 of the strip's 60 um, so east-west wiring of the engine crowds the
  band below them. The macros should move out of the strip's middle or
  stand together.
- The port registers: the gain registers need their own leaves, driven
  from a tree level that matches the mean, with the upper net isolated by
  a buffer rather than loaded directly. The partitions' clock pins and the
  pixel inputs need the same care.
- Hold after global routing: the hold stage runs on placement parasitics,
  and global routing moves hold by up to 130 ps on long gain and port
  wires, so it should run again after routing as an ECO.
- The first layout's logic-check, grid and IR results above are to be
  confirmed on the next routed top.

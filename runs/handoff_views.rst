======================================
Hand-off views of the routed levels
======================================

1. Views
========

``make handoff`` writes the SoC views of ``awb_stats`` and ``awb_top`` into
``build/handoff/LEVEL/`` with ``scripts/handoff_views.tcl``. The views below
were written from the routed layouts of commit ee172f2 (the M2 to M7 top,
which is not signed off) and the sign-off output of the same build. The
make rule ``handoff-views`` was run on a build tree that links to those
files. Sizes are
in MB.

====================  ==========  ==========  =============================================
File                  awb_stats   awb_top     Content
====================  ==========  ==========  =============================================
LEVEL.gds             16.1        91.8        layout, partitions merged into the top
LEVEL.lef             0.07        0.11        abstract, blockages up to M6 (M7 at the top)
LEVEL_SS.lib          0.35        0.47        timing model, functional mode, SS
LEVEL_TT.lib          0.35        0.47        timing model, functional mode, TT
LEVEL_FF.lib          0.35        0.47        timing model, functional mode, FF
LEVEL.v               1.25        4.82        netlist without fill, tap and decap cells
LEVEL_physical.v      2.71        15.8        netlist with every cell and the supplies
LEVEL_SS.spef         15.9        78.0        sign-off extraction (also _TT and _FF)
LEVEL_func.sdc        0.18        0.64        functional constraints, in ps and fF
LEVEL_shift.sdc       0.18        0.30        scan shift constraints
LEVEL_mbist.sdc       0.18        0.64        MBIST constraints
====================  ==========  ==========  =============================================

The netlists are byte for byte the ones that sign-off read
(``layout/final.v``). The partition's models equal, line for line, the views
that the top was built and signed off on (``build/awb_stats/views``), and
the func and mbist SDCs hold the same constraints as sign-off's
``effective.sdc`` of each mode (sign-off writes ns, the views ps). In shift
the top's port delays refer to another register near the mean clock arrival
(``u_search.zone_sum[40]`` against ``u_search.gain_data[191]``). The
kit's RAMs have no layout, so their cells in both GDS files are empty.

2. Parasitics and timing models
===============================

The SPEF and the models come from ``parasitics/SS.spef``, ``TT.spef`` and
``FF.spef`` of each level's ``signoff run``, because sign-off and flat
timing judged the block on those files. ASAP7 has one extraction corner, so
the three files are equal, and they equal the flow's ``6_final.spef`` but
for the date line. A session fails when a net with loads has no parasitics
in the file. The views are written again on every ``make handoff``, so
that no date decides whether they follow the layout.

Each corner runs in an OpenROAD session of its own, with the functional SDC
read without ``set_driving_cell``. The top's models read the partition's
hand-off model of the same corner. Sessions took these times with four
threads:

=========  =========  =======  =======  ============================
Level      SS         TT       FF       each mode's SDC (SS)
=========  =========  =======  =======  ============================
awb_stats  13.5 s     12.4 s   11.4 s   10.2 to 11.4 s
awb_top    37.8 s     28.6 s   29.6 s   25.9 to 28.6 s
=========  =========  =======  =======  ============================

The SS session also writes the abstract and the netlists. The whole rule
took 3 min 45 s, copies included.

3. Tool behaviour met
=====================

Three properties of ``write_timing_model`` shaped the script.

Read after the SPEF, the SDC's ``set_load 10`` stays in the reduced nets,
and the model counts it again on its own load axis. The partition's
``bist_done`` clock-to-output at SS read 368.0 ps at the first load index
against 339.1 ps with the SDC read first, which ``report_checks`` confirms
(19.5 fF on ``output183/Y`` with the load reset to 0, against 9.5 fF). The
SDC is now read before the SPEF.

The model keeps only arcs whose clock has a port. ``cfg_clk`` is generated
on the gate in ``awb_clock_div``, so the first top model held no arc on
any AXI4-Lite port. The script now deletes generated clocks before the model
is written, and their registers are timed from ``clk`` through the gate.
The model then has 374 setup and 209 clock-to-output arcs, against 305 and
170. The arcs are relative to ``clk`` at the port, and the SoC
must time these ports against every second rising edge, as ``cfg_clk``
does.

A clock-to-output arc carries one delay, the latest arrival, and the model
carries no derate. Section 4 gives what this costs.

4. Comparison with flat timing
==============================

The top's SS and FF models were compared with flat timing of the same
layouts in OpenSTA (both netlists, the top's SPEF, the partition's SPEF on
each copy, two minutes a corner). Each port was given a delay of 0 against
the edge of ``clk`` or ``tck``, and ``cfg_clk`` was deleted as in the
model, because a port delay against the generated clock starts at its
source latency (219 ps at SS). An input's setup figure is the capture
period less uncertainty and slack, its hold figure the negated hold slack
less uncertainty, and an output's figure is its arrival. The flat run was
made twice, once with the sign-off SDC's derates, driving cells and 10 fF
loads, and once bare, which is what the model describes. The model's
output tables were read at 10 fF and at 0 fF. Figures are in ps, and
differences are the model's figure less the flat one.

===============  =======  =======  ========  =======  ==========  ==========
Port             Check    Model    Flat      Flat     Model less  Model less
                                   sign-off  bare     sign-off    bare
===============  =======  =======  ========  =======  ==========  ==========
SS
pix0_tdata[0]    setup    -351.4   -347.1    -370.6   -4.3        +19.2
pix0_tdata[0]    hold     405.2    467.1     425.9    -61.9       -20.7
pix2_tvalid      setup    -353.9   -321.3    -355.4   -32.6       +1.5
cfg_phase        setup    -299.2   -244.7    -299.2   -54.5       0.0
cfg_phase        hold     467.9    532.8     467.9    -64.9       0.0
s_axil_wdata[0]  setup    -367.7   -342.4    -367.7   -25.3       0.0
s_axil_wdata[0]  hold     428.7    469.7     428.7    -41.0       0.0
tdi              hold     26.7     67.7      26.7     -41.0       0.0
pix0_tready      out max  1427.4   1541.0    1431.1   -113.6      -22.8
pix0_tready      out min  1427.4   1196.0    1218.6   +231.4      +189.7
gain0_data[0]    out max  1224.9   1303.5    1199.8   -78.6       -0.1
gain0_data[0]    out min  1224.9   1121.3    1144.9   +103.6      +54.8
s_axil_rdata[0]  out max  760.9    816.0     755.4    -55.1       +1.3
s_axil_rdata[0]  out min  760.9    700.3     716.9    +60.6       +39.8
FF
pix0_tdata[0]    setup    -225.1   -219.4    -233.8   -5.7        +8.7
pix0_tdata[0]    hold     251.7    283.1     260.7    -31.4       -9.0
cfg_phase        hold     345.2    382.5     345.2    -37.3       0.0
s_axil_wdata[0]  hold     261.4    284.0     261.4    -22.6       0.0
tdi              hold     9.2      32.5      9.2      -23.3       0.0
pix0_tready      out max  733.8    790.1     734.0    -56.3       -10.3
pix0_tready      out min  733.8    645.4     660.2    +88.4       +63.5
gain0_data[0]    out min  699.4    647.8     663.8    +51.6       +24.2
s_axil_rdata[0]  out min  433.0    401.8     411.4    +31.2       +19.9
===============  =======  =======  ========  =======  ==========  ==========

Over all 21 inputs and 15 outputs compared, the differences from the bare
flat run fall in these ranges:

=============================  ================  ================
Paths                          SS                FF
=============================  ================  ================
inputs to the top's registers  0.0               0.0
pixel inputs, setup            +1.5 to +24.6     -0.7 to +11.3
pixel inputs, hold             -23.3 to -3.2     -13.2 to +0.4
pixel ready, out max           -23.0 to -22.8    -12.6 to -10.3
other outputs, out max         -6.9 to +5.2      -2.9 to +3.1
every output, out min          +29.1 to +189.7   +16.9 to +63.5
=============================  ================  ================

Paths inside the top agree exactly. Paths through a partition are timed in
the model from the partition's scalar arcs, which take an ideal slew at its
clock pin, so the partition's clock arrives about 20 ps early at SS and 10
ps at FF. The model then asks too little hold at the pixel inputs and shows
``pix*_tready`` too early. The output minimum is the latest arrival, so
the SoC's hold checks on the block's outputs come out 17 to 64 ps
optimistic at FF (190 ps on ``pix0_tready`` at SS). The sign-off columns
differ further by the 5% derate and the BUFx2 drivers, which the model
leaves to the SoC's own SDC. The model's figures through the RAMs rest on
their typical views and are estimates.

5. Checks seen to fail
======================

The top's SS session was given the partition's SPEF in place of its own and
stopped (make exit 2)::

    Error: handoff_views.tcl, 78 61050 pins have no parasitics in .../awb_stats/parasitics/SS.spef, first cfg_phase

A first version of the rule also stopped make when a sign-off SPEF was
older than the level's ``final.odb``. That test went by dates, not
content, and was taken out; the parasitics check above is the one that
holds.

The abstracts and the six models were read back into OpenROAD without
error. The hand-off func and shift SDCs, read on the hand-off netlists and
SPEFs at SS, gave the flat setup WNS of sign-off's flat run (-985.7 ps and
+344.2 ps).

6. Not checked
==============

``make handoff`` itself was not run, since it starts the final stages of
the build. The TT models and the partition's own models were not compared
with flat timing. No Liberty for the shift or MBIST mode was written, so
shift timing at the SoC rests on the netlist and its SDC. The views were
read by OpenROAD and OpenSTA only, and the GDS files are the ones that
sign-off checked, not checked again.

On the layout of the fourth pass (the files of c1579d7), ``make
handoff-views`` built every view of both levels in 4.0 minutes with four
threads; the top's three SPEF files are 74.5 MB each and its GDS 92.0 MB.
The Liberty comparison with flat timing above was not repeated on that
layout.

7. Views of release 1.0
=======================

``make handoff NUM_CORES=4`` ran in the release build after ``make
signoff`` (``runs/release_1.0.rst``) and built every view of both levels
in about 4.5 minutes (``make`` exit 0). Sizes in MB:

====================  ==========  ==========
File                  awb_stats   awb_top
====================  ==========  ==========
LEVEL.gds             16.1        100.5
LEVEL.lef             0.07        0.11
LEVEL_SS/TT/FF.lib    0.35        0.47
LEVEL.v               1.25        5.32
LEVEL_physical.v      2.71        16.8
LEVEL_SS/TT/FF.spef   15.9        85.3
LEVEL_func.sdc        0.18        0.63
LEVEL_shift.sdc       0.18        0.30
LEVEL_mbist.sdc       0.18        0.63
====================  ==========  ==========

The top's SS and FF models were compared with flat timing of the release
layout by the method of section 4 (the same probe script, with the
release build's sign-off netlists and SPEFs, ``cfg_clk`` deleted, 21
inputs and 15 outputs). Differences, the model's figure less the flat
one, in ps:

=============================  ================  ================  ================  ================
Paths                          SS, bare          FF, bare          SS, sign-off      FF, sign-off
=============================  ================  ================  ================  ================
inputs to the top's registers  0.0               0.0               -83.0 to -6.1     -43.4 to -8.4
pixel inputs, setup            +3.0 to +25.3     +0.7 to +11.9     -19.7 to +12.0    -14.7 to +0.4
pixel inputs, hold             -24.1 to -4.9     -13.5 to -1.2     -93.4 to -71.6    -47.6 to -33.8
pixel ready, out max           -26.5 to -24.1    -12.9 to -10.9    -110.9 to -108.8  -54.6 to -52.4
other outputs, out max         -19.3 to +3.8     -8.9 to +2.4      -104.7 to -45.9   -56.7 to -24.3
every output, out min          +3.9 to +54.2     +2.9 to +23.2     +13.3 to +65.4    +9.2 to +35.4
=============================  ================  ================  ================  ================

As on the ee172f2 layout, the paths inside the top agree exactly with the
bare flat run, and the paths through a partition differ by the partition's
ideal clock-pin slew in its scalar arcs (about 25 ps at SS, 12 ps at FF on
``pix*_tready``). The output minimum, which the model gives as the latest
arrival, is now 3 to 54 ps optimistic for the SoC's hold checks against
up to 190 ps on ee172f2 at SS; the cause of that change was not traced.
The sign-off columns differ further by the 5% derate and
the BUFx2 drivers, which the model leaves to the SoC's own SDC. The TT
models were not compared.

8. Views of release 1.3
=======================

``make handoff NUM_CORES=4`` ran in the release 1.3 build
(``runs/release_1.3.rst``) after its remaining sign-off steps, at 02:54 on
2026-12-29, while two round trials shared the machine, and built every
view of both levels in 9.8 minutes (``make`` exit 0, both ``done`` lists
written). Sizes in MB:

====================  ==========  ==========
File                  awb_stats   awb_top
====================  ==========  ==========
LEVEL.gds             16.1        98.2
LEVEL.lef             0.07        0.11
LEVEL_SS/TT/FF.lib    0.35        0.47
LEVEL.v               1.25        5.11
LEVEL_physical.v      2.71        16.5
LEVEL_SS/TT/FF.spef   15.9        82.5
LEVEL_func.sdc        0.18        0.63
LEVEL_shift.sdc       0.18        0.31
LEVEL_mbist.sdc       0.18        0.63
====================  ==========  ==========

The comparison with flat timing of section 4 was not repeated on this
layout; the figures of section 7 (release 1.0) are the latest such
comparison.

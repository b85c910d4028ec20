========================
Aoraki-AWB Design Review
========================

1 Plan
======

The plan of Aoraki-AWB was checked against the requirements before design
work by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Only faults that could be shown with a
failing case were kept, and the plan was then fixed. The faults are listed
below with their fixes. Each row lists its covering test, and whether that
test has passed is recorded in the runs table, because the runs are not
complete yet.

+-----+--------------------------------------+-------------+--------------------------------------+------------------------+
| No. | Failing case                         | Severity    | Fix                                  | Covered by             |
+=====+======================================+=============+======================================+========================+
| 1   | Five beats in a row, each with its   | High        | Bins and the conflict flag are       | awb_stats_tb           |
|     | two pixels in two bins of one bank.  |             | formed in cycle 2, arbitration is in | split_pairs            |
|     | Every split held cycles 0 to 3, so   |             | cycle 3, and the masked write goes   |                        |
|     | the fifth beat reached the arbiter   |             | into the RAM straight from the       |                        |
|     | four cycles late and its second bin  |             | adder. The bound is 6 + 3 + 1 = 10   |                        |
|     | was written 13 cycles after          |             | cycles. The offsets reset so that    |                        |
|     | acceptance. Gray on a bin corner     |             | gray is at a bin centre.             |                        |
|     | made such pairs common.              |             |                                      |                        |
+-----+--------------------------------------+-------------+--------------------------------------+------------------------+
| 2   | Bins (0,0) and (2,0) share bank 0,   | High        | The memory must return the stored    | awb_stats_tb lanes     |
|     | address 0, in lanes 0 and 2. An      |             | value on masked-off bits and X only  |                        |
|     | update of (0,0) wrote the word on    |             | on written bits, stated as a         |                        |
|     | the edge on which an update of (2,0) |             | requirement in the Aoraki-AWB        |                        |
|     | read it. The read was undefined and  |             | Integration Notes, section 2. The    |                        |
|     | lane 2 was written back from it.     |             | bank model follows it. Forwarding    |                        |
|     |                                      |             | covers the same bin only.            |                        |
+-----+--------------------------------------+-------------+--------------------------------------+------------------------+
| 3   | The master rose on odd core edges    | High        | The input cfg_phase from the SoC     | awb_top_tb phase       |
|     | and cfg_clk on even ones, depending  |             | divider enables the clock gate that  |                        |
|     | on the reset release. AWVALID        |             | makes cfg_clk, so the edges coincide |                        |
|     | launched at 0.889 ns with its 890 ps |             | with the master.                     |                        |
|     | arrived after the capture edge at    |             |                                      |                        |
|     | 1.778 ns, and timing analysis        |             |                                      |                        |
|     | assumed one phase.                   |             |                                      |                        |
+-----+--------------------------------------+-------------+--------------------------------------+------------------------+
| 4   | A frame starting between writes of   | Medium-high | Per-pipe shadow registers with a     | awb_top_tb commit,     |
|     | the last line and the y split got    |             | commit taken at the next first beat. | awb_top_tb tables      |
|     | the new height with the old split. A |             | A hold bit with an idle status for   |                        |
|     | filter reload cut by a frame end     |             | table loads, SLVERR outside the      |                        |
|     | after 600 of 1,024 writes gave one   |             | hold, and each RAM word written when |                        |
|     | search a mixed filter.               |             | its last part arrives.               |                        |
+-----+--------------------------------------+-------------+--------------------------------------+------------------------+
| 5   | The sensor restarted after 500 of    | Medium      | A first beat before the configured   | awb_stats_tb frames    |
|     | 1,080 lines. No frame end was seen,  |             | end is an error. It is counted, the  |                        |
|     | so the next frame added its counts   |             | banks are cleared (128 cycles with   |                        |
|     | to the partial histograms.           |             | pix_tready low) and the new frame is |                        |
|     |                                      |             | counted from zero.                   |                        |
+-----+--------------------------------------+-------------+--------------------------------------+------------------------+
| 6   | With every pixel dark, normalization | Medium      | Normalization by the sum of the bins | awb_stats_tb extremes, |
|     | by the pixel count divided by zero.  |             | read. Zones below MIN_SUM are left   | awb_stats_tb frames,   |
|     | A skipped frame raised hist_done,    |             | out, the rest weighted by their      | awb_top_tb wrap        |
|     | got a search of empty banks and held |             | sums, and no gain pulse is sent when |                        |
|     | them long enough to skip the next    |             | none qualifies. A skipped frame      |                        |
|     | frame. Saturated bins normalized to  |             | raises no hist_done.                 |                        |
|     | a sum far below one.                 |             |                                      |                        |
+-----+--------------------------------------+-------------+--------------------------------------+------------------------+
| 7   | With four pipes ending together the  | Low         | The minimum blanking is derived from | awb_top_tb blanking    |
|     | last pipe held its histograms for 15 |             | the measured zone cycles as 15 Z +   |                        |
|     | zone searches and one read, 210,256  |             | 1,000 cycles, 211,000 at 14,000 a    |                        |
|     | cycles at 14,000 a zone plus the     |             | zone.                                |                        |
|     | handover. At the stated 210,000 its  |             |                                      |                        |
|     | next frame was skipped.              |             |                                      |                        |
+-----+--------------------------------------+-------------+--------------------------------------+------------------------+
| 8   | A 16 um pad on a 50 um checkerboard  | High        | Shares of 2.0% at the top and 0.4%   | The floorplan IR-drop  |
|     | gives each rail one bump per 5,000   |             | in a partition. Wide M8 and M9       | estimate and the ir    |
|     | um2, twice the area per bump of the  |             | straps at a pitch tied to the bumps, | check of the sign-off  |
|     | kit reference. Scaled, the top drop  |             | each bump modelled over its pad, a   | run (recorded under    |
|     | was about 2.7% at 1.6 W/mm2 against  |             | drop estimate on the first           | runs/)                 |
|     | a share of 1.9%. The SRAM views also |             | floorplan, and SRAM power views      |                        |
|     | counted clock-pin energy on top of   |             | without internal power.              |                        |
|     | the macro figures.                   |             |                                      |                        |
+-----+--------------------------------------+-------------+--------------------------------------+------------------------+

The recomputed budgets below were found to hold.

============================================ ================================
Budget                                       Figure
============================================ ================================
Partition area                               9,768 um2 at 52.7% utilization
Die                                          342 x 214 um, 1.6:1
Channels                                     10 um
Gain wiring on M7                            About 200 um, about 40 ps
Forwarding loop with SRAM output and derate  About 690 ps
Zone search                                  About 12,800 cycles, target 14,000
Block                                        113,000 cells, 38 macros
============================================ ================================

The bank map is one to one and bins one step apart lie in different banks.
The FFT planes see one read and one write per cycle, and the macro
orientations match the LEF pin edges.

2 Fixed plan
============

The fixed plan was checked again in the same way, and the five cases below
held. They are fixed in the Aoraki-AWB Specification and the Aoraki-AWB
Interface.

+-----+--------------------------------------+-------------+--------------------------------------+------------------------+
| No. | Failing case                         | Severity    | Fix                                  | Covered by             |
+=====+======================================+=============+======================================+========================+
| 1   | Two zones of equal sum peaked at u = | High        | Circular weighted mean about the     | awb_top_tb wrap        |
|     | 31 and u = 1. Their linear mean was  |             | zone with the largest sum, with      |                        |
|     | u = 16, the opposite side of the     |             | differences taken modulo 32 into -16 |                        |
|     | histogram, instead of u = 0 across   |             | to 15.                               |                        |
|     | the modulo-32 wrap.                  |             |                                      |                        |
+-----+--------------------------------------+-------------+--------------------------------------+------------------------+
| 2   | The histograms passed to the top     | High        | The top owns the histograms from the | awb_stats_tb frames,   |
|     | only after the pipeline had drained, |             | acceptance of the last beat. Frames  | awb_stats_tb readout   |
|     | so a first beat in the drain cycles  |             | that start then are skipped, and a   |                        |
|     | started a counted frame in banks     |             | skipped frame never counts as an     |                        |
|     | about to be handed over. A skipped   |             | error or clears the banks.           |                        |
|     | frame cut short by a new first beat  |             |                                      |                        |
|     | counted as an early restart and      |             |                                      |                        |
|     | cleared banks that the top was       |             |                                      |                        |
|     | reading.                             |             |                                      |                        |
+-----+--------------------------------------+-------------+--------------------------------------+------------------------+
| 3   | The plan gave no reset value for the | Medium-high | CTRL.hold resets to 1. Held means    | awb_top_tb tables,     |
|     | hold bit. With hold at 0 after       |             | hold and idle together, and any      | awb_top_tb axil        |
|     | reset, a frame that ended before     |             | table access outside held ends with  |                        |
|     | software had loaded the tables was   |             | SLVERR and changes nothing.          |                        |
|     | searched with undefined              |             |                                      |                        |
|     | coefficients.                        |             |                                      |                        |
+-----+--------------------------------------+-------------+--------------------------------------+------------------------+
| 4   | cfg_phase, an input timed to the     | Medium      | cfg_phase has 400 ps outside the     | awb_top_tb phase, and  |
|     | clock gate, and pix*_tready, an      |             | block and pix*_tready 360 ps, both   | the port budgets of    |
|     | output, had no external budget, so   |             | in the interface and the             | the top sign-off run   |
|     | the SoC and the block could each     |             | constraints. The first top clock     | (recorded under runs/) |
|     | take the whole period.               |             | tree reached the gate 330 ps ahead   |                        |
|     |                                      |             | of the registers, so cfg_phase is    |                        |
|     |                                      |             | now registered before it enables     |                        |
|     |                                      |             | the gate.                            |                        |
+-----+--------------------------------------+-------------+--------------------------------------+------------------------+
| 5   | The partition IR run fed every M6    | High        | M7 supply straps over the partitions | The floorplan IR-drop  |
|     | strap as a source, but the top       |             | connect to every partition M6 strap  | estimate and the ir    |
|     | straps did not reach all of them, so |             | and to M8, with the M7 tracks        | check of the sign-off  |
|     | the partition drop was reported      |             | between them kept for the gains. The | run (recorded under    |
|     | lower than its real feed gives.      |             | partition IR run takes its sources   | runs/)                 |
|     |                                      |             | only at the M7 over M6 crossings.    |                        |
+-----+--------------------------------------+-------------+--------------------------------------+------------------------+

3 Revised top floorplan
=======================

The top floorplan was redesigned from the data flow after the third pass,
with the FFT buffers and the filter spectrum in the east column. Before the
first run of the new floorplan, the revised floorplan and clocking sections
of the Aoraki-AWB Specification were checked independently of the redesign
by working concrete cases through them on the floorplan database: tracks
across the north strip and into the east column, macro pin access, clock
entry and partition latency, the IR feed and the gain path. The faults
below were found and fixed before the run.

+-----+--------------------------------------+-------------+--------------------------------------+------------------------+
| No. | Failing case                         | Severity    | Fix                                  | Covered by             |
+=====+======================================+=============+======================================+========================+
| 1   | The first revision stacked the west  | Medium-high | The west stack stands 26.0 um below  | Global route of the    |
|     | macros up to the core's north edge.  |             | the north edge, so the strip's       | top (runs table)       |
|     | Every net between the north strip    |             | wiring enters over it on M2 to M6.   |                        |
|     | and the engine must enter the band   |             | The entry holds about 1,890 tracks,  |                        |
|     | between the stacks and cannot pass   |             | 55% used in the worst case           |                        |
|     | over u_stats3, which leaves the top  |             | (Aoraki-AWB Specification, section   |                        |
|     | only M7 (vertical). M6 over the      |             | 10.2).                               |                        |
|     | stack and the 4.34 um gap gave about |             |                                      |                        |
|     | 967 tracks, against about 1,040 nets |             |                                      |                        |
|     | with the histogram load placed in    |             |                                      |                        |
|     | the column (107%).                   |             |                                      |                        |
+-----+--------------------------------------+-------------+--------------------------------------+------------------------+
| 2   | The strip's track count took 27.8 M2 | Low         | Recounted: 2,847 tracks and about    | The same global route  |
|     | tracks per um less rails, but M2 has |             | 1,180 nets (41%) at the middle.      |                        |
|     | seven tracks in a 0.27 um row with   |             |                                      |                        |
|     | one under the rail (22.2 per um),    |             |                                      |                        |
|     | and the middle cut left out the load |             |                                      |                        |
|     | bus (183 nets) and the partition     |             |                                      |                        |
|     | offsets (52).                        |             |                                      |                        |
+-----+--------------------------------------+-------------+--------------------------------------+------------------------+
| 3   | The power density of a partition was | Low         | Restated. The drop is measured again | The ir check of the    |
|     | stated over the plan's 9,768 um2,    |             | on the revised floorplan.            | top's sign-off run     |
|     | not the frozen 6,688 um2, which      |             |                                      |                        |
|     | gives 1.44 W/mm2 for the banks alone |             |                                      |                        |
|     | instead of about 1 W/mm2.            |             |                                      |                        |
+-----+--------------------------------------+-------------+--------------------------------------+------------------------+
| 4   | The strip's height was given as      | Low         | 60.2 um throughout, and the script's | None needed            |
|     | about 62 um, 60.2 um and, in the     |             | comment describes the strip as       |                        |
|     | outline script, as holding the RAMs. |             | placed.                              |                        |
+-----+--------------------------------------+-------------+--------------------------------------+------------------------+
| 5   | The gains read back by the AXI4-Lite | Low         | Counted: about 132 nets against      | The same global route  |
|     | registers run along the same south   |             | about 280 tracks at the widest cut.  |                        |
|     | margin as the gains and were not     |             |                                      |                        |
|     | counted.                             |             |                                      |                        |
+-----+--------------------------------------+-------------+--------------------------------------+------------------------+

The cases below held. The band between the stacks holds 3,384 um2 of rows
and the area under the bias map about 2,300 um2, against 5,152 um2 of the
top's cells over the whole die. Each buffer's 139 pins lie at a 0.288 um
pitch on a 42 um edge of 875 M4 tracks, every pin edge faces the band, and
no port lies on the east edge. The farthest SRAM clock pin is no farther
east than the filter spectrum was before. The bumps nearest the east edge
carry about 7 mW against about 11.5 mW in the middle columns, so no new
peak of drop is expected, but VSS stood at 1.93% against 2.0% and is
measured again. The gain box clears the filter's halo, and its longest run,
to pipe 0, is 168 to 190 um over two register stages.

4 Top closure
=============

The misses of the top after the third pass were taken by class. Each is
listed below with its fix and the run that judges it.

+-----+--------------------------------+--------------------------------------+------------------------------------+
| No. | Finding                        | Fix                                  | Closed by                          |
+=====+================================+======================================+====================================+
| 1   | The top floorplan ignored the  | The buffers and filter spectrum      | make final-top from the files of   |
|     | data flow: the FFT buffers,    | stand in two stacks in the east      | c1579d7: 0 gcells of global        |
|     | the bias map and the filter    | column around the engine, the bias   | overflow on M2 to M7 (third pass   |
|     | spectrum stood along the north | map beside the peak search, the west | 8); setup at SS -122.5 ps after    |
|     | edge, so the butterfly's and   | stack lowered 26.0 um for the        | the repair after global routing    |
|     | filter's buses crossed the     | strip's entry, the strip's and       | against the bar of 44.4 ps (open); |
|     | north strip under M1 to M4     | entry's tracks derived (Aoraki-AWB   | signed off -488.4 ps at SS against |
|     | blockages, and the engine was  | Specification, section 10.2),        | -985.7 ps (Aoraki-AWB run record   |
|     | packed at 0.70 into the strip. | density 0.50.                        | of the fourth pass, sections 8 and |
|     |                                |                                      | 9).                                |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 2   | Hold repair broke setup at SS: | A session with both corners loaded   | Same run: setup at SS -196.1 ps    |
|     | the fast sessions buffered     | repairs hold with setup in view, the | before and after the tree's fast   |
|     | paths critical at SS (-347.9   | fast session repairs only ports and  | sessions, -122.5 and -122.6 ps at  |
|     | to -1,009.3 ps).               | crossings and leaves alone nets with | global route; hold passes in every |
|     |                                | too little setup slack at SS for the | mode and corner at sign-off (+8.6  |
|     |                                | hold they lack, shift buffers drive  | ps, was -74.1 ps). Closed.         |
|     |                                | SI pins only, and a report session   |                                    |
|     |                                | at SS closes the stage.              |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 3   | The repair after global        | It runs in the hold stage's slow     | Same run: -312.5 to -122.5 ps at   |
|     | routing was left out at M7.    | session with one corner loaded; the  | SS on global routes, 800 moves, no |
|     |                                | flow's own two-corner repair mixed   | stall. Runs in the build; the bar  |
|     |                                | the corners on the cfg_clk crossings | of 44.4 ps is open.                |
|     |                                | and stalled. Global routes are       |                                    |
|     |                                | resistance-aware.                    |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 4   | The top's clock tree: port     | Targets in the Aoraki-AWB            | Open: port-register skew 162.3 ps  |
|     | registers unbalanced,          | Specification, section 2.1, clock    | at SS, clock-pin slew 139.6 ps at  |
|     | clock-pin slew at TT over 60   | nets on M4 to M7 without a           | TT on one pin; registers beside    |
|     | ps on the tck and cfg_clk      | non-default rule, resistance-aware   | the clock port delayed by latency  |
|     | leaves, clock nets detouring.  | routes.                              | balancing (fourth pass, sections 2 |
|     |                                |                                      | and 9).                            |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 5   | The last-violation round was   | eco.tcl is a stage of make           | Same run: the round ran in make    |
|     | outside the build.             | final-top, extraction in its own     | final-top (func core 642 cells,    |
|     |                                | session, repair with both corners    | func edge 156 cells, FF hold -76.0 |
|     |                                | loaded and the SPEF read for each    | to +8.8 ps before routing), no     |
|     |                                | corner, then ports and crossings at  | EST-0104. Closed as a stage; its   |
|     |                                | FF.                                  | setup repair by sizing is weak     |
|     |                                |                                      | (open under slack).                |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 6   | Flat timing: 32 warnings from  | The cut goes through the pins where  | 0 warnings (09f496c, ee172f2       |
|     | partition scan_in cuts         | they are hierarchical.               | layout); on the c1579d7 layout     |
|     | matching no endpoint.          |                                      | hold passes flat (+12.7 and +8.6   |
|     |                                |                                      | ps), setup fails (-844.2 ps,       |
|     |                                |                                      | open).                             |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 7   | Level checks and routing:      | The FFT buffers moved to the east    | Open: six routing violations (four |
|     | AXI4-Lite and scan-port        | column.                              | M4 spacing at the macro abutments, |
|     | register spreads, one M2       |                                      | two M6 shorts at the edge of       |
|     | spacing violation beside an    |                                      | u_stats3); the port-register       |
|     | FFT buffer.                    |                                      | spreads of the level checks fail   |
|     |                                |                                      | (AXI4-Lite 80.1 ps, scan 321.5 ps  |
|     |                                |                                      | at SS).                            |
+-----+--------------------------------+--------------------------------------+------------------------------------+

5 Fifth pass
============

The fifth pass worked on the misses that the fourth left open. Each change
is listed below with the run that judges it (Aoraki-AWB run record of the
fifth pass). The pass was not signed off.

+-----+--------------------------------+--------------------------------------+------------------------------------+
| No. | Finding                        | Fix                                  | Judged by                          |
+=====+================================+======================================+====================================+
| 8   | The gain registers' port nets  | The nets up to the port buffer are   | Placement of 55bfde8: worst gain   |
|     | also carried the read-back,    | held; the other loads hang from a    | output +156.2 ps at SS (section    |
|     | and its hold delay broke the   | buffer of their own (260 buffers).   | 2). Routed sign-off not yet run.   |
|     | port (output setup -836.5 ps). |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 9   | Hold repair moved its delay    | Every net of a hold path that lacks  | Run C: setup at SS -195.8 ps       |
|     | upstream of a guarded endpoint | the setup margin at SS is held, in   | before and after the fast sessions |
|     | net onto shared nets (finding  | the hold stage and the last-         | after the tree (section 3).        |
|     | 2 reopened).                   | violation round.                     |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 10  | SRAM clocks hung from a far,   | Each tap is chosen by measured       | Run C: FFT buffers 622 to 647 ps   |
|     | late leaf: FFT buffers at      | arrival against the mean of the      | against 636 ps, tree-stage hold    |
|     | 1,001 to 1,082 ps at SS.       | registers that read the SRAM.        | buffers 7,446 to 3,643 (section 5).|
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 11  | Port registers outside 44.4 ps | Late groups moved to an earlier      | Run C: 76.4 to 18.9 ps at SS,      |
|     | of the clock's mean (finding   | branch, early groups given a delay   | 20.8 ps at FF, 0 of 135 over, on   |
|     | 4).                            | buffer, after the tree.              | placement parasitics (section 6).  |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 12  | Routing at the stacked macros  | Four rows between stacked macros; a  | Run C: the M4 violations are gone; |
|     | and the partition edge         | routing blockage along the           | 3 M6 line ends at the blockage's   |
|     | (finding 7).                   | partitions' edges on M2 to M6.       | edge remain (section 8, open).     |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 13  | Global placement's routability | Placing without it packed the south  | Runs C and D: 29 gcells and        |
|     | mode reads the partitions'     | margin (run D, 171 gcells); the mode | -363.3 ps at SS against 171 gcells |
|     | blockage as overflow and keeps | stays on until the margin's capacity | and -784.2 ps (section 7, open).   |
|     | a random inflation.            | is given back.                       |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+

6 Sixth pass
============

The sixth pass routed the fifth pass's layout and worked on what the
route showed. Each change is listed below with the run that judges it
(Aoraki-AWB run record of the sixth pass).

+-----+--------------------------------+--------------------------------------+------------------------------------+
| No. | Finding                        | Fix                                  | Judged by                          |
+=====+================================+======================================+====================================+
| 14  | The keep-outs beside the       | Outer edges moved to the gcell grid; | Run E: 1 marker from the 7th       |
|     | partitions ended inside a      | V6 blocked under the strips; M7      | iteration (was 3); run E2 with V6: |
|     | gcell, so the global router    | blocked over them (section 4 and     | 2 markers, the same via; run E3    |
|     | put M7-to-M6 vias beside them  | 8).                                  | with M7: 0; run H after the round: |
|     | and detailed routing left M6   |                                      | 0, signed off (closed).            |
|     | markers at their edge.         |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 15  | The hold stage and the         | Both scripts apply the list; the     | Run F: -185.8 against -195.8 ps    |
|     | last-violation round ignored   | round's hold repair may use the      | after the tree, hold at FF +6.5    |
|     | the dont-use list (2,253       | kit's hold buffers (section 3 and    | against -3.6 ps at global route,   |
|     | HB4xp67 in run C).             | 5).                                  | but -607.6 against -517.4 ps at SS |
|     |                                |                                      | after routing: the hold stage's    |
|     |                                |                                      | part was not kept (open).          |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 16  | The round's setup repair       | The guard holds nets after the setup | Runs E2 and F2: the round's first  |
|     | stopped on a held net          | repair; no pin swaps.                | session ran through (section 5).   |
|     | (ODB-0372).                    |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 17  | The gain unit's registers are  | A balance of the unit's leaves after | Trial on run E's tree: no earlier  |
|     | clocked 153 ps apart at SS and | the tree was tried and dropped; the  | branch within 40 um of the late    |
|     | up to 143 ps at FF between     | unit needs a tree of its own.        | leaves (section 7). Open.          |
|     | launch and capture, and its    |                                      |                                    |
|     | paths carry the hold buffers   |                                      |                                    |
|     | that break setup.              |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 18  | Detailed routing took hold at  | The round repairs it (section 5).    | Open: see section 9.               |
|     | FF from -3.6 ps on the global  |                                      |                                    |
|     | routes to -122.4 ps.           |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 19  | The round's incremental global | The round routes the whole top again | Run H: three whole-top routes to 0 |
|     | route took the wires off       | from the kept guides when more than  | violations; a func edge session on |
|     | 30,576 of 48,685 untouched     | a twentieth of the wired nets lost   | run H's database routed 31 nets to |
|     | nets of the route stage's      | their wires, and otherwise only the  | 0 in 12.1 min. Closed for routing. |
|     | database, so its detailed      | touched nets (section 11 and 12).    |                                    |
|     | route met 33,967 violations.   |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 20  | The tree stage's scripts       | The scripts release only what they   | Probe on E3's route: 0 of 6,567    |
|     | released every LOCKED cell, so | locked; the round fixes the tap      | moved (68 before). Release build:  |
|     | the tap cells became movable   | cells before its repairs (section    | tap distance met. Closed.          |
|     | and the round moved 70 of them | 12).                                 |                                    |
|     | (56 cells over 30 um from a    |                                      |                                    |
|     | tap).                          |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 21  | The table read crosses the die | table_read.tcl moves the registers   | Run B: path fixed at placement,    |
|     | twice: tbl_rdata and the read  | and multiplexer (run B) or only the  | 283 gcells of overflow; run D: 1   |
|     | multiplexer sit by the macros, | gating by the acknowledge (run D)    | gcell and -217.2 ps at global      |
|     | the acknowledge and            | beside s_axil_rdata, off by default  | route. Open.                       |
|     | s_axil_rdata by the west       | (section 13).                        |                                    |
|     | ports.                         |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+

7 Seventh pass
==============

The seventh pass changed the repair stages and built the release layout
(Aoraki-AWB run record of the seventh pass; Aoraki-AWB release 1.0).

+-----+--------------------------------+--------------------------------------+------------------------------------+
| No. | Finding                        | Fix                                  | Judged by                          |
+=====+================================+======================================+====================================+
| 22  | The repair stages read the SDC | hold.tcl, port_balance.tcl and       | Release build: output setup met    |
|     | before the parasitics, so the  | eco.tcl read it after the            | (run H -268.0 ps), hold in func    |
|     | port budgets counted from a    | parasitics, as sign-off does         | -9.6 ps at SS (run H -170.4 ps).   |
|     | register 278 ps after the mean | (section 2).                         | Closed for the port reference.     |
|     | at SS (probe on run H).        |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 23  | The round repaired the ports'  | Edge sessions at SS and then at FF,  | Round on run H's route: SS hold    |
|     | and crossings' hold at FF      | one corner each (section 3).         | -175.7 to +11.4 ps before routing. |
|     | alone; sign-off found them     |                                      | Release build: -9.6 ps at SS, held |
|     | worse at SS.                   |                                      | nets remain. Open.                 |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 24  | 328 pins over 320 ps after     | Design repair with a 25% slew        | Release build: 33 pins at SS, led  |
|     | routing; the repair sized on   | margin, and again after the setup    | by cfg_clk leaf buffer inputs.     |
|     | global-route parasitics and    | repair (section 4).                  | Open.                              |
|     | before the setup repair.       |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 25  | Run D's detailed route stalled | West stack one row halo further east | Runs J and J2: no overflow at the  |
|     | in the 3.6 um between          | (section 5), not committed.          | corner, but 304 and 476 gcells in  |
|     | ``u_stats3`` and FFT buffer 0. |                                      | the south margin. Open.            |
+-----+--------------------------------+--------------------------------------+------------------------------------+

8 Eighth pass
=============

The eighth pass moved the table read's acknowledge and changed the round's
guards (Aoraki-AWB run record of the eighth pass).

+-----+--------------------------------+--------------------------------------+------------------------------------+
| No. | Finding                        | Fix                                  | Judged by                          |
+=====+================================+======================================+====================================+
| 26  | The table read's acknowledge   | table_ack.tcl moves ``tbl_ack``,     | Placement at SS: -156.1 to -121.0  |
|     | sat in the west beside the     | its carrier cone and its hold loop   | ps, TNS -5,057 to -1,026 ps.       |
|     | AXI4-Lite control and its      | onto the east gating cells after     | Global route: -346.3 to -143.4 ps. |
|     | gating in the east beside      | global placement (section 2).        | The release 1.1 build judges the   |
|     | ``tbl_rdata``: the release 1.0 |                                      | routed result (section 6).         |
|     | miss of -286.6 ps crossed the  |                                      |                                    |
|     | die twice.                     |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 27  | The round's FF edge session    | The FF edge sessions hold every net  | On release 1.0's final database:   |
|     | put two hold buffers on the    | whose SS setup slack is under three  | 10,100 nets held, no change, hold  |
|     | reset trunk (``sync_rst_n`` to | times the worst hold lack plus the   | -39.8 ps (section 3). The release  |
|     | ``u_gain_calc``, -162.4 ps at  | guard (section 3).                   | 1.1 build judges it (section 7).   |
|     | sign-off, +95.8 ps before).    |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 28  | The round's shift sessions     | The shift edge sessions lift the     | On release 1.0's final database:   |
|     | kept the shift case analysis   | case analysis, cut the two ports'    | shift SS hold -44.0 to -9.6 ps     |
|     | on ``scan_en`` and             | own hold, and take the lower of the  | before routing; shift FF -46.9 to  |
|     | ``test_mode`` and saw no       | func and shift setup guards          | -39.8 ps (section 4). Open.        |
|     | ``s_axil_wdata`` to D-pin hold |                                      |                                    |
|     | (-71.6 ps at FF in release     |                                      |                                    |
|     | 1.0).                          |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 29  | Stage stamps hashed file paths | The stamps hash contents alone, and  | Scratch clone: a second make and a |
|     | as well as contents, so a      | a missing file stops make            | copied checkout ran nothing        |
|     | checkout in another folder ran | (section 5).                         | (section 5). Closed.               |
|     | every stage again.             |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 30  | The tree builder pushed        | Not in the release. Placing the      | Release 1.1 probe before the       |
|     | buffers of core_clk's register | branch buffers again after the tree  | round: tbl_rdata clocked at 768.7  |
|     | tree past the partitions to    | (clock_branch.tcl, AWB_CLOCK_BRANCH  | to 968.9 ps at SS against 771.9 ps |
|     | their north and south edges,   | = 2, off by default) was tried in    | at s_axil_rdata, the table read    |
|     | so the branch to the table-    | trials b and c (section 8).          | -296.9 ps. Trial c: tree stage     |
|     | read registers ran down the    |                                      | -215.8 to -73.5 ps, global route   |
|     | partitions' length and up      |                                      | -143.4 to -206.3 ps (TNS -6,264 to |
|     | again and ended in a 177 um    |                                      | -4,063 ps). Open.                  |
|     | wire to one repeater.          |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+

9 Ninth pass
============

The ninth pass made the tree placed again the default (release 1.2) and
tried a balance of the clock trees (Aoraki-AWB run record of the ninth
pass).

+-----+--------------------------------+--------------------------------------+------------------------------------+
| No. | Finding                        | Fix                                  | Judged by                          |
+=====+================================+======================================+====================================+
| 31  | The three clock trees spread   | tree_balance.tcl (AWB_TREE_BALANCE)  | Sign-off of trial f3 in its own    |
|     | the registers' clock arrival   | delays early subtrees to the median; | build (tenth-pass record, section  |
|     | over 280 to 450 ps at SS       | with cfg_clk's tree placed again and | 3): setup -140.1 to -133.7 ps, TNS |
|     | (core_clk 550 to 950 ps,       | its AXI4-Lite registers balanced     | -8.51 to -2.19 ns, hold met at     |
|     | cfg_clk 585 to 940 ps on trial | (trial f2, ninth-pass record,        | every corner (release 1.2: -26.7   |
|     | d), and the worst paths ran    | sections 4 and 5). On by default     | ps at FF), AXI4-Lite spread 127.0  |
|     | from late launches into early  | since the tenth pass; not yet in a   | to 39.8 ps at SS. Open.            |
|     | captures (cfg_min_sum at 915.4 | release.                             |                                    |
|     | ps into zone_timer at 530.2    |                                      |                                    |
|     | ps).                           |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 32  | The round's guard took the     | The func edge session at SS lowers   | Release 1.2: the write address     |
|     | setup slack of the AXI4-Lite   | the list to its slow-corner slacks   | path became the worst, -140.1 ps   |
|     | port paths from a session with | before the shift sessions (eco.tcl,  | at sign-off (not among the         |
|     | both corners loaded (274.6 to  | trial f3; ninth-pass record,         | violations before the shift edge   |
|     | 381.4 ps on the write address  | section 5).                          | sessions). Open.                   |
|     | path), and the shift edge      |                                      |                                    |
|     | session at SS padded that path |                                      |                                    |
|     | with hold buffers.             |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 33  | clock_branch.tcl placed a      | Tree buffers kept out of channels    | Trial h: IR drop VDD 1.12%, VSS    |
|     | register-tree BUFx8 in the     | between blocks narrower than         | 1.26%, passed (trial f3 2.08% on   |
|     | channel between u_stats2 and   | AWB_CLOCK_BRANCH_CHANNEL = 12 um     | VSS); setup -146.8 ps. Open.       |
|     | u_stats3, beside two cfg_clk   | (clock_branch.tcl, trial h; tenth-   |                                    |
|     | BUFx12f of the tree kept as    | pass record, section 4). Not yet in  |                                    |
|     | built, where both rails' worst | a release.                           |                                    |
|     | drops lie.                     |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 34  | The port balance runs at SS    | None yet: balance at each corner, or | Release 1.2: core_clk port-        |
|     | alone; on the tree placed      | at the one with the widest spread    | register skew 45.2, 55.0 and 56.6  |
|     | again the gain1 registers      | (ninth-pass record, section 6).      | ps at SS, TT and FF against 44.4   |
|     | drifted late at TT and FF.     |                                      | ps (release 1.1 met all three).    |
|     |                                |                                      | Open.                              |
+-----+--------------------------------+--------------------------------------+------------------------------------+

10 Eleventh pass
================

The eleventh pass read why trial h's sign-off missed setup by 76 ps more
than its round had read, and where the gain port registers drift late
(Aoraki-AWB run record of the eleventh pass).

+-----+--------------------------------+--------------------------------------+------------------------------------+
| No. | Finding                        | Fix                                  | Judged by                          |
+=====+================================+======================================+====================================+
| 35  | The hold repairs' setup guard  | Each net takes the worst setup slack | Trial h2 (trial h's route, the     |
|     | gave each net the slack of the | at its driver, read from the timer   | round again with the new guard):   |
|     | worst setup path into each     | for every driver (setup_guard.tcl,   | sign-off setup -146.8 to -71.7 ps, |
|     | endpoint only; the round's FF  | write_setup_guard; FLW 1007 stops a  | 117 to 42 endpoints, TNS -5.58 to  |
|     | session put two HB4xp67 (212   | list that reads no slack; record     | -0.89 ns, hold +3.6 ps, IR 1.26%   |
|     | ps at SS) on nets listed at    | sections 2 and 3).                   | (record section 3); release 1.3    |
|     | 161.1 and 281.1 ps, and        |                                      | the same (section 6). Closed.      |
|     | sign-off read -146.8 ps        |                                      |                                    |
|     | through them on trial h.       |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 36  | The port balance reads the     | None in the flow. A balance on the   | Trial h2: gain1 +8.3 ps at the     |
|     | placement estimate, which does | global route (a probe) moved 52      | tree stage, +32.6 ps on the global |
|     | not see the clock nets'        | leaves but spread the AXI4-Lite      | route, +52.0 ps at sign-off        |
|     | detours around the partitions  | registers to 108.3 ps and could not  | (record section 4). Open.          |
|     | (only M7 over them): the east  | add a delay buffer (EST-0104).       |                                    |
|     | half's net to ``wire15191``    | Next: a balance on the routed        |                                    |
|     | takes 93.8 ps at SS routed     | parasitics.                          |                                    |
|     | against 56.8 ps estimated.     |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 37  | Release 1.3's worst path, the  | Clock delay on the capture registers | Trial i, round only: the crossing  |
|     | gain strobes' crossing into    | of failing crossings in the round's  | -71.7 to +26.2 ps, the session's   |
|     | ``gain_count`` (-71.7 ps), is  | func session at SS (capture_delay    | worst -31.4 ps; but one chain      |
|     | launched 158 ps after its      | .tcl, AWB_CAPTURE_DELAY, off by      | overshot its hold bound and two    |
|     | capture on the late gain       | default; record section 7).          | groups are AXI4-Lite port          |
|     | branch.                        |                                      | registers. Open.                   |
+-----+--------------------------------+--------------------------------------+------------------------------------+

11 Twelfth pass
===============

The twelfth pass read the flat hold at the scan inputs and changed the
last-violation round (Aoraki-AWB run record of the twelfth pass).

+-----+--------------------------------+--------------------------------------+------------------------------------+
| No. | Finding                        | Fix                                  | Judged by                          |
+=====+================================+======================================+====================================+
| 38  | Flat timing takes the port     | The round's func sessions time the   | Trial k: flat hold -36.9 to +13.1  |
|     | budgets' reference pin from    | scan inputs 55 ps earlier for hold   | ps at SS and -15.3 to +1.3 ps at   |
|     | the mean over the partitions'  | (AWB_SCAN_IN_HOLD_EXTRA, eco.tcl),   | FF, met (record section 7). Closed |
|     | registers too, 52.1 ps before  | so that the hold repair puts the     | on the trial; not yet in a         |
|     | the top's at SS, so it read    | delay on the chain heads             | release.                           |
|     | hold -36.9 ps from scan_in[2]  | (twelfth-pass record, section 3).    |                                    |
|     | to a chain head's SI pin that  |                                      |                                    |
|     | the top's sign-off read as     |                                      |                                    |
|     | met.                           |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 39  | Capture delay of trial i: it   | Port registers left alone; the       | Trial k: setup at SS -71.7 to      |
|     | delayed two AXI4-Lite port     | bounds (D-pin hold, launch setup)    | -45.4 ps, 42 to 6 endpoints, hold  |
|     | registers, checked its bounds  | read after each cell and a breaking  | met (+9.3 ps); on by default.      |
|     | before each cell and not       | cell taken out; paths within a clock | Open: the three AXI4-Lite rdata    |
|     | after, and took crossings      | taken too (capture_delay.tcl; record | registers it leaves alone.         |
|     | only, while release 1.3's next | section 4). With SI pins in the      |                                    |
|     | paths lose to skew inside      | bound trial j2 stopped gain_count at |                                    |
|     | core_clk.                      | -28.1 ps, so SI hold is left to the  |                                    |
|     |                                | repair.                              |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 40  | Ten pins over 320 ps at SS sat | Driver sizing to 300 ps on the       | Trial k: 10 / 4 / 4 pins to 1 / 0  |
|     | on nets whose single repeaters | extracted parasitics, then a BUFx12f | / 0 at SS / TT / FF (wire14718/A,  |
|     | the repair after global        | halfway on each single-load net      | 330.7 ps at SS, not read by the    |
|     | routing sized on global-route  | still over, placed on the L-paths or | round). Open.                      |
|     | parasitics; sizing on the      | guides clear of the blocks           |                                    |
|     | routed database was never      | (slew_size.tcl; record sections 4    |                                    |
|     | tried, and buffering there     | and 5).                              |                                    |
|     | stops the resizer.             |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 41  | The paths from                 | Repeaters halfway on the stages over | Trial m: worst setup -45.4 to      |
|     | u_search.tbl_ack into the      | 60 ps of failing paths at SS         | -38.5 ps, but 6 to 20 endpoints    |
|     | AXI4-Lite rdata registers      | (setup_repeaters,                    | and TNS -0.08 to -0.11 ns (record  |
|     | cross the die through single   | AWB_SETUP_REPEATER_STAGE; record     | section 8). Open.                  |
|     | repeaters of 63 to 93 ps; the  | section 4), off by default.          |                                    |
|     | capture registers are port     |                                      |                                    |
|     | registers, and sizing cannot   |                                      |                                    |
|     | shorten a wire.                |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 42  | The AXI4-Lite spread (40.3 ps) | AXI4-Lite balance in the round       | Trial j2: 37.8 to 37.0 ps at the   |
|     | comes from the routed clock    | (axil_balance.tcl), off by default.  | round without the new nets' wires, |
|     | nets; a chain of clock buffers |                                      | 6 of 13 groups left alone. Open.   |
|     | cannot trim it, since the      |                                      |                                    |
|     | smallest chain adds 25 to 28   |                                      |                                    |
|     | ps.                            |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+

12 Thirteenth pass
==================

The thirteenth pass read the paths and clock arrivals left by trial k of
the twelfth pass and added two steps to the last-violation round
(Aoraki-AWB run record of the thirteenth pass).

+-----+--------------------------------+--------------------------------------+------------------------------------+
| No. | Finding                        | Fix                                  | Judged by                          |
+=====+================================+======================================+====================================+
| 43  | The worst path left            | Chains whose length through their    | Trial n: setup at SS -45.4 to      |
|     | (``tbl_ack`` to                | buffers is over 1.5 times, and 60 um | -10.1 ps, 6 to 3 endpoints (record |
|     | ``s_axil_rdata[4]``) and four  | more than, the head-to-load distance | section 5); on by default. Open:   |
|     | more chains on near-failing    | are rebuilt on the straight line,    | the 157 um stage of                |
|     | paths wander north and south   | stages of at most 80 um (detour.tcl, | ``wire18241`` (row 45).            |
|     | through the channels: 801.7 um | AWB_DETOUR; record sections 2 and    |                                    |
|     | through eleven buffers against | 4).                                  |                                    |
|     | 294.1 um straight.             |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 44  | The gain1 port registers' two  | The clock buffers above late port    | Trial n: core_clk skew at SS met;  |
|     | last clock stages take 19.4 ps | registers sized up in the round      | TT / FF 56.5 / 57.3 to 48.5 / 54.6 |
|     | more than gain2's at SS; the   | (port_advance.tcl,                   | ps (record section 5). Open: at FF |
|     | AXI4-Lite spread comes from a  | AWB_PORT_ADVANCE; record sections 3  | the east trunk's wires             |
|     | few late leaves.               | and 4).                              | (``wire15191``, 77.1 ps) do not    |
|     |                                |                                      | shrink with the corner, and sizing |
|     |                                |                                      | at SS gains little there; the fix  |
|     |                                |                                      | belongs in the tree stage.         |
+-----+--------------------------------+--------------------------------------+------------------------------------+
| 45  | Sign-off reads slew 34 ps over | The round's slew target 300 to 280   | Not judged yet: trial o's round    |
|     | the round's extraction on long | ps (AWB_SLEW_TARGET), so that the    |                                    |
|     | nets: wire13758/A 333.9 ps at  | net of ``wire18241`` is sized or cut | stopped on a name lookup, fixed in |
|     | SS against 299.7 ps in trial   | by a repeater.                       | b211dc9 (record section 6).        |
|     | n's round; the same 157 um     |                                      |                                    |
|     | stage carries the worst setup  |                                      |                                    |
|     | path left (-10.1 ps).          |                                      |                                    |
+-----+--------------------------------+--------------------------------------+------------------------------------+

# Aoraki-AWB

Aoraki-AWB is the auto-white-balance statistics and gray-search engine of a
camera ISP that runs four sensor pipes at once. Each pipe streams two RGB
pixels per clock into its own hardened statistics partition (`awb_stats`),
which counts log-chroma histograms for four zones of the frame. In vertical
blanking the top (`awb_top`) reads each zone, convolves it with a learned
filter by 2D FFT, adds a bias map, finds the gray point and sends smoothed
gains per pipe. Configuration is over AXI4-Lite, and MBIST of all 38 SRAM
macros runs through an IEEE 1149.1 TAP. The target is ASAP7 at 1.125 GHz.

![awb_top after the last-violation round, run H (make final-top, files of 2f80643)](runs/awb_top_route.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the
review table in `doc/design_review.rst`.

## Status

The design is **not signed off**. The figures below come from the commits
and runs named in each row; the records are under `runs/`, and the run of
each figure is in `runs/runs.rst`.

The partition `awb_stats` gives `SIGNOFF PASS` in a full sign-off run
(`runs/signoff.csv`; first at ae7ba3f, again at 762576a and at c1579d7 with
the same figures). RTL is frozen at ae7ba3f (`runs/rtl_freeze.rst`).

The top `awb_top` was given a floorplan from the data flow in the fourth
pass (`runs/awb_top_fourth_pass.rst`): the FFT buffers and the filter
spectrum stand in two stacks in the east column around the engine, and
the north strip holds no macro. Built by `make final-top` from the files of c1579d7, with
signals on M2 to M7, the global route has no overflow, the repair after
global routing and the last-violation round run in the build, and the full
sign-off run gives `SIGNOFF OPEN` with 25 checks passing, hold met in every
mode and corner, and four classes open: setup, clocks, electrical and
routing.

A fifth pass (`runs/awb_top_fifth_pass.rst`, flow files of 55bfde8) keeps
the gain registers' port nets to the port, guards whole hold paths for
setup, taps the SRAM clocks by their arrival and balances the port
registers after the tree (76.4 to 18.9 ps at SS and 20.8 ps at FF, 0 of 135
over, on placement parasitics). Its layout is not signed off: the global
route read -363.3 ps at SS with 29 gcells of overflow, and detailed
routing kept three M6 violations at the new routing blockage along the
partitions' edges and was stopped at its 58th iteration, so it has no
routed database or sign-off run.

A sixth pass (`runs/awb_top_sixth_pass.rst`) routed that layout. The
partition edge keep-outs now end on the global router's gcell grid, with
V6 and M7 blocked over them (6f619ca), and the gain branch buffers are
tied to the supplies (2e9e2ba). The last-violation round routes the top
again from the kept guides where the incremental global route has taken
the wires off the untouched nets (2f80643). Run H, built by `make
route-top final-top` through the whole round, is the first layout of the
pass signed off after the round (`signoff run signoff/awb_top.toml
--record`, figures in `runs/signoff.csv`): `SIGNOFF FAIL`, with routing
clean (0 violations; its pending row is removed), grid, IR, DRC, LVS,
equivalence, gate simulation, mutants and the level checks passing,
setup -370.0 ps at SS (the AXI4-Lite table read), output setup -268.0 ps,
hold -170.4 ps at SS on the scan inputs' SI paths, port-register skew
70.7 ps, and one new failure: 56 cells over 30 um from a tap, because the
round moved 70 tap cells that the tree stage had left movable. The flow
now keeps the taps fixed (section 12 of the record); no layout has been
built with that yet. Two placements of the table read's cells beside the
AXI4-Lite read data (`make AWB_TABLE_READ=1` or `2`, off by default) were
judged at global route: run B fixed the path but left 283 gcells of
overflow, run D left one gcell and -217.2 ps, the best global route of the
pass, but its detailed route stalled at 36 violations in the corner
between `u_stats3` and `u_fft_buf0` and was stopped; neither is signed
off. The table below gives run H's figures where a
row names it, and the fourth pass's (the last layout signed off with
hold met) elsewhere.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition, signed off | slack >= 0, every mode and corner | setup +4.5 ps (SS), hold +10.4 ps (FF) | `signoff run signoff/awb_stats.toml --record` at c1579d7 |
| Core clock, partition, flat | slack >= 0 | +4.5 ps setup, +10.4 ps hold, all six sessions pass | `scripts/flat_timing.sh --level awb_stats` at ae7ba3f |
| Core clock at SS, top, placed | WNS >= -44 ps | -108.2 ps, 21 endpoints (open) | `make place-top` at c1579d7 |
| Core clock at SS, top, global route | overflow 0, setup within 44.4 ps | overflow 0, setup -122.5 ps after the repair (open) | `make grt-top` at c1579d7 |
| Core clock, top, signed off | slack >= 0, every mode and corner | setup -488.4 ps (func SS, 206 endpoints), output setup -836.5 ps (`gain2_data[47]`), hold +8.6 ps, met (open) | `signoff run signoff/awb_top.toml --record` at c1579d7 |
| Flat timing, both levels | slack >= 0 | setup -844.2 ps SS, -259.8 ps FF; hold +12.7 ps SS, +8.6 ps FF; no warning (open) | `make flat-timing` at c1579d7 |
| Routing, top | signals on M2 to M7, no violation | none above M7, 6 violations: 4 M4 spacing at stacked-macro abutments, 2 M6 shorts at the edge of `u_stats3` (open) | `signoff run signoff/awb_top.toml` at c1579d7 |
| Routing, top, run H | signals on M2 to M7, no violation | none above M7, 0 violations after the last-violation round (closed) | `signoff run signoff/awb_top.toml --record` on run H, files of 2f80643 |
| Core clock, top, run H | slack >= 0, every mode and corner | setup -370.0 ps (func SS, 636 endpoints; the table read), -172.1 ps TT, -61.1 ps FF; output setup -268.0 ps (`gain2_data[1]`); hold -170.4 ps SS, -123.0 ps FF on the scan inputs' SI paths (open) | `signoff run signoff/awb_top.toml --record` on run H, files of 2f80643 |
| Flat timing, run H | slack >= 0 | setup -369.9 ps SS, -61.1 ps FF; hold -181.3 ps SS, -140.2 ps FF; no warning (open) | `scripts/flat_timing.sh` on run H's sign-off outputs |
| Static IR drop, top share, run H | <= 2.0% | 1.83% VDD, 1.54% VSS | `signoff run signoff/awb_top.toml --record` on run H, files of 2f80643 |
| Port-register skew, top, run H | within 44.4 ps of the mean | 70.7 ps at SS, 83 of 135 over; cfg_clk 89.8 ps against 88.9 ps (open) | `signoff run signoff/awb_top.toml --record` on run H, files of 2f80643 |
| Clock-pin slew at TT, top, run H | <= 60 ps | 213.6 ps on 2 pins (open) | `signoff run signoff/awb_top.toml --record` on run H, files of 2f80643 |
| Pin slew and capacitance, top, run H | <= 320 ps, Liberty limits | 328 pins over 320 ps at SS (worst 586.8 ps), none over a capacitance limit (open) | `signoff run signoff/awb_top.toml --record` on run H, files of 2f80643 |
| Tap distance, top, run H | <= 30 um | 37.4 um, 56 cells (open; the flow now keeps the tap cells fixed, and no layout has been built with that yet) | `signoff run signoff/awb_top.toml --record` on run H, files of 2f80643 |
| Port-register spreads, top, run H | 27 ps (gain, AXI4-Lite, MBIST) | gain2 43.7 ps, AXI4-Lite 122.1 ps at SS (open); gain0, gain1, gain3, MBIST pass | `scripts/check_level.tcl` on run H |
| Power at the workload, top, run H | estimate | 86.13 mW | `signoff run signoff/awb_top.toml --record` on run H, files of 2f80643 |
| Static IR drop, top share | <= 2.0% | 1.57% VDD, 1.84% VSS | `signoff run signoff/awb_top.toml` at c1579d7 |
| Static IR drop, partition share | <= 0.4% | 0.31% VDD, 0.26% VSS | `signoff run signoff/awb_stats.toml` at e636868 |
| Port-register skew, top | within 44.4 ps of the mean | 162.3 ps at SS, 66 of 135 over (open) | `signoff run signoff/awb_top.toml` at c1579d7 |
| Clock-pin slew at TT, top | <= 60 ps | 139.6 ps on 1 pin (open) | `signoff run signoff/awb_top.toml` at c1579d7 |
| Pin slew and capacitance, top | <= 320 ps, Liberty limits | 138 pins over 320 ps at SS, one pin at 83.6 fF (open) | `signoff run signoff/awb_top.toml` at c1579d7 |
| Power at the workload, top | estimate | 84.6 mW | `signoff run signoff/awb_top.toml` at c1579d7 |
| Pixel rate while streaming | >= 1.9 pixels a clock | 1.9624 | awb_stats_tb workload |
| Cycles per zone search | <= 15,000 | 12,243 | awb_top_tb workload |
| Minimum vertical blanking, no frame skipped | 15 (Z + G) + 1,000 cycles | 184,645 cycles, SKIPPED 0 | awb_top_tb blanking |
| Cells, first synthesis | planned 24,000 x 4 + 17,000 | 10,300 x 4 + 33,403 = 74,603 | `make synth-stats synth-top` |
| SLVT share | <= 25% | 12.3% top, 14.5% partition, 13.4% block | `scripts/check_level.tcl` at c1579d7 |
| Partition utilization | 53% | 52.8% at synthesis, 56.0% routed | `scripts/check_level.tcl` |
| Die | rectangle near 1.6:1, 75,962 um2 | 348.624 x 217.890 um, 75,962 um2 (1.600:1) | `make floorplan-top` |
| Channels between partitions | <= 10 um | 9.864 to 9.912 um | `make check-floorplan-top` |
| SRAM macros placed | 38 | 38 (32 in partitions, 6 at the top) | `make place-stats place-top` |
| Mutants caught, partition | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | `signoff run --only mutants` |
| Mutants caught, top | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | `signoff run --only mutants` at ae7ba3f |
| Coverage, lines and branches | >= 90% | 100.0% / 99.4% partition, 99.4% / 96.8% top | `signoff run --only coverage`, in CI |
| Reset, four-state simulation | no unknown control output | pass on both final netlists | `scripts/reset_xsim.sh` at c1579d7 |
| Scan chains | 32 within 2% | 32 x 282 to 283 registers (0.35%), 58 lockup latches; shift simulation passes through every chain | `scripts/scan_chains.py`, `scripts/scan_shift_sim.sh` at c1579d7 |
| TAP, netlist | IDCODE, BYPASS, both resets | pass, zero delay (IDCODE 0x1A7B0001), 56 checks | `scripts/tap_sim.sh` on run H's netlists (files of 2f80643) |
| MBIST, netlist | 38 fail bits in order, each kind of macro seen | pass, zero delay, 2,556 core cycles, 86 checks | `scripts/mbist_sim.sh` on run H's netlists (files of 2f80643) |

What is closed: specification and reference models, RTL (frozen at
ae7ba3f), both testbenches with their mutant and coverage bars, constraints
for `func`, `shift` and `mbist` at both levels, the partition through
sign-off, and for the top: the floorplan from the data flow, the repair
after global routing and the last-violation round inside `make
final-top`, detailed routing with no violation after the round (run H),
the grid and IR drop, DRC, LVS, gatesim, equivalence, flat-timing
constraints without warnings, the TAP and MBIST netlist simulations (on
run H's netlists), the chain and TAP instruction lists in `handoff/`
(regenerated from run H's netlists), and `make handoff` for the views.

What is open stands in `signoff/pending` with run H's figures and in
section 14 of the sixth-pass record: setup at SS, led by the AXI4-Lite
table read, which crosses the die twice (runs B and D move its cells
beside the read data, behind `AWB_TABLE_READ`, off by default); the
output setup of the gain registers; hold on the scan inputs' SI paths
(-170.4 ps at SS, where the round's guard held nets for setup); the
port-register skew, the cfg_clk port registers and two clock pins' slew;
pin slew; the tap distance (fixed in the flow, not yet rebuilt); flat
setup and hold; and the level checks' port-register spreads of gain2 and
AXI4-Lite (the scan and TAP groups pass the bars derived for them in the
specification, section 2.1). Setup at SS has been attempted in the third
to sixth passes (records named in `signoff/pending`) without closing. The
TAP and MBIST simulations ran without SDF delays (`runs/netlist_sim.rst`).
The integration notes give the ee172f2
layout's insertion delays and view comparison, which the figures of a
signed-off layout must replace. No `make signoff` run from a clean
checkout has been made, and release 1.0 is not made.

## Tools

The project needs these installed tools:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command; only its `SIGNOFF PASS` counts as signed off |
| Yosys with `read_slang` | synthesis |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform) | floorplan, placement and the rest of the flow |
| Verilator | testbenches (through `signoff`) |
| Icarus Verilog | four-state reset simulation, scan shift simulation, TAP and MBIST netlist simulations |
| Python 3 | reference models and case generators |
| KLayout | layout pictures |

## Test command

CI runs `.ci/run`, which installs the Debian packages it needs and runs

    make test

`make test` runs `scripts/ci_test.sh`: `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition through global and
detailed placement with its failure checks (unconstrained endpoints,
unmatched constraints, illegal macros, unconnected supplies), the floorplan
and scan target check on the placed partition, `signoff run --early` on the
placed partition and on the top's synthesized netlist. The last line is
`N passed, M failed`.

## Build

    make synth-stats floorplan-stats place-stats
    make cts-stats route-stats final-stats views-stats
    make synth-top floorplan-top place-top
    make cts-top grt-top route-top eco-top final-top
    make ir-estimate-top
    make signoff
    make handoff
    make images

`make final-top` runs the top's last-violation round on the routed
database (`flow/awb_top/eco.tcl`, `make eco-top`) before the final stage.

`make AWB_TABLE_READ=1 place-top` (or `2`) places the table read's cells
beside the AXI4-Lite read data (`flow/awb_top/table_read.tcl`): 1 moves
the 128 table registers with the read multiplexer, 2 only the gating by
the acknowledge. It is off by default; runs B and D of the sixth pass used
it, and their results are in section 13 of that record.

`make signoff` runs `signoff run` on both levels (into `build/signoff/`),
then `scripts/flat_timing.sh` on both levels' layouts and parasitics, the
chain lists in `handoff/`, `scripts/scan_shift_sim.sh`,
`scripts/reset_xsim.sh`, the TAP and MBIST netlist simulations
(`scripts/tap_sim.sh`, `scripts/mbist_sim.sh`) with the TAP instruction
list in `handoff/`, `scripts/check_level.tcl` and the scan isolation proof
on the final netlists and databases. Every step runs, and the target fails
at the end if any step failed.

`make handoff` writes the views for the SoC top into `build/handoff/LEVEL/`
for `awb_stats` and `awb_top`, from the final database and the parasitics
that sign-off extracted. None of them is committed.

| File | Content |
|---|---|
| `LEVEL.gds` | layout (the top includes the partitions) |
| `LEVEL.lef` | abstract: signal pins and blockages up to M6 (`awb_stats`) or M7 (`awb_top`), supply pins |
| `LEVEL_SS.lib`, `LEVEL_TT.lib`, `LEVEL_FF.lib` | timing models of the functional mode, one session a corner, without driving cells |
| `LEVEL.v`, `LEVEL_physical.v` | netlists without and with fill, tap and decap cells |
| `LEVEL_SS.spef`, `LEVEL_TT.spef`, `LEVEL_FF.spef` | extracted parasitics |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc`, `LEVEL_mbist.sdc` | constraints of each mode, in ps and fF |

Each stage keeps its database under `build/` and runs again only when the
content of its inputs changes. `build/` may be a link to a folder elsewhere.

## Sign-off notes

`signoff` checks mutants by writing the RTL back through Yosys and
simulating it in Verilator. Verilator 5.046 simulates a variable
part-select on the left of an assignment wrongly once Yosys has written it
back, so the few such writes in the RTL use constant indices in a loop
instead, which is the same function (`runs/mutants.rst`). No check of the
command is worked round otherwise, and no `tool:` row is open.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbenches, memory models, reset and scan simulation benches |
| `model/` | bit-exact reference models in Python |
| `tests/` | case generators, and generated cases in `tests/cases/` |
| `constraints/` | SDC by level and mode, arranged by clock and interface |
| `flow/` | the flow's configuration and Tcl by level and stage |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, locked limits, open items |
| `scripts/` | project checks and utilities |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records, layout and congestion pictures |
| `handoff/` | chain lists and TAP instruction list, generated from the final netlists |

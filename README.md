# Aoraki-AWB

Aoraki-AWB is the auto-white-balance statistics and gray-search engine of a
camera ISP that runs four sensor pipes at once. Each pipe streams two RGB
pixels per clock into its own hardened statistics partition (`awb_stats`),
which counts log-chroma histograms for four zones of the frame. In vertical
blanking the top (`awb_top`) reads each zone, convolves it with a learned
filter by 2D FFT, adds a bias map, finds the gray point and sends smoothed
gains per pipe. Configuration is over AXI4-Lite, and MBIST of all 38 SRAM
macros runs through an IEEE 1149.1 TAP. The target is ASAP7 at 1.125 GHz.

![awb_top of release 1.0, routed after the last-violation round (make signoff from a clean clone, files of a45fb8d)](runs/awb_top_route.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the
review table in `doc/design_review.rst`.

## Status

The design is **not signed off**. Release 1.0 is the layout that `make
signoff` built from a clean clone at a45fb8d, with `build/` linked to a
new folder (`runs/release_1.0.rst`; its stages and sign-off are in
sections 6 and 7 of `runs/awb_top_seventh_pass.rst`, its figures in
`runs/signoff.csv`). The figures below are that build's unless a row names
another run; the run of each figure is in `runs/runs.rst`.

- `awb_stats`: `SIGNOFF PASS`, 28 checks passed, the lock among them
  (setup +4.5 ps at SS, hold +10.4 ps at FF, as at ae7ba3f, where RTL is
  frozen; `runs/rtl_freeze.rst`).
- `awb_top`: `SIGNOFF OPEN`, 26 checks passed; slack, clocks and
  electrical are open under their rows in `signoff/pending`. Placement,
  routing (0 violations), grid, IR drop, DRC, LVS, equivalence, gate
  simulation, power, mutants and the rest pass. `signoff run --release`
  was not run, since it is made only when every level passes.
- `make signoff` ended with two failed steps, flat timing and the level
  checks; the chain lists, scan shift, reset, TAP and MBIST netlist
  simulations, TAP list and scan isolation proof pass.

This pass (`runs/awb_top_seventh_pass.rst`) found that the flow's repair
stages read the SDC before the parasitics, so its port budgets counted
from a register about 280 ps after sign-off's mean arrival; they now read
it after them, as sign-off does (7129a85). With that, the round's edge
sessions at SS (259d139), the design repair's 25% slew margin (0601001)
and tap cells kept fixed, the top went from run H's `SIGNOFF FAIL` (24
passed; setup -370.0 ps, output setup -268.0 ps, hold -170.4 ps, 328 pins
over the slew limit, 56 cells too far from a tap) to the figures below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition, signed off | slack >= 0, every mode and corner | setup +4.5 ps (SS), hold +10.4 ps (FF) | release build, `signoff run signoff/awb_stats.toml --record` |
| Core clock, partition, flat | slack >= 0 | +4.5 ps setup, +10.4 ps hold, all six sessions pass | `scripts/flat_timing.sh --level awb_stats` at ae7ba3f |
| Core clock, top, signed off | slack >= 0, every mode and corner | setup -286.6 ps at func and mbist SS (373 endpoints; the table read `u_search.tbl_ack` to `s_axil_rdata`), -78.6 ps TT, met at FF; output setup met; hold -9.6 ps SS, -33.1 ps TT, -39.8 ps FF in func on the same crossing; hold -55.7 / -69.0 / -71.6 ps in shift from `s_axil_wdata` to D pins (open) | release build, `signoff run signoff/awb_top.toml --record` |
| Flat timing, both levels | slack >= 0 | setup -286.6 ps SS (380 endpoints), +31.3 ps FF; hold -9.6 ps SS, -39.8 ps FF in func; shift passes; no warning (open) | release build, `make flat-timing` |
| Global route, top | no overflow | 68 gcells (M2 30, M4 22, M6 16) in the south margin under `u_stats2`, cleared by the detailed route (open) | release build, `make grt-top` |
| Routing, top | signals on M2 to M7, no violation | none above M7, 0 violations after the last-violation round | release build, `signoff run signoff/awb_top.toml --record` |
| Static IR drop, top share | <= 2.0% | 1.79% VDD, 1.52% VSS | release build, `signoff run signoff/awb_top.toml --record` |
| Static IR drop, partition share | <= 0.4% | 0.31% VDD, 0.26% VSS | `signoff run signoff/awb_stats.toml` at e636868 |
| Port-register skew, top | within 44.4 ps of the mean | core_clk 58.3 ps at SS (83 of 135 over), 45.2 ps at TT (10 over), 36.3 ps at FF; cfg_clk 83.6 ps against 88.9 ps, met (open) | release build, `signoff run signoff/awb_top.toml --record` |
| Clock-pin slew at TT, top | <= 60 ps | 152.2 ps on the 2 clock pins of `u_search.u_fft2d.s3_label` (open) | release build, `signoff run signoff/awb_top.toml --record` |
| Pin slew and capacitance, top | <= 320 ps, Liberty limits | 33 pins over 320 ps at SS, 19 at TT, 16 at FF (worst 384.4 ps, a cfg_clk leaf buffer input); none over a capacitance limit (open) | release build, `signoff run signoff/awb_top.toml --record` |
| Tap distance, top | <= 30 um | met | release build, `signoff run signoff/awb_top.toml --record` |
| Port-register spreads, top | 27 ps (gain, AXI4-Lite, MBIST) | gain2 43.1 ps, AXI4-Lite 116.9 ps at SS (open); gain0, gain1, gain3, phase, MBIST pass | release build, `scripts/check_level.tcl` |
| Power at the workload, top | estimate | 86.04 mW at TT | release build, `signoff run signoff/awb_top.toml --record` |
| Pixel rate while streaming | >= 1.9 pixels a clock | 1.9624 | awb_stats_tb workload |
| Cycles per zone search | <= 15,000 | 12,243 | awb_top_tb workload |
| Minimum vertical blanking, no frame skipped | 15 (Z + G) + 1,000 cycles | 184,645 cycles, SKIPPED 0 | awb_top_tb blanking |
| Cells, first synthesis | planned 24,000 x 4 + 17,000 | 10,300 x 4 + 33,403 = 74,603 | `make synth-stats synth-top` |
| SLVT share | <= 25% | 11.4% top, 14.5% partition, 12.8% block | `scripts/check_level.tcl` in the release build |
| Partition utilization | 53% | 52.8% at synthesis, 56.0% routed | `scripts/check_level.tcl` |
| Die | rectangle near 1.6:1, 75,962 um2 | 348.624 x 217.890 um, 75,962 um2 (1.600:1) | `make floorplan-top` |
| Channels between partitions | <= 10 um | 9.864 to 9.912 um | `make check-floorplan-top` |
| SRAM macros placed | 38 | 38 (32 in partitions, 6 at the top) | `make place-stats place-top` |
| Mutants caught, partition | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | `signoff run --only mutants` |
| Mutants caught, top | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | `signoff run --only mutants` at ae7ba3f |
| Coverage, lines and branches | >= 90% | 100.0% / 99.4% partition, 99.4% / 96.8% top | `signoff run --only coverage`, in CI |
| Reset, four-state simulation | no unknown control output | pass on both final netlists | `scripts/reset_xsim.sh` in the release build |
| Scan chains | 32 within 2% | 32 x 282 to 283 registers (0.35%), 58 lockup latches; shift simulation passes through every chain (9,588 checks) | `scripts/scan_chains.py`, `scripts/scan_shift_sim.sh` in the release build |
| TAP, netlist | IDCODE, BYPASS, both resets | pass, zero delay (IDCODE 0x1A7B0001), 56 checks | `scripts/tap_sim.sh` in the release build |
| MBIST, netlist | 38 fail bits in order, each kind of macro seen | pass, zero delay, 2,556 core cycles a run, 146 checks in two benches | `scripts/mbist_sim.sh` in the release build |

What is closed: specification and reference models, RTL (frozen at
ae7ba3f), both testbenches with their mutant and coverage bars, constraints
for `func`, `shift` and `mbist` at both levels, the partition through
sign-off, and for the top: the floorplan from the data flow, the repair
after global routing and the last-violation round inside `make
final-top`, detailed routing with no violation, the tap distance, the
output setup, the grid and IR drop, DRC, LVS, gatesim, equivalence,
flat-timing constraints without warnings, the TAP and MBIST netlist
simulations, the chain and TAP instruction lists in `handoff/`, `make
handoff` for the views, and one `make signoff` run from a clean checkout
(the release build).

What is open stands in `signoff/pending` with the release build's figures,
its causes and its attempts, and in section 8 of the seventh-pass record:
setup at SS on the AXI4-Lite table read, which crosses the die twice
(placements of its cells beside the read data, `AWB_TABLE_READ`, and a
wider gap beside `u_stats3` were tried in runs B, D, J and J2 and are off
by default); hold in func on the same crossing, whose nets the round holds
for setup; hold in shift from the AXI4-Lite write inputs, which sign-off
times with `scan_en` held high and the flow's sessions do not see; the
`core_clk` port-register skew at SS and TT and the level checks' spreads
of gain2 and AXI4-Lite, balanced on placement parasitics only; the
clock-pin slew of two pins; 33 pins over the slew limit; and flat setup
and hold. Setup at SS has been attempted in the third to seventh passes
without closing. The TAP and MBIST simulations ran without SDF delays
(`runs/netlist_sim.rst`).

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
at the end if any step failed. `make signoff SIGNOFF_FLAGS=--record` writes
the sign-off figures into `runs/signoff.csv`, as the release build did. The
sign-off command returns success for `SIGNOFF OPEN` as well as for
`SIGNOFF PASS`, so a level is signed off only where its log says `SIGNOFF
PASS`.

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

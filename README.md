# Aoraki-AWB

Aoraki-AWB is the auto-white-balance statistics and gray-search engine of a
camera ISP that runs four sensor pipes at once. Each pipe streams two RGB
pixels per clock into its own hardened statistics partition (`awb_stats`),
which counts log-chroma histograms for four zones of the frame. In vertical
blanking the top (`awb_top`) reads each zone, convolves it with a learned
filter by 2D FFT, adds a bias map, finds the gray point and sends smoothed
gains per pipe. Configuration is over AXI4-Lite, and MBIST of all 38 SRAM
macros runs through an IEEE 1149.1 TAP. The target is ASAP7 at 1.125 GHz.

![awb_top after routing](runs/awb_top_route.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the
review table in `doc/design_review.rst`.

## Status

The design is **not signed off**. Figures below come from the commits and
runs named in each row; the records are under `runs/`.

The partition `awb_stats` is routed, has GDS and views, and gives
`SIGNOFF PASS` in a full sign-off run (figures in `runs/signoff.csv`, first
at ae7ba3f; rebuilt from scratch at 762576a with the same figures). RTL is
frozen at ae7ba3f (`runs/rtl_freeze.rst`).

The top `awb_top` has been routed three times. The third pass
(`runs/awb_top_third_pass.rst`) kept the second pass's placement, cut the
SI setup checks outside shift mode (with a structural proof in `make
signoff`) and repaired hold again after global routing. Built by the flow
of 762576a, with signals on M2 to M9, it routed with no overflow and no
violation, and its full sign-off run of every mode failed only on
setup -10.4 ps, hold -8.6 ps (shift, SS), port-register skew, clock-pin
slew at TT, pin slew at SS, and on routing above M7 with the M8 and M9
spacing rules that this breaks; IR drop (1.12% VDD, 1.64% VSS), LVS,
gatesim, equiv and rtl pass on it. The specification keeps M8 and M9 for
power, so the flow since ee172f2 routes on M2 to M7 again, with M3 to M7 taken
at 10% in the global route. That flow's figures are in the table and in
section 7 of the third-pass record: it routed with 8 gcells of global overflow and one
detailed-route violation (an M2 spacing beside an FFT buffer), and its
full sign-off run passes drc, IR drop (1.13% VDD, 1.93% VSS), LVS, gatesim,
equiv and rtl, but misses setup by 985.7 ps at SS: with M7 on top the
flow's repair after global routing stalled and was left out, the clock
nets detour, and the hold stage's fast sessions put buffers on paths that
are critical at SS. The last-violation round on the routed database
(`flow/awb_top/eco.tcl`, `make eco-top`) ran to the end on a copy of the M2
to M9 layout; on the M2 to M7 layout its setup session took setup from
-985.7 to -372.1 ps but hold at SS to -179.5 ps, and its hold session
stops with EST-0104, so it is not yet part of the build.

Each miss stands in `signoff/pending`. The rows below name the run and
commit of each figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition, signed off | slack >= 0, every mode and corner | setup +4.5 ps (SS), hold +10.4 ps (FF) | `signoff run signoff/awb_stats.toml` at ae7ba3f, again at 762576a |
| Core clock at SS, partition, flat | slack >= 0 | +4.5 ps setup, +10.4 ps hold, all six sessions pass | `scripts/flat_timing.sh --level awb_stats` at ae7ba3f |
| Core clock at SS, top, placed | WNS >= -44 ps | +0.7 ps (TNS 0) | `make place-top` at 762576a (same placement as af003d8) |
| Core clock at SS, top, after the tree | slack >= 0 | setup -115.3 ps, hold +10.1 ps at FF after the hold stage (open) | `make cts-top` at 762576a, one corner a session |
| Core clock at SS, top, global route, M2 to M9 | slack >= 0 | setup -45.4 ps, hold +10.0 ps at FF, no overflow | `make grt-top` at 762576a |
| Core clock at SS, top, global route, M2 to M7 | slack >= 0 | setup -347.9 ps, hold +7.8 ps at FF after the hold stage, 8 gcells of overflow (open) | `make grt-top` at ee172f2 |
| Core clock, top, signed off, routed on M2 to M9 | slack >= 0, every mode and corner | setup -10.4 ps (func SS), hold -8.6 ps (shift SS, pixel inputs) (open) | `signoff run signoff/awb_top.toml` at 762576a |
| Core clock, top, signed off, routed on M2 to M7 | slack >= 0, every mode and corner | setup -985.7 ps (func SS, 2,350 endpoints), output setup -454.6 ps, hold -74.1 ps (shift FF, `scan_in[0]` to an SI pin) (open) | `signoff run signoff/awb_top.toml --record` at ee172f2 |
| Routing layers, top | signals on M2 to M7 | 799 nets on M8 and M9 at 762576a; none above M7 at ee172f2, one M2 spacing violation left (open) | `signoff run signoff/awb_top.toml` |
| Static IR drop, top share | <= 2.0% | 1.13% VDD, 1.93% VSS (1.12% and 1.64% on the layout of 762576a) | `signoff run signoff/awb_top.toml` at ee172f2 |
| Static IR drop, partition share | <= 0.4% | 0.31% VDD, 0.26% VSS, fed at the 112 M7 landings a rail | `signoff run signoff/awb_stats.toml` at e636868 |
| Port-register skew, top | within 44.4 ps of the mean | 110.7 ps at SS, 69 of 135 registers over (75.4 ps at 762576a) (open) | `signoff run signoff/awb_top.toml` at ee172f2 |
| Clock-pin slew at TT, top | <= 60 ps | 109.9 ps on 27 pins (93.3 ps on 18 at 762576a), on the `tck` and `cfg_clk` trees (open) | `signoff run signoff/awb_top.toml` at ee172f2 |
| Pixel rate while streaming | >= 1.9 pixels a clock | 1.9624 | awb_stats_tb workload |
| Cycles per zone search | <= 15,000 | 12,243 | awb_top_tb workload |
| Minimum vertical blanking, no frame skipped | 15 (Z + G) + 1,000 cycles | 184,645 cycles, SKIPPED 0 | awb_top_tb blanking |
| Cells, first synthesis | planned 24,000 x 4 + 17,000 | 10,300 x 4 + 33,403 = 74,603 | `make synth-stats synth-top` |
| SLVT share | <= 25% | 7.6% top, 14.5% partition, 11.1% block |  `scripts/check_level.tcl` |
| Partition utilization | 53% | 52.8% at synthesis, 56.0% routed | `scripts/check_level.tcl` at ae7ba3f |
| Die | rectangle near 1.6:1 | 348.624 x 217.890 um, 75,962 um2 (1.600:1) | `make floorplan-top` |
| Channels between partitions | <= 10 um | 9.864 to 9.912 um | `make check-floorplan-top` |
| SRAM macros placed | 38 | 38 (32 in partitions, 6 at the top) | `make place-stats place-top` |
| Mutants caught, partition | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | `signoff run --only mutants` |
| Mutants caught, top | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | `signoff run --only mutants` at ae7ba3f |
| Coverage, lines and branches | >= 90% | 100.0% / 99.4% partition, 99.4% / 96.8% top | `signoff run --only coverage` at ae7ba3f, in CI |
| Reset, four-state simulation | no unknown control output | pass on both final netlists | `scripts/reset_xsim.sh` on the final netlists of ee172f2 and of 762576a |
| Scan chains | 32 within 2% | 32 x 282 to 283 registers (0.35%), 58 lockup latches; shift simulation passes through every chain (9,588 bits at the top) | `scripts/scan_chains.py`, `scripts/scan_shift_sim.sh` on the final netlists of ee172f2 and of 762576a |

What is closed: specification and reference models, RTL of every unit
(frozen at ae7ba3f), the partition and top testbenches (bit-exact against
the models, mutant bars met at both levels), coverage above 90% at both
levels in CI, constraints for the modes `func`, `shift` and `mbist` at both
levels, the partition through routing, GDS, views and a passing sign-off
run, the top through routing and GDS with a full sign-off run of every
mode (762576a), on which IR drop, LVS, gatesim, equiv, rtl, structure and
crossings pass, and `make signoff` with the project's own checks (flat
timing, chain lists, shift and reset simulations, level checks, the
`scan_in` and SI isolation proof), each seen to fail on a bad input.

What is open is listed in `signoff/pending` (sign-off items) and in section
8 of `runs/awb_top_third_pass.rst`:

- the top's timing on M2 to M7: setup -985.7 ps at SS and hold -74.1 ps
  at FF in sign-off, with the repair after global routing left out, clock
  nets detouring on M4 to M7, and hold buffers of the fast sessions on
  paths critical at SS;
- pin slew at SS (787 pins over 320 ps), the port-register skew (gain
  registers up to 110.7 ps late at SS) and the clock-pin slew at TT
  (109.9 ps on 27 pins of the `tck` and `cfg_clk` trees);
- one M2 spacing violation left by detailed routing beside an FFT buffer;
- flat timing of the hierarchy, which fails on the same setup and hold
  misses and on 32 warnings from the partition `scan_in` cut, whose pins
  are not endpoints in the flat netlist;
- the level checks' spread of the AXI4-Lite port registers (35.5 ps at SS
  against 27 ps) and of the scan-port registers (506.0 ps);
- the last-violation round on the routed database, which is not yet part
  of the build.

Each run and its figures are recorded in `runs/runs.rst`.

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

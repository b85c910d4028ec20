# Aoraki-AWB

Aoraki-AWB is the auto-white-balance statistics and gray-search engine of a
camera ISP that runs four sensor pipes at once. Each pipe streams two RGB
pixels per clock into its own hardened statistics partition (`awb_stats`),
which counts log-chroma histograms for four zones of the frame. In vertical
blanking the top (`awb_top`) reads each zone, convolves it with a learned
filter by 2D FFT, adds a bias map, finds the gray point and sends smoothed
gains per pipe. Configuration is over AXI4-Lite, and MBIST of all 38 SRAM
macros runs through an IEEE 1149.1 TAP. The target is ASAP7 at 1.125 GHz.

![awb_top after placement](runs/awb_top_place.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the
review table in `doc/design_review.rst`.

## Status

The design is **not signed off**. The partition `awb_stats` is routed, has
GDS and views, and gives `SIGNOFF PASS` in a full sign-off run at commit
ae7ba3f (figures in `runs/signoff.csv`). The top `awb_top` was routed once
and its first full sign-off run failed on timing, clocks, slew, IR drop,
routing and LVS, and on three logic checks (`runs/awb_top_signoff.rst`).
The logic checks (gate-level run, rtl, equiv) pass since 954796a on that
layout, and the grid and IR sources were fixed at b609f49 (VDD 1.10%, VSS
1.48% on the first layout rebuilt with them). A second pass through
placement, the tree, a hold stage of one corner a session and global
routing is recorded in `runs/awb_top_second_pass.rst`; its last placement
(figures below) is the one that the flow builds now, its timing after
global routing is open, and its detailed route was stopped at 35
violations after 29 iterations, so it has no final database yet. Each miss stands in `signoff/pending`. RTL is
frozen at ae7ba3f (`runs/rtl_freeze.rst`). Each row below names the run
and commit of its figure.

The targets and the measured results are listed below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition, signed off | slack >= 0, every mode and corner | setup +4.5 ps (SS), hold +10.4 ps (FF) | `signoff run signoff/awb_stats.toml` at ae7ba3f |
| Core clock at SS, partition, flat | slack >= 0 | +4.5 ps setup, +10.4 ps hold, all six sessions pass | `scripts/flat_timing.sh --level awb_stats` at ae7ba3f |
| Core clock at SS, top, placed | WNS >= -44 ps | +0.7 ps (TNS 0) | `make place-top`, second pass, south-west box |
| Core clock at SS, top, after the tree | slack >= 0 | setup -237.0 ps, hold +10.0 ps after the hold stage (open) | `make cts-top`, second pass, south-west box |
| Core clock at SS, top, global route | slack >= 0 | setup -387.7 ps, hold -128.3 ps at FF, 4,177 gcells of overflow (open) | `make grt-top`, second pass, south-west box |
| Core clock, top, signed off, routed | slack >= 0, every mode and corner | setup -263.0 ps (func SS), hold -176.5 ps on cfg_phase (open) | `signoff run signoff/awb_top.toml` at 7fc94ab |
| Static IR drop, top share | <= 2.0% | 2.18% VDD, 5.34% VSS on the first layout; 1.10% VDD, 1.48% VSS with the grid and sources of b609f49 rebuilt on it (estimate, open until the new layout is routed) | `signoff run signoff/awb_top.toml` at 7fc94ab, `signoff run --only ir` |
| Static IR drop, partition share | <= 0.4% | 0.31% VDD, 0.26% VSS, fed at the 112 M7 landings a rail | `signoff run signoff/awb_stats.toml` at e636868 |
| Static IR drop, top share (estimate) | <= 2.0% | 1.36% VDD, 0.96% VSS at placement | `make ir-estimate-top` at 5175d8c |
| Pixel rate while streaming | >= 1.9 pixels a clock | 1.9624 | awb_stats_tb workload |
| Cycles per zone search | <= 15,000 | 12,243 | awb_top_tb workload |
| Minimum vertical blanking, no frame skipped | 15 (Z + G) + 1,000 cycles | 184,645 cycles, SKIPPED 0 | awb_top_tb blanking |
| Cells, first synthesis | planned 24,000 x 4 + 17,000 | 10,300 x 4 + 33,403 = 74,603 | `make synth-stats synth-top` |
| SLVT share | <= 25% | 14.5% partition routed, 5.7% top placed | `scripts/check_level.tcl`, `make place-top` |
| Partition utilization | 53% | 52.8% at synthesis, 56.0% routed | `scripts/check_level.tcl` at ae7ba3f |
| Die | rectangle near 1.6:1 | 348.624 x 217.890 um, 75,962 um2 (1.600:1) | `make floorplan-top` |
| Channels between partitions | <= 10 um | 9.864 to 9.912 um | `make check-floorplan-top` |
| SRAM macros placed | 38 | 38 (32 in partitions, 6 at the top) | `make place-stats place-top` |
| Mutants caught, partition | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | `signoff run --only mutants` |
| Mutants caught, top | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | `signoff run --only mutants` at ae7ba3f |
| Coverage, lines and branches | >= 90% | 100.0% / 99.4% partition, 99.4% / 96.8% top | `signoff run --only coverage` at ae7ba3f, in CI |
| Reset, four-state simulation | no unknown control output | pass on both synthesized netlists and on both final netlists | `scripts/reset_xsim.sh` at 7fc94ab |
| Scan chains | 32 within 2% | 32 x 282 to 283 registers (0.35%), 56 lockup latches; shift simulation passes through every chain on the final netlists | `scripts/scan_chains.py`, `scripts/scan_shift_sim.sh` at 7fc94ab |

What is closed: specification and reference models, RTL of every unit
(frozen at ae7ba3f), the partition and top testbenches (bit-exact against
the models, mutant bars met at both levels), coverage above 90% at both
levels in CI, constraints for the modes `func`, `shift` and `mbist` at both
levels, the flow through detailed placement and the clock tree at both
levels with scan chains stitched, the partition through routing, GDS,
views and a passing sign-off run, the top's gate-level, rtl and equiv
checks on its first layout, and `make signoff` with the project's own
checks (flat timing, chain lists, shift and reset simulations, level
checks, the partition `scan_in` isolation proof), each seen to fail on a
bad input.

What is open is listed in `signoff/pending` (sign-off items) and below
(`runs/awb_top_second_pass.rst`, section 9):

- the top's timing after global routing: setup -387.7 ps at SS on SI pins
  of scan flops, which the functional mode times at speed, and on pixel
  inputs of `u_stats0`, and hold -128.3 ps at FF on gain arithmetic and
  output ports, which the hold stage repairs only on placement parasitics;
- the skew at the top's port registers: the gain registers in the south
  margin arrive at 672 to 726 ps at SS, against a mean of 638 ps for the
  engine's registers and a window of 44.4 ps;
- the top's routing: the north strip overflows horizontally around the
  FFT buffers (4,177 gcells after global routing), and the routed top with
  the new grid, its IR drop, DRC and LVS have not been signed off;
- flat timing of the hierarchy and the level checks of the top on a routed
  top that passes, which have not been run on the second pass.

Each run and its figures are recorded in `runs/runs.rst`.

## Tools

The project needs these installed tools:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command; only its `SIGNOFF PASS` counts as signed off |
| Yosys with `read_slang` | synthesis |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform) | floorplan, placement and the rest of the flow |
| Verilator | testbenches (through `signoff`) |
| Icarus Verilog | four-state reset simulation and scan shift simulation |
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
    make cts-top route-top final-top
    make ir-estimate-top
    make signoff

`make signoff` runs `signoff run` on both levels (into `build/signoff/`),
then `scripts/flat_timing.sh` on both levels' layouts and parasitics, the
chain lists in `handoff/`, `scripts/scan_shift_sim.sh`,
`scripts/reset_xsim.sh` and `scripts/check_level.tcl` on the final
netlists and databases. Every step runs, and the target fails at the end
if any step failed.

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
| `runs/` | run table, run records, layout pictures |

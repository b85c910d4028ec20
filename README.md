# Aoraki-AWB

Aoraki-AWB is the auto-white-balance statistics and gray-search engine of a
camera ISP that runs four sensor pipes at once. Each pipe streams two RGB
pixels per clock into its own hardened statistics partition (`awb_stats`),
which counts log-chroma histograms for four zones of the frame. In vertical
blanking the top (`awb_top`) reads each zone, convolves it with a learned
filter by 2D FFT, adds a bias map, finds the gray point and sends smoothed
gains per pipe. Configuration is over AXI4-Lite, and MBIST of all 38 SRAM
macros runs through an IEEE 1149.1 TAP. The target is ASAP7 at 1.125 GHz.

![awb_top of release 1.8, routed after the last-violation round (make final-top at ffafe6a, make images in its build)](runs/awb_top_route.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the
review table in `doc/design_review.rst`.

## Status

The design is **not signed off**. The run table "Aoraki-AWB runs" lists every run, and
each figure here names the run that made it.

**RTL.** The RTL of d769040 is that of release 1.8 (34dd5e7) with the
partition's two assertions held off until the internal reset has been
seen low at a clock edge (26553fa, simulation-only text). Both levels'
synthesized netlists of d769040 are byte-identical to release 1.8's
(`make synth-stats synth-top` in the release 1.9 build). Every repair since
the frozen ae7ba3f has a bench run that failed before it and passes after
it (commit messages of 65a8fc0, 34dd5e7 and 26553fa; run record
"Random-Start RTL Simulation").

**Last finished layout: release 1.9**, the RTL of d769040 built from a
clean clone at d769040 to the detailed route and at bb28e64 from there
with `AWB_PEAK_GATHER=0`, the default since the
commit that added this paragraph (run record "Aoraki-AWB release 1.9",
sections 3 and 5). Its synthesized netlists are byte-identical to release
1.8's, and the round printed release 1.8's figures to the tenth of a
picosecond (func core at SS -173.8 ps before and -167.9 ps after repair, func edge
at SS -119.0 and -102.6 ps), so its layout repeats release 1.8's. Its top
sign-off (`make signoff-top`, started at 13:26 on 2026-12-31) had
reached these results when this commit was made (run record "Aoraki-AWB
release 1.9", section 6):

- open: setup -102.1 ps at func and mbist SS (`u_search.u_peak.peak_bin[0]`
  to `peak_score[10]`, as on release 1.8), and 7 / 3 / 1 pins over the slew
  limit at SS / TT / FF, worst 512.4 ps at `clkbuf_leaf_145_clk_regs/A`;
  both miss the figures given for release 1.3 (-71.7 ps, 352.6 ps);
- passed: gate-level simulation (24 of 24 items; the item failed only on
  its pending row, now removed), hold at every corner, shift-mode output
  setup, clocks, IR drop, routing, LVS, equivalence, the RTL comparison,
  crossings, power, grid, bench, coverage and the constraint checks; the
  reset four-state, TAP (56 checks) and MBIST (86 and 29 checks) netlist
  simulations, the scan shift simulation at both levels and the scan
  isolation proof; the chain lists came out unchanged (61 lockup latches);
- not ended: DRC and mutants; not run: flat timing, the level checks, the
  TAP list and the hand-off views.

The partition passes on it (`SIGNOFF PASS`, 28
checks, setup +4.5 ps at SS, hold +10.4 ps at FF; `make signoff-stats` in
the release 1.9 clone), and the partition's chain list, scan shift
simulation and reset four-state simulation pass on its final netlist.

Release 1.8 (`make final-top` at ffafe6a, RTL of 34dd5e7; run record
"Aoraki-AWB release 1.8") is the layout whose top sign-off figures stand,
recorded part way:

- open: setup -102.1 ps at func and mbist SS (21 endpoints, TNS
  -0.97 ns, `u_search.u_peak.peak_bin[0]` to `peak_score[10]`); 7 / 3 / 1
  pins over the slew limit at SS / TT / FF, worst 512.4 ps at
  `clkbuf_leaf_145_clk_regs/A`; gate-level simulation 0 of 24 items, every
  run stopped at power-up on the partition's `ready_advances`, which
  26553fa has since held off (24 of 24 items passed on release 1.8's
  netlists with that RTL, `signoff run --only gatesim`, not a sign-off);
- passed: hold at every corner (+2.9 ps), clocks (the core_clk
  port-register skew included), IR drop, routing, LVS, equivalence,
  crossings, power, grid, bench, coverage, constraints; the reset
  four-state, TAP and MBIST netlist simulations;
- not ended or not run: DRC, the RTL comparison, mutants, flat timing,
  the scan shift simulation, the level checks, the scan isolation proof.

These miss the figures given for release 1.3 (setup -71.7 ps, slew worst
352.6 ps). The TAP list and the top's chain list in `handoff/` are release
1.8's (`mbist_run_tck` 121, 61 lockup latches). The hand-off views and the
layout figures of `doc/integration.rst` and of the table below are still
release 1.3's (run record "Aoraki-AWB release 1.3"), a layout of the RTL
before the repairs, unless a row names another run.

**Flow inputs changed since release 1.8's files (ffafe6a):**
`constraints/awb_top/ports_reset.sdc` (c4e0948: the bound from `rst_n` to
the gated ports in shift), `flow/awb_top/eco.tcl` (its guide procs moved
to `flow/awb_top/guides.tcl`), `flow/awb_top/guides.tcl`,
`flow/awb_top/peak_gather.tcl` and the Makefile (`AWB_PEAK_GATHER`,
`AWB_GATHER_STAGE`, `AWB_GATHER_CLOCK`). With `AWB_PEAK_GATHER=0` the
default build has finished a run with these files (release 1.9). With
`AWB_PEAK_GATHER=1` no run has finished: the five runs of the step at
d5417cf to 2f13608 and at bb28e64 stopped (run record "Aoraki-AWB release
1.9", sections 1 and 5); at bb28e64 the round's func core session read
-181.0 ps at SS after repair, worse than -167.9 ps without the step, and
stopped on DRT-1231. `peak_gather.tcl` stays in the tree, off, and runs at
bb28e64 with `AWB_PEAK_GATHER=1`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition, signed off | slack >= 0, every mode and corner | setup +4.5 ps (SS), hold +10.4 ps (FF) | release 1.3, `signoff run signoff/awb_stats.toml --record` |
| Core clock, partition, flat | slack >= 0 | +4.5 ps setup, +10.4 ps hold, all six sessions pass | `scripts/flat_timing.sh --level awb_stats` at ae7ba3f |
| Core clock, top, signed off | slack >= 0, every mode and corner | setup -71.7 ps at func and mbist SS (42 endpoints, TNS -0.89 ns; `gain_valid[3]` to `u_axil_regs.gain_count[63]`), met at TT and FF; hold met at every corner (+3.6 ps) (open) | release 1.3, `signoff run signoff/awb_top.toml --record` |
| Flat timing, both levels | slack >= 0 | setup -71.7 ps SS (42 endpoints), +189.7 ps FF; hold -36.9 ps SS (3 endpoints), -15.3 ps FF (2) in func and mbist, `scan_in` into cfg_clk registers, where sign-off reads hold met; shift passes; no warning (open) | release 1.3, `make flat-timing` |
| Global route, top | no overflow | 31 gcells, cleared by the detailed route (open) | trial h of the tenth pass, whose global route release 1.3 repeats |
| Routing, top | signals on M2 to M7, no violation | none above M7, 0 violations after the last-violation round | release 1.3, `signoff run signoff/awb_top.toml --record` |
| Static IR drop, top share | <= 2.0% | 1.26% (8.79 mV) on the worst rail, passed | release 1.3, `signoff run signoff/awb_top.toml --record` |
| Static IR drop, partition share | <= 0.4% | 0.31% VDD, 0.26% VSS | `signoff run signoff/awb_stats.toml` at e636868 |
| Port-register skew, top | within 44.4 ps of the mean | core_clk 52.0 ps at SS, 56.3 ps at TT, 57.0 ps at FF (33 of 135 over each, `gain1_data[7]` late); cfg_clk met (open) | release 1.3, `signoff run signoff/awb_top.toml --record` |
| Clock-pin slew at TT, top | <= 60 ps | met | release 1.3, `signoff run signoff/awb_top.toml --record` |
| Pin slew and capacitance, top | <= 320 ps, Liberty limits | 10 pins over 320 ps at SS, 4 at TT, 4 at FF (worst 352.6 ps, `wire14183/A`); none over a capacitance limit (open) | release 1.3, `signoff run signoff/awb_top.toml --record` |
| Tap distance, top | <= 30 um | met | release 1.3, `signoff run signoff/awb_top.toml --record` |
| Port-register spreads, top | 27 ps (gain, AXI4-Lite, MBIST) | AXI4-Lite 40.3 ps at SS (open); gain0 to gain3 1.7 to 6.3 ps, MBIST 17.7 ps pass | release 1.3, `make level-checks` |
| Power at the workload, top | estimate | 85.98 mW at TT | release 1.3, `signoff run signoff/awb_top.toml --record` |
| Pixel rate while streaming | >= 1.9 pixels a clock | 1.9624 | awb_stats_tb workload |
| Cycles per zone search | <= 15,000 | 12,243 | awb_top_tb workload |
| Minimum vertical blanking, no frame skipped | 15 (Z + G) + 1,000 cycles | A blanking of 184,645 cycles (15 x 12,243 + 1,000, with G not measured) was run with SKIPPED 0 | awb_top_tb blanking |
| Cells, first synthesis | planned 24,000 x 4 + 17,000 | 10,300 x 4 + 33,403 = 74,603 | `make synth-stats synth-top` |
| SLVT share | <= 25% | 11.0% top, 14.5% partition, 12.7% block | release 1.3, `make level-checks` |
| Partition utilization | 53% | 52.8% at synthesis, 56.0% routed | `scripts/check_level.tcl` |
| Die | rectangle near 1.6:1, 75,962 um2 | 348.624 x 217.890 um, 75,962 um2 (1.600:1) | `make floorplan-top` |
| Channels between partitions | <= 10 um | 9.864 to 9.912 um | `make check-floorplan-top` |
| SRAM macros placed | 38 | 38 (32 in partitions, 6 at the top) | `make place-stats place-top` |
| Mutants caught, partition | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | `signoff run --only mutants` |
| Mutants caught, top | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | `signoff run --only mutants` at d6d2f0d (RTL of 34dd5e7) |
| Coverage, lines and branches | >= 90% | 100.0% / 99.4% partition, 99.4% / 96.8% top | `signoff run --only coverage`, in CI |
| Reset, four-state simulation | no unknown control output | pass on both final netlists | `scripts/reset_xsim.sh` in release 1.3 |
| Resets from a random start, RTL | every run passes with assertions from time 0 | 16 of 16 seeds of `reset_min` pass at 26553fa (5 of 16 failed `ready_advances` at b0bb1bf) | `scripts/random_start_sim.sh`, in CI |
| Scan chains | 32 within 2% | 32 x 282 to 283 registers (0.35%), 61 lockup latches; shift simulation passes through every chain (9,588 checks) on release 1.3 | `scripts/scan_chains.py` on release 1.8's netlists (`handoff/`), `scripts/scan_shift_sim.sh` in release 1.3 |
| TAP, netlist | IDCODE, BYPASS, both resets | pass, zero delay (IDCODE 0x1A7B0001), 56 checks | `scripts/tap_sim.sh` in release 1.3 |
| MBIST, netlist | 38 fail bits in order, each kind of macro seen | pass, zero delay, 2,556 core cycles a run, 146 checks in two benches | `scripts/mbist_sim.sh` in release 1.3 |

The TAP and MBIST netlist simulations run without SDF delays (run record
"TAP and MBIST Netlist Simulation").

What is closed: the specification and reference models, the RTL repairs
with their bench runs, both testbenches with their mutant and coverage
bars, the constraints of `func`, `shift` and `mbist` at both levels, and
the partition through sign-off. Every item of the top that release 1.3
closed stands open again until a layout of the repaired RTL is signed
off. What is open stands in `signoff/pending`, each row with its figure,
cause and attempts.

## Tools

The project needs these installed tools:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command; only its `SIGNOFF PASS` counts as signed off |
| Yosys with `read_slang` | synthesis |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform) | floorplan, placement and the rest of the flow |
| Verilator | testbenches (through `signoff`), random-start RTL simulation |
| Icarus Verilog | four-state reset simulation, scan shift simulation, TAP and MBIST netlist simulations |
| Python 3 | reference models and case generators |
| KLayout | layout pictures |

## Test command

CI runs `.ci/run`, which installs the Debian packages it needs and runs

    make test

`make test` runs `scripts/ci_test.sh`: `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the MBIST bench on the
RTL (`make mbist-sim-rtl`), the top testbench's `reset_min` test on the RTL
from 16 random power-up states with every assertion live from time 0 (`make
random-start`, run record "Random-Start RTL Simulation"), the partition
through global and detailed placement with its failure checks
(unconstrained endpoints, unmatched constraints, illegal macros,
unconnected supplies), the floorplan and scan target check on the placed
partition, `signoff run --early` on the placed partition and on the top's
synthesized netlist. The last line is `N passed, M failed`.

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

`AWB_TABLE_READ` chooses the placement of the table read at the top. The
default, 3, moves the acknowledge beside the read data's gating after
global placement (`flow/awb_top/table_ack.tcl`, eighth-pass record,
section 2). 1 and 2 are the sixth pass's trials of
`flow/awb_top/table_read.tcl` (1 moves the 128 table registers with the
read multiplexer beside the AXI4-Lite read data, 2 only the gating; runs
B and D, section 13 of that record); 0 leaves the table read to the
placer.

The top's tree buffers are placed again after the tree
(`flow/awb_top/clock_branch.tcl`, `AWB_CLOCK_BRANCH=2`) and the table
read's launch registers are brought to the clock's mean with the port
registers (`flow/awb_top/port_balance.tcl`, `AWB_BALANCE_LAUNCH`): trial d
of the eighth pass, the default since release 1.2. On by default since
the tenth pass (trial f2 of the ninth pass, in release 1.3):
`AWB_CLOCK_BRANCH_KEEP=none` places cfg_clk's tree again too,
`AWB_TREE_BALANCE=1` delays early subtrees to the registers' median
(`flow/awb_top/tree_balance.tcl`), `AWB_BALANCE_CFG=1` brings cfg_clk's
AXI4-Lite registers to core_clk's mean, and `AWB_CLOCK_BRANCH_CHANNEL=12`
keeps tree buffers out of channels between blocks narrower than 12 um
(trial h of the tenth pass; 0 turns it off); these are release 1.3's
defaults. `AWB_CAPTURE_DELAY=1` (off by default) lets the round's func
session at SS put clock delay on the capture registers of failing
crossings (`flow/awb_top/capture_delay.tcl`; trial i of the eleventh
pass, judged at the round only).

The top's ECO stage starts with `flow/awb_top/peak_gather.tcl` when
`AWB_PEAK_GATHER=1` (off by default, since no run of it has finished): it moves the peak
search's last stage beside its score registers with the logic fed only by
it, puts repeater chains on the nets that the move lengthens, and puts
repeaters on clock nets whose far loads see over 300 ps of slew, with
delay cells that bring each load's registers back to their clock arrival
(`AWB_GATHER_CLOCK=matched`; `all` repeats every clock net with a load
over 200 um without that correction, `none` touches no clock net; run
record "Aoraki-AWB release 1.9", section 4).

`make signoff` runs `signoff run` on both levels (into `build/signoff/`),
then `scripts/flat_timing.sh` on both levels' layouts and parasitics, the
chain lists in `handoff/`, `scripts/scan_shift_sim.sh`,
`scripts/reset_xsim.sh`, the TAP and MBIST netlist simulations
(`scripts/tap_sim.sh`, `scripts/mbist_sim.sh`) with the TAP instruction
list in `handoff/`, `scripts/check_level.tcl` and the scan isolation proof
on the final netlists and databases. Every step runs, and the target fails
at the end if any step failed. `make signoff SIGNOFF_FLAGS=--record` writes
the sign-off figures into `runs/signoff.csv`, as the release builds did. The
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
| `tb/` | testbenches, memory and clock gate models, reset and scan simulation benches |
| `model/` | bit-exact reference models in Python |
| `tests/` | case generators, and generated cases in `tests/cases/` |
| `constraints/` | SDC by level and mode, arranged by clock and interface |
| `flow/` | the flow's configuration and Tcl by level and stage |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, locked limits, open items |
| `scripts/` | project checks and utilities |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records, layout and congestion pictures |
| `handoff/` | chain lists and TAP instruction list, generated from the final netlists |

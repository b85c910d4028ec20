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

The design is **not signed off**. Each figure of this section names the
run that made it, and `runs/runs.rst` lists every run; release 1.8's
layout was built from the files of ffafe6a. Of the files that the flow
reads, only `constraints/awb_top/ports_reset.sdc` has changed since
(c4e0948), and only for the shift mode, which the flow does not use.

The RTL is no longer the frozen ae7ba3f. 65a8fc0 asserts the core reset
synchronously on every clock, gates the ready and valid ports with
`rst_n`, keeps the engine idle through table accesses and takes the MBIST
fail bits only under a done seen after the sample; 34dd5e7 gates the gain
ports to 1.0 with `rst_n` as well (Interface, sections 4 and 5). Every
change has a bench run that failed before it and passes after it.

No top layout of this RTL has been signed off yet:

- Release 1.7 (a clean clone of 65a8fc0, moved to 8515cc6 after two flow
  fixes) signed off the partition and stalled in the top's detailed route
  at 854 violations, nearly all in the south margin under partition 2
  (`runs/release_1.7.rst`).
- Release 1.8 (ffafe6a, the gain ports' own cells kept inside their fenced
  gain regions) routed the top with no violation, ran the last-violation
  round and its final stage (`runs/release_1.8.rst`). Its top sign-off
  (`make signoff-top`) had reached these results when this commit was
  made: setup -102.1 ps at func and mbist SS (21 endpoints, in
  `u_search.u_peak`), hold met at every corner, 7 / 3 / 1 pins over the
  slew limit at SS / TT / FF, and every gate-level run failing at power-up
  on the partition's `ready_advances` check (record section 4); clocks,
  IR drop, routing, LVS, equivalence, crossings, power, grid, bench,
  coverage and the constraint checks passed; DRC, the RTL comparison and
  mutants had not ended. Output setup in shift failed on the 141 gated
  ports until c4e0948. The reset four-state simulation and the TAP netlist
  simulation passed on it, and so did the MBIST netlist simulation, from
  which `make tap-list` wrote the TAP list in `handoff/` again
  (`mbist_run_tck` 121, as before) with the top's chain list (61 lockup
  latches, where the documents still give release 1.3's 63); flat timing,
  the scan shift simulation, the level checks and the scan isolation proof
  have not run on it.

The top's figures below are still those of release 1.3, the layout that
`make signoff` built from a clean clone at cfcb7e5 with the RTL of ae7ba3f
(`runs/release_1.3.rst`; its stages and sign-off are in section 6 of
`runs/awb_top_eleventh_pass.rst`, its figures in `runs/signoff.csv`),
unless a row names another run. The hand-off views and the figures of `doc/integration.rst` are also
release 1.3's (`runs/handoff_views.rst`, section 8), so they describe the RTL
before the repairs.

- `awb_stats`: `SIGNOFF PASS`, 28 checks passed, the lock among them
  (setup +4.5 ps at SS, hold +10.4 ps at FF), on release 1.8's build at
  ffafe6a (`make signoff-stats`), as in release 1.7 and at ae7ba3f.
- `awb_top`, release 1.3: `SIGNOFF OPEN` (not signed off), 26 checks passed; open
  under their rows in `signoff/pending`: slack (setup -71.7 ps at func
  and mbist SS, 42 endpoints), clocks (core_clk port-register skew) and
  electrical (10 pins over the slew limit at SS). Placement, routing (0
  violations), grid, IR drop, DRC, LVS, equivalence, gate simulation,
  power, mutants and the rest pass; hold is met at every corner.
  `signoff run --release` was not run, since it is made only when every
  level passes.
- Flat timing failed: setup -71.7 ps at SS, and hold -36.9 ps at SS and
  -15.3 ps at FF from `scan_in` ports into cfg_clk registers in func and
  mbist, which the top's sign-off reads as met: flat timing takes the
  port budgets' reference pin from the mean over the partitions'
  registers as well, about 52 ps earlier than the top's
  (`runs/awb_top_twelfth_pass.rst`, section 3). The chain lists came out
  unchanged; the scan shift, reset, TAP and MBIST simulations and the
  scan isolation proof passed at both levels; the level checks failed
  only on the AXI4-Lite spread (40.3 ps at SS against 27 ps). The release
  run was stopped during the MBIST simulation at the end of its session,
  and its last four steps ran afterwards on the same build
  (`runs/release_1.3.rst`, section 2).

The eleventh pass (`runs/awb_top_eleventh_pass.rst`) found why trial h's
sign-off read setup 76 ps worse than its round: the hold repairs' setup
guard gave each net only the slack of the worst path into each endpoint,
so that the round's FF session put two HB4xp67 cells on nets that it
listed at 161.1 and 281.1 ps and that carried -146.8 ps at sign-off. The
guard now reads each net's slack at its driver (cfcb7e5). From release
1.2 to release 1.3: setup at SS -140.1 to -71.7 ps (169 to 42 endpoints,
TNS -8.51 to -0.89 ns); hold at TT and FF from -10.6 and -26.7 ps to met
(+3.6 ps); IR drop on VSS 2.17% to 1.26%, now passed; pins over the slew
limit at SS 19 to 10 (worst 425.5 to 352.6 ps); but the core_clk
port-register skew at SS from 45.2 to 52.0 ps (the gain1 branch late on
its routed clock net, record section 4); the AXI4-Lite spread at SS went
from 127.0 to 40.3 ps on trial h2's identical layout, still over 27 ps.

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
| Scan chains | 32 within 2% | 32 x 282 to 283 registers (0.35%), 63 lockup latches; shift simulation passes through every chain (9,588 checks) | `scripts/scan_chains.py`, `scripts/scan_shift_sim.sh` in release 1.3 |
| TAP, netlist | IDCODE, BYPASS, both resets | pass, zero delay (IDCODE 0x1A7B0001), 56 checks | `scripts/tap_sim.sh` in release 1.3 |
| MBIST, netlist | 38 fail bits in order, each kind of macro seen | pass, zero delay, 2,556 core cycles a run, 146 checks in two benches | `scripts/mbist_sim.sh` in release 1.3 |

What is closed: specification and reference models, the RTL repairs of
65a8fc0 and 34dd5e7 with their bench runs, both testbenches with their mutant and coverage bars, constraints
for `func`, `shift` and `mbist` at both levels, the partition through
sign-off, and for the top: the floorplan from the data flow, the repair
after global routing and the last-violation round inside `make
final-top`, detailed routing with no violation, hold at every corner and
mode, the IR drop, the tap distance, the output setup, the clock-pin slew,
the grid, DRC, LVS, gatesim, equivalence, flat-timing constraints without
warnings, the gain port-register spreads, the TAP and MBIST netlist
simulations, the chain and TAP instruction lists in `handoff/`, `make
handoff` for the views, and `make signoff` runs from a clean checkout
(releases 1.0 to 1.3). Every item of the top in this list was closed on
release 1.3, before the RTL repairs, and stands open again until release
1.8 or a later layout has been signed off.

The twelfth pass (`runs/awb_top_twelfth_pass.rst`) found that flat
timing reads the port budgets from a reference 52.1 ps earlier than the
top's (the mean includes the partitions' registers), and changed the
round's func session at SS: clock delay at the capture registers of
failing paths within and across clocks, with its bounds read after each
cell and port registers left alone (now on by default); setup repair at
SS alone; driver sizing and halfway repeaters for pins over 300 ps of
slew; the scan inputs timed 55 ps earlier for hold; repeaters on the slow
stages of failing setup paths (off by default). Trial k (release 1.3's
route, the new round with the defaults; own build, not a release) signed off with
setup at SS -71.7 to -45.4 ps (42 to 6 endpoints), hold met (+9.3 ps),
1 pin over the slew limit at SS and none at TT and FF (from 10 / 4 / 4),
flat hold met (from -36.9 ps), IR 1.26%, and the port-register skew
unchanged (52.3 / 56.5 / 57.3 ps). Trial m added the repeaters on
failing setup paths: worst setup -38.5 ps, but 20 endpoints (record
section 8), so that step stays off. The AXI4-Lite spread read 38.1 ps on
trial k. Setup at SS, the slew pin, the port-register skew and the
AXI4-Lite spread stay open.

The thirteenth pass (`runs/awb_top_thirteenth_pass.rst`) found that the
worst path left runs through a repeater chain that wanders north and
south through the channels (801.7 um through eleven buffers against
294.1 um straight), and that the gain1 port registers' last two clock
stages are 19.4 ps slower than gain2's. Two new steps of the round's
func session at SS rebuild such chains on the straight line
(`flow/awb_top/detour.tcl`) and size up the clock buffers above late port
registers (`flow/awb_top/port_advance.tcl`). Trial n (release 1.3's
route, both steps on; own build, not a release) signed off with setup at
SS -10.1 ps (3 endpoints, from -45.4 ps and 6 on trial k), the core_clk
port skew met at SS (35.9 ps) but 48.5 / 54.6 ps at TT / FF, one pin over
the slew limit (wire13758/A, 333.9 ps at SS), hold, IR drop, routing,
DRC and LVS passing, flat hold met, and every level check passed (the
AXI4-Lite spread 20.7 ps). Both steps are on by default since e609ba9,
which also lowers the round's slew target to 280 ps for the pin that
sign-off reads 34 ps slower than the round. At that target the round's
slew sizing stopped on trial o, at the first register among the drivers
(a lookup by name that the brackets of register names defeat); b211dc9
fixes it. Releases 1.4 (f9f96e8) and 1.5 (e609ba9) were stopped before
their sign-off when the round changed, and release 1.6 (a clean clone of
b211dc9) was lost with the machine it ran on; none has sign-off figures
(record sections 6 and 7). Release 1.8 is the first layout to run the
round of b211dc9 to its end.

What is open stands in `signoff/pending` with release 1.3's figures, its
causes and its attempts (release 1.8's round figures are in its record), and in sections 4 to 7 and 9 of the
eleventh-pass record: setup at SS (42 endpoints), led by the gain
strobes' crossing into `u_axil_regs.gain_count`, whose launch register
sits on the late gain branch; the core_clk port-register skew (the gain1
branch's routed clock net detours around the partitions); 10 pins over
the slew limit on long nets; the level checks' AXI4-Lite spread; flat
setup. Each has at least three recorded attempts (the pending rows list
them). Setup at SS has been attempted in the third to eleventh passes
without closing. The TAP and MBIST simulations ran without SDF delays
(`runs/netlist_sim.rst`).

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

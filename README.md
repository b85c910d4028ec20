# Aoraki-AWB

Aoraki-AWB is the auto-white-balance statistics and gray-search engine of a
camera ISP that runs four sensor pipes at once. Each pipe streams two RGB
pixels per clock into its own hardened statistics partition (`awb_stats`),
which counts log-chroma histograms for four zones of the frame. In vertical
blanking the top (`awb_top`) reads each zone, convolves it with a learned
filter by 2D FFT, adds a bias map, finds the gray point and sends smoothed
gains per pipe. Configuration is over AXI4-Lite, and MBIST of all 38 SRAM
macros runs through an IEEE 1149.1 TAP. The target is ASAP7 at 1.125 GHz.

![awb_top of release 1.2, routed after the last-violation round (make signoff from a clean clone, files of 3aa9f43)](runs/awb_top_route.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the
review table in `doc/design_review.rst`.

## Status

The design is **not signed off**. Release 1.2 is the layout that `make
signoff` built from a clean clone at 3aa9f43, with `build/` linked to a
new, empty folder (`runs/release_1.2.rst`; its stages and sign-off are in
section 6 of `runs/awb_top_ninth_pass.rst`, its figures in
`runs/signoff.csv`). The figures below are that build's unless a row names
another run; the run of each figure is in `runs/runs.rst`. The hand-off
views and the figures of `doc/integration.rst` are still release 1.0's
(a45fb8d, `runs/release_1.0.rst`). The files of this commit differ from
3aa9f43 in their defaults: trial f2's switches of the ninth pass are now on
(`AWB_CLOCK_BRANCH_KEEP=none`, `AWB_TREE_BALANCE=1`, `AWB_BALANCE_CFG=1`),
the round's guard is lowered to slow-corner slacks (FLW 1004), and tree
buffers are kept out of narrow channels between blocks
(`AWB_CLOCK_BRANCH_CHANNEL=12`). `make signoff` here therefore builds
trial h's layout of the tenth pass (`runs/awb_top_tenth_pass.rst`), not
release 1.2's; no `make signoff` from a clean checkout was run at this
commit, so no figure below comes from it.

- `awb_stats`: `SIGNOFF PASS`, 28 checks passed, the lock among them
  (setup +4.5 ps at SS, hold +10.4 ps at FF, as at ae7ba3f, where RTL is
  frozen; `runs/rtl_freeze.rst`).
- `awb_top`: `SIGNOFF FAIL`, 25 checks passed; failed: IR drop (VSS
  2.17% against 2%, a register-tree buffer placed in a channel between
  partitions; its pending row was removed after trial h of the tenth pass
  passed the IR check with this commit's defaults, so `signoff run` on
  release 1.2's layout fails it again); slack, clocks and
  electrical are open under their rows in `signoff/pending`. Placement,
  routing (0 violations), grid, DRC, LVS, equivalence, gate simulation,
  power, mutants and the rest pass. `signoff run --release` was not run,
  since it is made only when every level passes.
- `make signoff` ended with three failed steps: signoff-top, flat timing
  and the level checks; the chain lists, scan shift, reset, TAP and MBIST
  netlist simulations, TAP list and scan isolation proof pass.

This pass (`runs/awb_top_ninth_pass.rst`) made the eighth pass's trial d
the flow's default: the tree's buffers placed again and the table read's
launch registers brought to the clock's mean. From release 1.1 to release
1.2: setup at SS -208.2 to -140.1 ps (TNS -26.44 to -8.51 ns), the
clock-pin slew met (114.1 to 59.4 ps at TT), pins over the slew limit 31
to 19 (worst 723.8 to 425.5 ps), the gain3 spread met; but the VSS drop
went from 1.81% to 2.17% and the core_clk port-register skew from met to
55.0 ps at TT and 56.6 ps at FF. It also found that the round's guard
reads the AXI4-Lite port paths with both corners loaded, about 400 ps
optimistic, so that the round's shift session padded the write address
path, now the worst. Off by default and not yet in a release: the
cfg_clk tree placed again (`AWB_CLOCK_BRANCH_KEEP=none`), early subtrees
delayed to the registers' median (`AWB_TREE_BALANCE=1`,
`flow/awb_top/tree_balance.tcl`) and cfg_clk's AXI4-Lite registers
balanced (`AWB_BALANCE_CFG=1`): with all three (trial f2) the round's
result read -133.7 ps with TNS -2.19 ns in a probe, and hold at FF in the
func sessions was repaired.

The tenth pass (`runs/awb_top_tenth_pass.rst`) ran sign-off on trial f3
(trial f2's switches with the round's guard fix) in its own build, not
from a clean checkout (SIGNOFF FAIL): setup at SS -133.7 ps (52 endpoints, TNS -2.19 ns), hold
met at every corner, core_clk port-register skew 54.1 / 48.7 / 51.6 ps at
SS / TT / FF, 13 pins over the slew limit at SS (worst 417.1 ps); in its
level checks the AXI4-Lite spread went from 127.0 to 39.8 ps at SS (met at
FF, 23.9 ps) and the MBIST port registers' from a pass to 28.1 ps. It then
tried a keep-out for tree buffers in the channels between the blocks
(trial h), since release 1.2's worst VSS drop sat on clock buffers in the
channel between `u_stats2` and `u_stats3`. Trial h (own build, sign-off
partial when recorded) passes the IR check (VDD 1.12%, VSS 1.26%; trial
f3 2.08% on VSS) but reads setup -146.8 ps at SS (117 endpoints), worse
than trial f3's; section 4 of that record gives its figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition, signed off | slack >= 0, every mode and corner | setup +4.5 ps (SS), hold +10.4 ps (FF) | release 1.2, `signoff run signoff/awb_stats.toml --record` |
| Core clock, partition, flat | slack >= 0 | +4.5 ps setup, +10.4 ps hold, all six sessions pass | `scripts/flat_timing.sh --level awb_stats` at ae7ba3f |
| Core clock, top, signed off | slack >= 0, every mode and corner | setup -140.1 ps at func and mbist SS (169 endpoints, TNS -8.51 ns; `s_axil_awvalid` to `u_axil_regs.write_strobe[1]`), met at TT and FF; output setup met; hold met at SS, -10.6 ps TT, -26.7 ps FF in every mode (`sync_rst_n` into `u_axil_regs`) (open) | release 1.2, `signoff run signoff/awb_top.toml --record` |
| Flat timing, both levels | slack >= 0 | setup -140.1 ps SS (169 endpoints), +182.5 ps FF; hold +10.8 ps SS, -26.7 ps FF in func and mbist (9 endpoints); shift passes; no warning (open) | release 1.2, `make flat-timing` |
| Global route, top | no overflow | 21 gcells, cleared by the detailed route (open) | release 1.2, `make grt-top` |
| Routing, top | signals on M2 to M7, no violation | none above M7, 0 violations after the last-violation round | release 1.2, `signoff run signoff/awb_top.toml --record` |
| Static IR drop, top share | <= 2.0% | 1.64% VDD, 2.17% VSS at `clkbuf_5_27__f_clk_regs` in the channel between `u_stats2` and `u_stats3`; trial h of the tenth pass (this commit's defaults, own build): 1.12% VDD, 1.26% VSS | release 1.2, `signoff run signoff/awb_top.toml --record` |
| Static IR drop, partition share | <= 0.4% | 0.31% VDD, 0.26% VSS | `signoff run signoff/awb_stats.toml` at e636868 |
| Port-register skew, top | within 44.4 ps of the mean | core_clk 45.2 ps at SS (1 of 135 over), 55.0 ps at TT (33), 56.6 ps at FF (64), the gain1 registers late; cfg_clk 66.9 ps against 88.9 ps, met (open) | release 1.2, `signoff run signoff/awb_top.toml --record` |
| Clock-pin slew at TT, top | <= 60 ps | 59.4 ps at `u_axil_regs.gain_copy[100]/CLK`, met | release 1.2, `signoff run signoff/awb_top.toml --record` |
| Pin slew and capacitance, top | <= 320 ps, Liberty limits | 19 pins over 320 ps at SS, 4 at TT, 4 at FF (worst 425.5 ps, `wire13807/A`); none over a capacitance limit (open) | release 1.2, `signoff run signoff/awb_top.toml --record` |
| Tap distance, top | <= 30 um | met | release 1.2, `signoff run signoff/awb_top.toml --record` |
| Port-register spreads, top | 27 ps (gain, AXI4-Lite, MBIST) | AXI4-Lite 127.0 ps at SS, 89.5 ps at FF (open); gain0 to gain3 2.0 to 5.6 ps, phase, MBIST pass | release 1.2, `scripts/check_level.tcl` |
| Power at the workload, top | estimate | 85.93 mW at TT | release 1.2, `signoff run signoff/awb_top.toml --record` |
| Pixel rate while streaming | >= 1.9 pixels a clock | 1.9624 | awb_stats_tb workload |
| Cycles per zone search | <= 15,000 | 12,243 | awb_top_tb workload |
| Minimum vertical blanking, no frame skipped | 15 (Z + G) + 1,000 cycles | 184,645 cycles, SKIPPED 0 | awb_top_tb blanking |
| Cells, first synthesis | planned 24,000 x 4 + 17,000 | 10,300 x 4 + 33,403 = 74,603 | `make synth-stats synth-top` |
| SLVT share | <= 25% | 11.0% top, 14.5% partition, 12.7% block | `scripts/check_level.tcl` in release 1.2 |
| Partition utilization | 53% | 52.8% at synthesis, 56.0% routed | `scripts/check_level.tcl` |
| Die | rectangle near 1.6:1, 75,962 um2 | 348.624 x 217.890 um, 75,962 um2 (1.600:1) | `make floorplan-top` |
| Channels between partitions | <= 10 um | 9.864 to 9.912 um | `make check-floorplan-top` |
| SRAM macros placed | 38 | 38 (32 in partitions, 6 at the top) | `make place-stats place-top` |
| Mutants caught, partition | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | `signoff run --only mutants` |
| Mutants caught, top | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | `signoff run --only mutants` at ae7ba3f |
| Coverage, lines and branches | >= 90% | 100.0% / 99.4% partition, 99.4% / 96.8% top | `signoff run --only coverage`, in CI |
| Reset, four-state simulation | no unknown control output | pass on both final netlists | `scripts/reset_xsim.sh` in release 1.2 |
| Scan chains | 32 within 2% | 32 x 282 to 283 registers (0.35%), 63 lockup latches; shift simulation passes through every chain (9,588 checks) | `scripts/scan_chains.py`, `scripts/scan_shift_sim.sh` in release 1.2 |
| TAP, netlist | IDCODE, BYPASS, both resets | pass, zero delay (IDCODE 0x1A7B0001), 56 checks | `scripts/tap_sim.sh` in release 1.2 |
| MBIST, netlist | 38 fail bits in order, each kind of macro seen | pass, zero delay, 2,556 core cycles a run, 146 checks in two benches | `scripts/mbist_sim.sh` in release 1.2 |

What is closed: specification and reference models, RTL (frozen at
ae7ba3f), both testbenches with their mutant and coverage bars, constraints
for `func`, `shift` and `mbist` at both levels, the partition through
sign-off, and for the top: the floorplan from the data flow, the repair
after global routing and the last-violation round inside `make
final-top`, detailed routing with no violation, the tap distance, the
output setup, the clock-pin slew, the shift-mode hold, the grid, DRC, LVS,
gatesim, equivalence, flat-timing constraints without warnings, the gain
port-register spreads, the TAP and MBIST netlist simulations, the chain
and TAP instruction lists in `handoff/`, `make handoff` for the views, and
`make signoff` runs from a clean checkout (releases 1.0 to 1.2).

What is open stands in `signoff/pending` with release 1.2's figures, its
causes and its attempts, and in sections 6 and 8 of the ninth-pass
record: setup at SS, led by the AXI4-Lite write address path that the
round padded with hold buffers, then the config registers into
`zone_timer` and the gain calculation; hold at FF and TT from the reset
into `u_axil_regs`; the core_clk port-register skew at TT and FF; the IR
drop on VSS (release 1.2; passed by trial h); 19 pins over the slew limit; the level checks' AXI4-Lite
spread; and flat setup and hold. Setup at SS has been attempted in the
third to ninth passes without closing. The TAP and MBIST simulations ran
without SDF delays (`runs/netlist_sim.rst`).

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
the tenth pass (trial f2 of the ninth pass, not yet in a release):
`AWB_CLOCK_BRANCH_KEEP=none` places cfg_clk's tree again too,
`AWB_TREE_BALANCE=1` delays early subtrees to the registers' median
(`flow/awb_top/tree_balance.tcl`), `AWB_BALANCE_CFG=1` brings cfg_clk's
AXI4-Lite registers to core_clk's mean, and `AWB_CLOCK_BRANCH_CHANNEL=12`
keeps tree buffers out of channels between blocks narrower than 12 um
(trial h of the tenth pass; 0 turns it off).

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

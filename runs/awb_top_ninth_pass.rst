======================================================================
awb_top: ninth pass, release 1.2 and the balance of the clock trees
======================================================================

1. Starting point
=================

Release 1.1 (files of 53d0392) gave SIGNOFF PASS at ``awb_stats`` and
SIGNOFF OPEN at ``awb_top``: setup -208.2 ps at func SS (the table read's
data ``u_search.tbl_rdata`` to ``s_axil_rdata``), hold -27.5 ps at FF
(``sync_rst_n`` into ``u_axil_regs``), 31 pins over the slew limit at SS
and a clock-pin slew of 114.1 ps at TT, and the level checks missed the
AXI4-Lite port-register spread (117.8 ps at SS) and gain3's (33.6 ps).
Trial d of the eighth pass (the tree's buffers placed again and the table
read's launch registers brought to the clock's mean) read -117.7 ps at SS
in its round's SS session against release 1.1's -207.8 ps (eighth-pass
record, section 8).

2. Release 1.2's defaults
=========================

Both switches of trial d are now the Makefile's defaults
(``AWB_CLOCK_BRANCH = 2``, ``AWB_BALANCE_LAUNCH = u_search.tbl_ack*
u_search.tbl_rdata*``; 3aa9f43). Release 1.2 is ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` from a clean clone at 3aa9f43 with ``build/``
linked to a new, empty folder (section 7). Its tree stage and global
route gave trial d's figures to the tenth of a picosecond at eight threads
against trial d's six (tree stage -148.4 ps before the sessions and -63.9
ps after them; global route -494.5, -103.7 and -144.9 ps at SS).

port_balance.tcl now stops (FLW 949) when a register named by
``AWB_BALANCE_LAUNCH`` is clocked by anything but core_clk alone: a leaf
of another tree moved onto a register-tree branch would change its clock.
It was seen to fail on a bad input: a probe session of the slow balance on
trial d's tree database with ``AWB_BALANCE_LAUNCH='u_axil_regs.s_axil_rdata*'``
stopped with "launch register u_axil_regs.s_axil_rdata[0]... is clocked by
cfg_clk, not core_clk alone".

3. What the trees do to the misses
==================================

Probes on trial d's database after the round's fourth session (shift
core, the last one that finished; the shift edge sessions had not), with
the SPEF that the round extracted from it, at SS:

- Setup -118.4 ps, TNS -4.49 ns, 122 endpoints. Worst groups:
  ``u_axil_regs.cfg_min_sum`` to ``u_search.zone_timer`` (16 endpoints,
  -118.4 ps), ``u_gain_calc.addend`` to ``total`` (13, -99.3 ps),
  ``cfg_min_sum`` to ``zone_qualifies`` (4, -87.8 ps), ``gain_valid_late``
  to ``u_axil_regs.gain_count`` (3, -82.7 ps), ``tbl_ack`` to
  ``s_axil_rdata`` (3, -67.3 ps), ``u_hist_load.second`` to ``pair_sum1``
  (3, -67.3 ps). ``u_gain_smooth.add_slot`` to ``state`` and the write
  strobe from ``s_axil_wvalid`` (release 1.1: -188.4 and -174.8 ps) are no
  longer among them.
- Clock arrivals (late, SS) by tree: the free register tree 1,915
  registers at 550 to 950 ps in two groups (938 registers at 550 to 650
  ps on the leaves nearest its root in the north strip, 896 at 700 to
  750 ps); the engine's gated tree 1,482 registers at 726 to 833 ps;
  cfg_clk 1,460 registers at 585 to 940 ps. Release 1.1's final database
  with sign-off's SPEF: core_clk 550 to 1,000 ps, cfg_clk 600 to 1,000 ps.
- The worst paths are spread by the trees, not by their logic:
  ``cfg_min_sum`` is clocked at 915.4 ps and ``zone_timer`` at 530.2 ps
  (385 ps against the path, whose data takes 574 ps of the 888.8 ps
  period); ``addend`` at 803.8 ps and ``total`` at 629.2 ps, both in
  ``u_gain_calc``. ``gain_valid_late`` to ``gain_count`` carries four hold
  buffers (466 ps at SS) that the hold repair put there because
  cfg_clk's leaf was 126 ps after core_clk's.
- Hold at FF from ``sync_rst_n`` into ``u_axil_regs`` (release 1.1, FF
  SPEF of sign-off): the reset register hangs from a register-tree leaf
  at 355.0 ps, ``u_axil_regs.tbl_req`` from a cfg_clk leaf at 532.8 ps.
  The nets of each path's last stage carry 10.4 to 109.6 ps of setup
  slack at SS (the write-side paths into the same registers), so the
  round's guard holds them (three times the lack plus 20 ps) and the
  repair cannot put delay there; the reset trunk's own nets carry -63.6
  ps. The miss is the 178 ps between the two trees at FF.

4. Balance of the trees (trials e to g)
=======================================

Three changes, each off by default, read from the Makefile:

- ``AWB_CLOCK_BRANCH_KEEP`` (default ``clkbuf_0_cfg_clk``): the cfg_clk
  tree is placed again with the others when the pattern matches no buffer
  (``none``).
- ``AWB_TREE_BALANCE = 1`` (flow/awb_top/tree_balance.tcl, sourced by
  clock.tcl once the SDC is read on the built tree, ahead of the SRAM
  clock taps and the repairs): the median late clock arrival of the
  registers of core_clk and cfg_clk is the target; the tree is walked from
  the clock port, and a buffer whose registers (through buffers and clock
  gates) all fit gets a chain of BUFx2 cells in front of its input that
  brings their mean to the target without taking its latest register more
  than 20 ps past it; otherwise its children are taken. A buffer whose
  subtree reaches a partition or an SRAM is never delayed as a whole, a
  clock gate's clock pin never. The tree builder's dummy loads
  (``clkload*``, which drive nothing) are left out: counted as other
  loads, they kept 133 cfg_clk leaves from being delayed as a group in the
  first try (trial f, below), which then put 4 to 6 buffers on each leaf.
- ``AWB_BALANCE_CFG = 1`` (port_balance.tcl): the 105 cfg_clk registers on
  AXI4-Lite port paths are brought to core_clk's mean with the port
  registers, each moved only onto a branch of its own tree.

From release 1.1's placement (the same ``3_place.odb`` as release 1.2's),
four threads a trial (trials e and f six), figures at SS from the stage
logs and, for TNS and groups, from probes on the global route's database
with its global-routing parasitics:

- Trial e, cfg_clk placed again (``KEEP = none``) alone: the AXI4-Lite
  registers came 90 ps before core_clk's port registers (511.8 to 557.8
  ps against a mean of 625.7 ps), and setup before the port balance read
  -359.8 ps (TNS -20.51 ns) against trial d's -255.5 ps (-13.17 ns).
  Stopped in the port balance.
- Trial f, e with both balances, before the dummy-load fix: the tree
  balance put 799 buffers on 229 chains; the SRAMs' write data (launched
  by AXI4-Lite registers still at about 490 ps) missed hold at SS by
  -162.0 ps, the hold repair put 350 buffers there and setup at SS went
  from -49.6 to -93.8 ps. Stopped.
- Trial f2, as f with the fix, and trial g, both balances with cfg_clk's
  tree left as built:

==================================  ==============  ==============  ==============
Figure (func SS)                    Trial d,        Trial f2        Trial g
                                    release 1.2
==================================  ==============  ==============  ==============
Registers' clock arrival, before    549 to 832 ps   511 to 790 ps   552 to 796 ps
the tree balance (placement)        (trial d's)
After it                            --              515 to 790 ps;  643 to 795 ps;
                                                    all but one     24 chains,
                                                    625 to 790;     32 buffers
                                                    41 chains, 116
                                                    buffers
AXI4-Lite spread, before and after  103.8 ps        28.6 to 19.3    67.1 to 33.2
the port balance (placement, late)                  ps              ps
Tree stage, after the sessions      -63.9 ps        -80.8 ps        -122.2 ps
Global route, after the slow        -103.7 ps       -70.1 ps        -71.6 ps
session
Global route, end                   -144.9 ps       -98.6 ps        -123.2 ps
TNS, end (probe)                    -8,627 ps       -2,817 ps       -6,404 ps
Violating endpoints (probe)         181             113             246
Global overflow                     21 gcells       48 gcells       55 gcells
==================================  ==============  ==============  ==============

The tree balance of trial f2 left one register early and moved 2,501
registers into 650 to 675 ps; the registers later than 700 ps (813,
mostly the engine's gated tree) stay, since only delay can be added. In
the slow session after the tree, the hold repair at SS cost trial f2 38 ps
of setup (-42.5 to -80.8 ps, 189 buffers) and trial g 44 ps (108
buffers), against none in trial d (194 buffers): the balanced trees
moved hold onto paths that share nets with setup-critical ones. At the
global route trial f2 was the best of the three; trial g kept 33.3 ps of
hold at FF after its fast session.

5. Trial f2 routed, with the round
==================================

Trial f2 was routed and given the round (``make eco-top``, six threads,
the three switches on the command line; detailed route 33 min, round 46
min). Round sessions against release 1.2's, from each session's log
(setup at SS, hold at FF unless named):

=========================  ================================  ================================
Round session              Release 1.2 (= trial d)           Trial f2
=========================  ================================  ================================
func core, before          setup -202.8 ps, hold -52.6 ps    setup -293.5 ps, hold -50.9 ps
func core, after repair    -153.4 ps, -13.7 ps; 904 cells    -250.6 ps, -16.1 ps
func edge at FF            hold -51.4 to -26.0 ps            hold -14.3 to +2.1 ps
func edge at SS            setup -117.7 ps, hold -10.4 ps    setup -133.7 ps, hold +0.7 ps
shift core                 hold at FF -2.2 to +10.3 ps       no violation (hold +2.1 ps at FF)
shift edge at SS           hold -36.2 to +10.6 ps, 73        no violation (hold +1.3 ps)
                           buffers
shift edge at FF           hold -47.1 to -26.4 ps            no violation (hold +2.1 ps)
=========================  ================================  ================================

A probe on trial f2's result with the round's last SPEF (func, SS): setup
-133.7 ps, TNS -2.19 ns, 52 endpoints; worst groups ``tbl_ack`` to
``s_axil_rdata`` (2, -133.7 ps), ``gain_valid`` to
``u_axil_regs.gain_count`` (15, -121.8 ps), ``u_mbist64.address`` (11,
-107.1 ps), the gain calculation's chroma (4, -40.7 ps). Release 1.2
signed off at -140.1 ps, TNS -8.51 ns, 169 endpoints (section 6). Trial f2
was not taken to sign-off, IR drop, flat timing or the level checks; the
switches stay off by default. No shift session of trial f2 found a hold
miss, so the AXI4-Lite port paths got no
hold buffers there (release 1.2: 73 at SS, section 6), and the hold at FF
that release 1.2 misses in every mode read +2.1 ps in the round's FF
sessions.

Trial f3 is trial f2's round again (eight threads) with the guard fix of
section 8 in eco.tcl: the func edge session at SS writes the setup slack
of the nets on paths under 400 ps with the slow corner alone and lowers
the core session's list to it (FLW 1004: 15,560 nets read, 5,026 lowered
or added). The func edge session at FF then held 6,695 nets against
trial f2's 6,041 and, like it, inserted 48 hold buffers and reached
+2.1 ps; every session's slack equalled trial f2's, and the shift
sessions again found no hold miss, so the fix was not judged on a layout
whose shift sessions repair hold.

6. Release 1.2
==============

``make signoff`` from a clean clone at 3aa9f43 (Aoraki-AWB release 1.2).
Its tree stage and global route equal trial d's (section 2); its round
read setup -117.7 ps at SS in the func edge session, as trial d's did.
Sign-off of ``awb_top``: SIGNOFF FAIL, 25 passed, failed ir, open slack,
clocks and electrical. What each miss comes from (probes on the final
database with sign-off's SPEF):

- Setup -140.1 ps at SS (169 endpoints, TNS -8.51 ns). The worst groups
  are the AXI4-Lite write address phase from ``s_axil_awvalid``
  (``write_strobe`` 4 endpoints at -140.1 ps, ``write_data`` 27 at -135.6
  ps, ``write_addr`` 14 at -117.6 ps), then ``cfg_min_sum`` to
  ``zone_timer`` (16, -118.8 ps), ``addend`` to ``total`` (13, -99.3 ps),
  ``gain_valid_late`` to ``gain_count`` (3, -82.7 ps), ``tbl_ack`` to
  ``s_axil_rdata`` (3, -67.1 ps). The write address path was not among
  the violations of trial d before the round's shift edge sessions
  (section 3): its worst path now carries five hold buffers
  (``hold19605``, ``hold21233``, ``hold21234``, ``hold21235``,
  ``hold21007``), and the round's shift edge session at SS inserted 73
  hold buffers, on D pins of ``u_axil_regs`` among others, with one net
  held. The
  guard read 274.6 to 381.4 ps of setup slack on that path's nets from the
  func core session's list, which is written with both corners loaded;
  sign-off reads -140.1 ps. The guard list of the port paths must come
  from a session with the slow corner alone.
- Hold -26.7 ps at FF, -10.6 ps at TT (``sync_rst_n`` to
  ``u_axil_regs.s_axil_rvalid``), as in release 1.1 (section 3).
- Port-register skew: core_clk 45.2 ps at SS (1 of 135 over 44.4 ps),
  55.0 ps at TT (33 over) and 56.6 ps at FF (64 over), the gain1
  registers late. The balance runs at SS alone. That the gain1 branch
  carries more wire than the mean, whose delay does not shrink with the
  cells' at TT and FF, is a guess that was not read on the database.
  Release 1.1 met all three corners (35.0, 15.5 and 19.0 ps).
- Clock-pin slew at TT: 59.4 ps against 60 ps, met (release 1.1: 114.1
  ps at ``u_mbist128.expect_pipe``, which hung from a branch net 140 um
  from its repeater).
- IR drop: VDD 1.64%, VSS 2.17% against 2%, at
  ``clkbuf_5_27__f_clk_regs``, a BUFx8 of the register tree that
  clock_branch.tcl placed in the channel between ``u_stats2`` and
  ``u_stats3`` at (231.0, 132.3); VDD's worst point is beside it
  (``clkbuf_5_22_0_cfg_clk``, 1.64%). The channel has rows there, so the
  point was legal; the grid in the channel was not read, but both rails'
  worst points lie at this spot. Release 1.1
  read 1.60% and 1.81%. The next fix keeps clock buffers out of the
  channels (section 8).
- Slew: 19 pins over 320 ps at SS, 4 at TT and FF, worst ``wire13807/A``
  425.5 ps and ``wire14183/A`` 404.9 ps (release 1.1: 31 pins, worst
  723.8 ps on the register tree's repeater, which the tree's placement
  removed).
- Level checks: AXI4-Lite port-register spread 127.0 ps at SS (707.7 to
  834.6 ps), 89.5 ps at FF; cfg_clk's registers are not balanced
  (``AWB_BALANCE_CFG``, off). Gain3 passes (4.9 ps).

7. Checks of this pass seen to fail
===================================

- FLW 949 (port_balance.tcl, a launch register not on core_clk alone):
  seen to fail, section 2.
- FLW 1000 and FLW 1002 (tree_balance.tcl: no register, no buffer on the
  clock port's net, no BUFx2 view, a buffer that made its registers
  earlier) and FLW 1003 (port_balance.tcl, no cfg_clk register on an
  AXI4-Lite port path) were not seen to fail: no bad input was built for
  them in this pass. The switches that reach them are off by default.

8. Next fixes
=============

- The round's guard for the port paths: in the flow since trial f3 (the
  func edge session at SS lowers the list to its own slow-corner slacks
  before the shift sessions), not yet judged on a layout whose shift
  sessions repair hold (section 5).
- Clock buffers out of the channels between the partitions
  (clock_branch.tcl's legal points), for the IR drop on VSS.
- The port balance at each corner, or at the corner with the widest
  spread, for the port-register skew at TT and FF.
- Trial f2's switches (``AWB_CLOCK_BRANCH_KEEP=none``,
  ``AWB_TREE_BALANCE=1``, ``AWB_BALANCE_CFG=1``) as the next release's
  defaults once the three fixes above are in, since they cut TNS by a
  factor of four after the round, repaired the reset's hold at FF in the
  func edge session and bring the AXI4-Lite registers within 19.3 ps at
  the tree stage.

# ============================================================================
# eco.tcl : top last-violation round on the routed database
# ============================================================================

# The hold stage after global routing times the top on global-route
# parasitics. This round reads the routed database with its extracted
# parasitics and repairs what is still missed. New and resized cells are
# legalized with every other cell locked, the nets whose pins changed get
# new global routes while every other net keeps its guides, the changed
# nets are routed again (the whole top, if the incremental global route took
# the wires off other nets), and the fill is put back. A session with no
# violation leaves the database unchanged.
#
# Each session runs twice. ECO_STEP = extract reads the database, extracts
# it and writes the SPEF; ECO_STEP = repair reads the database and that
# SPEF and repairs. Extraction and detailed routing must not share a
# session: after extract_parasitics the detailed router took up every net
# of the routed top again (577,486 violations at 30% of its first
# iteration, with five nets' wires removed), where the same five nets
# without the extraction routed with none (runs/awb_top_third_pass.rst).
#
# ECO_SCOPE = core loads both corners, so that setup is repaired with hold
# in view and hold is repaired without breaking setup at either corner. As
# in the tree stage, hold between core_clk and cfg_clk and at the ports is
# cut there, since their clock latencies mix between corners (clock.tcl).
# ECO_SCOPE = edge then repairs the rest of hold at one corner alone
# (ECO_CORNER), as sign-off times it: SS first, since the ports' and the
# crossings' hold read worse there than at FF on run H (-170.4 against
# -123.0 ps in func, -131.9 against -97.9 ps in shift), then FF. Both leave alone the nets of a hold path that lack the setup
# margin at SS for its delay (setup_guard.tcl). The parasitics come
# from the SPEF alone: with a placement estimate set first, the hold repair
# stopped with EST-0104 (inconsistent parasitics state).
#
#   ECO_DB      database, read and written in place
#   ECO_MODE    func or shift
#   ECO_STEP    extract or repair
#   ECO_SCOPE   core or edge
#   ECO_CORNER  slow or fast, for the edge scope
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(AWB_FLOW_DIR)/guides.tcl

set mode  $::env(ECO_MODE)
set step  $::env(ECO_STEP)
set scope $::env(ECO_SCOPE)
if { $step ni {extract repair} } {
  utl::error FLW 989 "eco: ECO_STEP must be extract or repair, not $step"
}
if { $scope ni {core edge} } {
  utl::error FLW 986 "eco: ECO_SCOPE must be core or edge, not $scope"
}
if { $scope eq "core" } {
  set corners {slow fast}
  set label core
} else {
  set corners [expr { [info exists ::env(ECO_CORNER)] ? $::env(ECO_CORNER) : "" }]
  if { $corners ni {slow fast} } {
    utl::error FLW 923 "eco: ECO_CORNER must be slow or fast for the edge scope, not '$corners'"
  }
  set label edge_$corners
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_DB)

# The project's dont-use list (Makefile, DONT_USE_PNR) binds this session's
# repairs as it binds the flow's own stages. Without it the resizer took
# the kit's HB4xp67 as its hold buffer (115 to 197 ps a cell at SS, five of
# them on one gain-unit path of the fifth pass's run C at global route)
# and fractional-drive cells such as NOR2x1p5 (runs/awb_top_sixth_pass.rst).
if { ![info exists ::env(DONT_USE_CELLS)] || [string trim $::env(DONT_USE_CELLS)] eq "" } {
  utl::error FLW 908 "[file tail [info script]]: DONT_USE_CELLS is not set"
}
set_dont_use $::env(DONT_USE_CELLS)

source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

# Parasitics of the routed database. The kit has one rule set, so every
# corner reads the same SPEF.
set spef [file join $::env(RESULTS_DIR) 5_4_eco_${mode}_${label}.spef]
if { $step eq "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  utl::info FLW 988 "eco: $mode $label extracted to [file tail $spef]"
  exit
}
if { ![file readable $spef] } {
  utl::error FLW 987 "eco: $spef not found; run ECO_STEP=extract first"
}
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Constraints after the parasitics, in sign-off's order
# at_mean_arrival (the sign-off tool's port budgets) takes as each port's
# reference the register clock pin nearest the mean arrival of the
# parasitics loaded when the SDC is read. Read before the SPEF, it took
# u_search.u_mbist128.expect_pipe, 280 ps after the mean at SS with the
# SPEF, and the round timed the ports against it: on run H's final
# database gain2_data[1] read +29.3 ps against -268.0 ps at sign-off, and
# the scan_in hold paths +32.5 ps against -170.4 ps (runs/awb_top_sixth_pass.rst).
set ::clock_tree_built 1
read_sdc $::env(PROJECT_HOME)/constraints/awb_top/$mode.sdc
set_propagated_clock [all_clocks]

if { $scope eq "core" } {
  set_false_path -hold -from [all_inputs -no_clocks]
  set_false_path -hold -to [all_outputs]
  if { $mode ne "shift" } {
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
    set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
  }
}

# Shift mode at the ports. Sign-off times the hold of a clocked input port
# into a scan flop's D pin in shift mode as well: on release 1.0 it found
# -71.6 ps at FF from s_axil_wdata[0] to D pins of u_axil_regs, where this
# session, with the shift SDC's case analysis on scan_en and test_mode, saw
# no path from the port and a worst hold of +8.2 ps. A probe on release
# 1.0's final database with sign-off's FF SPEF found sign-off's path
# (-71.4 ps at u_axil_regs.write_data[0]/D) only with the case analysis on
# both lifted (runs/awb_top_seventh_pass.rst, section 8). The shift edge
# sessions therefore lift it, so that the D pins' hold from the data ports
# is repaired as sign-off times it. scan_en and test_mode are held constant
# in this mode, so sign-off times no path from them: their hold is cut
# here, and their paths into SE and the test-mode logic are not repaired.
if { $scope eq "edge" && $mode eq "shift" } {
  set held_ports [get_ports -quiet {scan_en test_mode}]
  if { [llength $held_ports] != 2 } {
    utl::error FLW 933 "eco: shift edge session found [llength $held_ports] of the ports scan_en and test_mode"
  }
  unset_case_analysis $held_ports
  set_false_path -hold -from $held_ports
  utl::info FLW 934 "eco: shift $label, case analysis on scan_en and test_mode lifted for the ports' hold, their own hold cut"
}

# Partition-chain scan inputs in the functional modes. Flat timing takes
# the port budgets' reference pin from the mean clock arrival of every
# register of the flat netlist, the partitions' own included, which sits
# earlier than the top's mean: on release 1.3 the flat run at SS timed the
# scan inputs from u_search.pipe_v_offset[9]/CLK at 563.1 ps and found hold
# -36.9 ps from scan_in[2] to the SI pin of u_axil_regs.cfg_smooth[1] where
# the top's sign-off read hold met. The func edge sessions therefore let
# the scan inputs arrive AWB_SCAN_IN_HOLD_EXTRA ps earlier for hold, so
# that the repair puts the delay on the chain heads that both readings
# need. Their setup is cut outside shift, and shift times them at 100 MHz.
if { $scope eq "edge" && $mode eq "func" && $::env(AWB_SCAN_IN_HOLD_EXTRA) > 0 } {
  set scan_inputs [get_ports -quiet scan_in*]
  if { [llength $scan_inputs] == 0 } {
    utl::error FLW 1015 "eco: no scan_in port found"
  }
  set_input_delay -add_delay -min [expr { -1.0 * $::env(AWB_SCAN_IN_HOLD_EXTRA) }] \
    {*}[at_mean_arrival core_clk] $scan_inputs
  utl::info FLW 1015 "eco: $mode $label, [llength $scan_inputs] scan inputs timed for hold $::env(AWB_SCAN_IN_HOLD_EXTRA) ps earlier"
}

proc slack_line { label } {
  set line "eco: $::mode $::scope $label"
  foreach corner $::corners {
    append line [format ", %s setup %.1f ps hold %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  return $line
}
utl::info FLW 995 [slack_line before]

set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
# Setup is repaired in the func core session and again in the func session
# at SS alone, which times the crossings and the ports as sign-off does:
# with both corners loaded the port budgets' reference mixes the corners,
# and the core session of trial i read -184.5 ps where the SS session read
# -71.7 ps, and left u_gain_calc.done to gain_data[132] at -31.5 ps at
# sign-off (release 1.3). The SS session's hold repair follows its setup
# repair, and the FF session's follows both under the setup guard.
set repair_setup [expr { $mode eq "func" && $setup_before < 0
                         && ($scope eq "core" || $corners eq "slow") }]
# The func session at SS alone sizes the drivers of pins over the slew
# target on the extracted parasitics (slew_size.tcl, AWB_SLEW_TARGET).
set slew_fix 0
if { $scope eq "edge" && $mode eq "func" && $corners eq "slow" && $::env(AWB_SLEW_TARGET) > 0 } {
  source $::env(AWB_FLOW_DIR)/slew_size.tcl
  set_max_transition $::env(AWB_SLEW_TARGET) [current_design]
  set slew_fix [expr { [dict size [slew_size_violators]] > 0 }]
  set_max_transition 1e6 [current_design]
}
set guard_file [file join $::env(RESULTS_DIR) 5_4_eco_${mode}_guard.txt]
set block [ord::get_db_block]

# Setup guard
# The core session writes the setup slack at SS of the nets on near-critical
# paths, and both sessions hold the nets of each violating hold path that
# lack the setup margin for its delay (setup_guard.tcl).
source $::env(AWB_FLOW_DIR)/setup_guard.tcl
if { $scope eq "core" } {
  set count [write_setup_guard $guard_file 400]
  utl::info FLW 985 "eco: setup slack at SS of $count nets written"
}
# The func edge session at SS times the slow corner alone, as sign-off
# does, and lowers the list's slacks to its own. With both corners loaded
# the core session read 274.6 ps of setup slack on the AXI4-Lite write
# address path of release 1.2, which sign-off times at -140.1 ps: the port
# budgets' reference mixes the corners. The shift edge session at SS then
# put hold buffers on it (ninth-pass record, section 6).
if { $scope eq "edge" && $mode eq "func" && $corners eq "slow" } {
  set core_slack [read_setup_guard $guard_file]
  set count [write_setup_guard $guard_file.slow 400]
  set lowered 0
  dict for { name slack } [read_setup_guard $guard_file.slow] {
    if { ![dict exists $core_slack $name] || [dict get $core_slack $name] > $slack } {
      dict set core_slack $name $slack
      incr lowered
    }
  }
  set stream [open $guard_file w]
  dict for { name slack } $core_slack {
    puts $stream [format "%s %.1f" $name $slack]
  }
  close $stream
  file delete $guard_file.slow
  utl::info FLW 1004 "eco: setup slack at SS alone of $count nets read, $lowered lowered or added"
}
# The shift edge sessions put hold delay on the data ports' paths, whose
# setup binds in func: they are guarded by the lower of the two modes'
# setup slacks at SS (the func list is written by the func core session,
# which runs first).
set guard_files [list $guard_file]
if { $scope eq "edge" && $mode eq "shift" } {
  lappend guard_files [file join $::env(RESULTS_DIR) 5_4_eco_func_guard.txt]
}
# The func session at SS alone may add clock delay at the capture
# registers of failing crossings (capture_delay.tcl, AWB_CAPTURE_DELAY).
set capture [expr { $scope eq "edge" && $mode eq "func" && $corners eq "slow"
                    && $::env(AWB_CAPTURE_DELAY) && $setup_before < 0 }]
# The same session trims the AXI4-Lite port registers' clock arrivals to
# a spread (axil_balance.tcl, AWB_AXIL_SPREAD).
set axil [expr { $scope eq "edge" && $mode eq "func" && $corners eq "slow"
                 && $::env(AWB_AXIL_SPREAD) > 0 }]
# The same session sizes up the clock drivers of late port registers
# (port_advance.tcl, AWB_PORT_ADVANCE) and rebuilds wandering repeater
# chains on near-failing paths (detour.tcl, AWB_DETOUR).
set advance [expr { $scope eq "edge" && $mode eq "func" && $corners eq "slow"
                    && $::env(AWB_PORT_ADVANCE) }]
set detour [expr { $scope eq "edge" && $mode eq "func" && $corners eq "slow"
                   && $::env(AWB_DETOUR) }]
if { $hold_before >= 0 && !$repair_setup && !$capture && !$slew_fix && !$axil && !$advance && !$detour } {
  utl::info FLW 996 "eco: $mode $label has no violation, database left as it is"
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Tap and row-edge cells are fixed for the repairs. While they were PLACED,
# the func core session's repairs moved 70 of them on run H and 68 on a
# copy of run E3's route, and none with them FIRM (runs/awb_top_sixth_pass.rst,
# section 12).
set taps 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_WELLTAP" && [$inst getPlacementStatus] ne "FIRM" } {
    $inst setPlacementStatus FIRM
    incr taps
  }
}
utl::info FLW 922 "eco: $mode $label, $taps tap cells fixed"

set guides [guide_snapshot $block]
set wired [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    dict set wired [$net getName] 1
  }
}
remove_fillers
global_route -start_incremental
# Capture delay after the incremental global route has started, so that
# the new clock nets get guides; its cells count as new for legalization
# and routing.
set captured 0
if { $capture } {
  source $::env(AWB_FLOW_DIR)/capture_delay.tcl
  set captured [capture_delay 15.0 25.0 $::env(HOLD_SLACK_MARGIN)]
  utl::info FLW 1010 "eco: $mode $label, $captured capture-delay cells inserted"
}
# The AXI4-Lite registers' hold at SS may fall to -15 ps here: delaying a
# register's clock adds the same time to the setup slack of the paths
# into it, and this session's hold repair then mends their hold to the
# margin. On a probe of trial i's round with the hold margin as the bound,
# five of 29 groups were left early, one at 10.8 ps of hold.
if { $axil } {
  source $::env(AWB_FLOW_DIR)/axil_balance.tcl
  set balanced [axil_balance $::env(AWB_AXIL_SPREAD) 25.0 -15.0]
  utl::info FLW 1017 "eco: $mode $label, $balanced AXI4-Lite balance cells inserted"
  incr captured $balanced
}
# Port registers' clock drivers: core_clk's within 12 ps inside sign-off's
# bar (5% of the period from the mean), since trial k read 4.2 and 5.0 ps
# more at TT and FF than at SS and the routed clock nets add to the
# estimate; the AXI4-Lite spread 4 ps inside the level check's 27 ps.
set ::detour_touched {}
if { $advance } {
  source $::env(AWB_FLOW_DIR)/port_advance.tcl
  set bar [expr { 0.05 * [get_property [get_clocks core_clk] period] }]
  set advanced [port_advance core_clk {pix* gain* bist_* cfg_phase} mean [expr { $bar - 12.0 }] $::env(DONT_USE_CELLS)]
  incr advanced [port_advance cfg_clk {s_axil_*} spread 23.0 $::env(DONT_USE_CELLS)]
  utl::info FLW 1022 "eco: $mode $label, $advanced port-register clock drivers resized"
  incr captured $advanced
}
# Wandering chains on paths under 20 ps of setup slack at SS: rebuilt where
# their length through the buffers is over 1.5 times and 60 um more than
# the straight distance, with stages of at most 80 um.
if { $detour } {
  source $::env(AWB_FLOW_DIR)/detour.tcl
  set rebuilt [detour_rebuffer 20.0 1.5 60.0 80.0]
  utl::info FLW 1020 "eco: $mode $label, $rebuilt buffers taken out or put in on wandering chains"
  incr captured $rebuilt
}
if { ($capture || $axil || $advance || $detour) && $captured == 0 && !$repair_setup && !$slew_fix && [sta::worst_slack -min] >= 0 } {
  utl::info FLW 996 "eco: $mode $label has no violation and no clock delay to add, database left as it is"
  exit
}
if { $slew_fix } {
  set sized [slew_size $::env(AWB_SLEW_TARGET) $::env(DONT_USE_CELLS)]
  utl::info FLW 1012 "eco: $mode $label, $sized drivers sized for slew"
}
# Buffer removal and buffering are left out. Buffer removal crashed the
# resizer on a routed database (signal 11 in UnbufferMove), and buffering
# stopped the repair with RSZ-0074 (no tree from the global routes for a
# routed net) after 1,100 moves; sizing, threshold-voltage swaps, pin swaps
# and cloning remain (runs/awb_top_third_pass.rst, section 6).
# Pin swaps are left out as well: the resizer's pin swap disconnected a
# pin of a held net and stopped the session (ODB-0372, run E of the sixth
# pass), since the gain ports' nets stay held (gain_branch.tcl).
if { $repair_setup } {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_buffering -skip_pin_swap -verbose
}
# The func session at SS then cuts the slow stages of the paths still
# failing with repeaters (slew_size.tcl, setup_repeaters,
# AWB_SETUP_REPEATER_STAGE).
if { $repair_setup && $scope eq "edge" && $::env(AWB_SETUP_REPEATER_STAGE) > 0
     && [sta::worst_slack -max] < 0 } {
  if { [info commands setup_repeaters] eq "" } {
    source $::env(AWB_FLOW_DIR)/slew_size.tcl
  }
  set repeated [setup_repeaters $::env(AWB_SETUP_REPEATER_STAGE)]
  utl::info FLW 1018 "eco: $mode $label, $repeated repeaters on failing setup paths"
}
# The guard holds nets for the hold repair alone, after the setup repair,
# which must be free to size the cells on them.
set hold_corner [expr { $scope eq "core" ? {-corner fast} : {} }]
set guard_slack [dict create]
foreach file $guard_files {
  dict for {name slack} [read_setup_guard $file] {
    if { ![dict exists $guard_slack $name] || [dict get $guard_slack $name] > $slack } {
      dict set guard_slack $name $slack
    }
  }
}
set guarded [hold_setup_guard $guard_slack $::env(HOLD_SLACK_MARGIN) \
  $::env(HOLD_SETUP_GUARD) {*}$hold_corner]
# With the fast corner alone the resizer cannot see setup at SS, so every
# net with less setup slack at SS than three times the worst hold lack plus
# the guard is held as well (setup_guard.tcl, hold_setup_floor).
if { $scope eq "edge" && $corners eq "fast" } {
  set lack [expr { $::env(HOLD_SLACK_MARGIN) - $hold_before }]
  set floor [expr { 3.0 * $lack + $::env(HOLD_SETUP_GUARD) }]
  set floored [hold_setup_floor $guard_slack $floor]
  lappend guarded {*}$floored
  utl::info FLW 935 [format "eco: %d more nets with under %.1f ps of setup slack at SS held" [llength $floored] $floor]
}
utl::info FLW 983 "eco: [llength $guarded] nets held for setup at SS"
# The hold repair may use the kit's hold buffers (HB1xp67 to HB4xp67),
# which the dont-use list bars with every fractional-drive cell. With the
# list alone the round's first session inserted BUFx2 cells one at a time
# on 875 endpoints and had not converged after 70 minutes (900 iterations,
# hold at FF -67.5 ps; run E, runs/awb_top_sixth_pass.rst, section 5).
# With both corners loaded in the core session the resizer still refuses
# a buffer that would break setup at SS, and the guard holds the nets of
# paths without the margin.
set hold_buffers [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
if { [llength $hold_buffers] == 0 } {
  utl::error FLW 913 "eco: no hold buffer cell HB*xp67 in the libraries"
}
unset_dont_use $hold_buffers
if { [sta::worst_slack -min] < 0 } {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
}
foreach net $guarded {
  $net setDoNotTouch 0
}
utl::info FLW 982 [slack_line "after repair, before routing"]

# Only the cells locked here are released after legalization: the tap
# cells, LOCKED since the floorplan, stay so. Releasing every LOCKED cell
# had left them PLACED from the tree stage on, and the round's first
# session then moved 70 of the 6,567 tap and row-edge cells of run H (68
# of run E3's), so that sign-off found 56 cells over 30 um from a tap
# (runs/awb_top_sixth_pass.rst, section 12).
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] \
         || [dict get $masters_before $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and get new guides from
# the incremental global route; every other net gets its old guides back.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
# Nets whose pins a chain rebuild changed without a new or resized cell on
# them (detour.tcl)
foreach name $::detour_touched {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 997 "eco: $mode $label, [llength $changed] cells new or resized, [dict size $touched] nets with new guides"
# The layout keeps a few gcells of overflow from its global route, so the
# incremental route must accept it (GRT-0116 otherwise), as in the flow's
# own route stage (route_pre.tcl).
global_route -end_incremental -allow_congestion -resistance_aware
set restored [guide_restore $block $guides $touched]
utl::info FLW 994 "eco: $mode $label, old guides put back on $restored nets"

# ----------------------------------------------------------------------------
# Route, fill and write
# ----------------------------------------------------------------------------
# The router's settings of the flow's detailed-route stage
set_thread_count $::env(NUM_CORES)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_${mode}_${scope}_drc.rpt -verbose 1]
if { [info exists ::env(OR_SEED)] && $::env(OR_SEED) ne "" } {
  lappend route_args -or_seed $::env(OR_SEED)
}
# The incremental global route can take the wires off nets whose pins did
# not change: on run E3's routed database of the sixth pass, with no cell
# changed, global_route -end_incremental left wires on 18,109 of 48,685
# nets (a probe). The detailed router then routed those nets from their
# guides around the wires left on the others, and reported 33,967
# violations after its first iteration against the route stage's 17,678
# for the whole top (runs/awb_top_sixth_pass.rst, section 11). When that
# happens to many nets, every signal wire is destroyed and the whole top is
# routed again from the kept guides, as the route stage did; otherwise only
# the nets without wires are routed. On a database that the round had
# routed itself, the incremental global route took the wires off one
# untouched net (run H of the sixth pass, section 12).
set lost 0
dict for {name flag} $wired {
  set net [$block findNet $name]
  if { $net != "NULL" && ![dict exists $touched $name] && [$net getWire] == "NULL" } {
    incr lost
  }
}
# A few such nets are routed with the touched ones; past a twentieth of the
# wired nets the whole top is routed again.
if { $lost > [dict size $wired] / 20 } {
  set destroyed 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 984 "eco: $mode $label, $lost untouched nets lost their wires in the incremental global route; wires of $destroyed more nets destroyed, the whole top routed again"
} else {
  utl::info FLW 984 "eco: $mode $label, $lost untouched nets lost their wires; they and the [dict size $touched] touched nets are routed"
}
lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
detailed_route {*}$route_args
if { [check_antennas] } {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_${mode}_${scope}_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 999 "eco: $mode $label left unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

utl::info FLW 998 [format "eco: %s %s repaired, %d cells; the next session extracts the result" \
  $mode $label [llength [$block getInsts]]]

write_db $::env(ECO_DB)

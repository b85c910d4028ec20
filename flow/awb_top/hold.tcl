# ============================================================================
# hold.tcl : top hold repair, one corner and mode a session
# ============================================================================

# The flow's own repair after the tree leaves out port paths and the
# crossings between core_clk and cfg_clk, because with both corners loaded
# their clock latencies mix (clock.tcl). This stage repairs timing again in
# sessions of their own, after the tree on placement parasitics and after
# global routing on global-route parasitics (HOLD_PARASITICS =
# global_routing), where the new cells' nets are routed incrementally so
# that detailed routing finds a guide for each.
#
# The slow functional session repairs setup and then hold at SS, as
# sign-off times them; at global route it is the repair after global
# routing. It writes the setup slack of every endpoint net at SS. The
# session with both corners loaded (HOLD_CORNER = both) repairs hold
# without breaking setup at either corner, with the ports and the
# crossings cut as in the tree stage. The fast functional session then
# repairs those at FF alone and leaves alone each net of a violating path
# whose setup slack at SS is smaller than three times the hold it lacks at
# FF, plus HOLD_SETUP_GUARD (setup_guard.tcl).
# Shift hold needs no guard, since the resizer buffers only the violating
# loads, which are SI pins, and their setup is cut outside shift. A report
# session at SS (HOLD_ACTION = report) writes nothing.
source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(HOLD_CORNER)
set mode   $::env(HOLD_MODE)
set action $::env(HOLD_ACTION)
if { $action ni {repair report} } {
  utl::error FLW 994 "hold: HOLD_ACTION must be repair or report, not $action"
}
set guard_file $::env(HOLD_DB).guard
if { $corner eq "both" } {
  define_corners slow fast
  foreach library_corner {slow fast} {
    foreach lib $::env([string toupper $library_corner]_LIB_FILES) {
      read_liberty -corner $library_corner $lib
    }
  }
} else {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(HOLD_DB)

source $::env(LAYER_PARASITICS_FILE)
set parasitics placement
if { [info exists ::env(HOLD_PARASITICS)] && $::env(HOLD_PARASITICS) ne "" } {
  set parasitics $::env(HOLD_PARASITICS)
}
if { $parasitics ni {placement global_routing} } {
  utl::error FLW 992 "hold: HOLD_PARASITICS must be placement or global_routing, not $parasitics"
}
if { $parasitics eq "global_routing" } {
  if { ![grt::have_routes] } {
    utl::error FLW 993 "hold: [file tail $::env(HOLD_DB)] has no global route"
  }
  # The routing layers and adjustments of the global-route stage
  source $::env(FASTROUTE_TCL)
}
estimate_parasitics -$parasitics

# Constraints after the parasitics, in sign-off's order: at_mean_arrival
# takes each port's reference pin from the latencies that it sees when the
# SDC is read (eco.tcl has the figures).
set ::clock_tree_built 1
read_sdc $::env(PROJECT_HOME)/constraints/awb_top/$mode.sdc
if { $corner eq "both" } {
  set_false_path -hold -from [all_inputs -no_clocks]
  set_false_path -hold -to [all_outputs]
  if { $mode ne "shift" } {
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
    set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
  }
}

utl::info FLW 990 [format "hold: %s %s before, setup %.1f ps, hold %.1f ps" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

if { $action eq "report" } {
  exit
}

# Setup guard
set block [ord::get_db_block]
source $::env(AWB_FLOW_DIR)/setup_guard.tcl
set guarded {}
if { $corner eq "fast" && $mode eq "func" && $action eq "repair" } {
  set guarded [hold_setup_guard [read_setup_guard $guard_file] $::env(HOLD_SLACK_MARGIN) $::env(HOLD_SETUP_GUARD)]
  utl::info FLW 996 "hold: [llength $guarded] nets held for setup at SS"
}

# Repair
# Only new and resized cells move in legalization, so the tree and the
# placed logic stay where the flow put them.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
if { $parasitics eq "global_routing" } {
  global_route -start_incremental
}
# Setup at SS
# The slow functional session repairs setup too, with the one corner that
# sign-off times it at. With both corners loaded, cfg_clk takes the fast
# latency up to its gate on the capture side, and the flow's repair after
# global routing stalled at -1,118.7 ps on AXI4-Lite read data that one
# corner alone reads at -195 ps (runs/awb_top_fourth_pass.rst).
# Buffer removal on a globally routed database stopped the incremental
# route (GRT-0228, edge usage 65535), so it is left out there.
# The repair is bounded: on a path that crosses the die twice it made no
# progress after 2,570 moves (runs/awb_top_fourth_pass.rst).
if { $corner eq "slow" && $mode eq "func" } {
  repair_design_helper
  if { $parasitics eq "global_routing" } {
    repair_timing_helper -setup -skip_buffer_removal -max_iterations $::env(HOLD_SETUP_MOVES)
  } else {
    repair_timing_helper -setup -max_iterations $::env(HOLD_SETUP_MOVES)
  }
  # The design repair runs again after the setup repair, whose moves
  # change the drivers and loads that it sized for: on run H the wire
  # buffer wire21887 drove a net at 510.5 ps at SS at the end of the
  # global-route stage (runs/awb_top_seventh_pass.rst).
  repair_design_helper
  utl::info FLW 980 [format "hold: %s %s setup repaired, setup %.1f ps" $mode $corner [sta::worst_slack -max]]
}

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
foreach net $guarded {
  $net setDoNotTouch 0
}

# Shift buffers drive SI pins only
if { $mode eq "shift" } {
  set other_loads 0
  foreach inst [$block getInsts] {
    if { [dict exists $masters_before [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isInputSignal] && [$load getInst] ne $inst && [[$load getMTerm] getName] ne "SI"
             && [dict exists $masters_before [[$load getInst] getName]] } {
          incr other_loads
        }
      }
    }
  }
  utl::info FLW 997 "hold: $other_loads loads other than SI pins on new shift buffers"
}

# Only the cells locked here are released after legalization: the tap
# cells, LOCKED since the floorplan, stay so. Releasing every LOCKED cell
# had left them PLACED from the tree stage on, and the round's first
# session then moved 70 of the 6,567 tap and row-edge cells of run H (68
# of run E3's), so that sign-off found 56 cells over 30 um from a tap
# (runs/awb_top_sixth_pass.rst, section 12).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName] \
         && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
if { $parasitics eq "global_routing" } {
  global_route -end_incremental -allow_congestion -resistance_aware
}

estimate_parasitics -$parasitics
utl::info FLW 991 [format "hold: %s %s after, setup %.1f ps, hold %.1f ps, %d cells" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min] \
  [llength [$block getInsts]]]

# Setup slack at SS of the nets on near-critical paths, for the fast session
if { $corner eq "slow" && $mode eq "func" } {
  set count [write_setup_guard $guard_file 400]
  utl::info FLW 998 "hold: setup slack at SS of $count nets written"
}

write_db $::env(HOLD_DB)

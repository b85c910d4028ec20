# ============================================================================
# hold.tcl : top hold repair, one corner and mode a session
# ============================================================================

# The flow's own repair after the tree leaves out port paths and the
# crossings between core_clk and cfg_clk, because with both corners loaded
# their clock latencies mix (clock.tcl). This stage repairs them with one
# corner loaded, as sign-off times them. The slow corner runs first, so its
# setup is guarded while it adds delay. It runs after the tree on placement
# parasitics and again after global routing on global-route parasitics
# (HOLD_PARASITICS = global_routing), where the new cells' nets are routed
# incrementally so that detailed routing finds a guide for each.
source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(HOLD_CORNER)
set mode   $::env(HOLD_MODE)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_HOME)/constraints/awb_top/$mode.sdc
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

utl::info FLW 990 [format "hold: %s %s before, setup %.1f ps, hold %.1f ps" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair
# Only new and resized cells move in legalization, so the tree and the
# placed logic stay where the flow put them.
set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

if { $parasitics eq "global_routing" } {
  global_route -start_incremental
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose

foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName] \
         && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock] } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
if { $parasitics eq "global_routing" } {
  global_route -end_incremental
}

estimate_parasitics -$parasitics
utl::info FLW 991 [format "hold: %s %s after, setup %.1f ps, hold %.1f ps, %d cells" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min] \
  [llength [$block getInsts]]]

write_db $::env(HOLD_DB)

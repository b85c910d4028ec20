# ============================================================================
# hold.tcl : top hold repair, one corner and mode a session
# ============================================================================

# The flow's own repair after the tree leaves out port paths and the
# crossings between core_clk and cfg_clk, because with both corners loaded
# their clock latencies mix (clock.tcl). This stage repairs them with one
# corner loaded, as sign-off times them. It runs after the tree on placement
# parasitics and again after global routing on global-route parasitics
# (HOLD_PARASITICS = global_routing), where the new cells' nets are routed
# incrementally so that detailed routing finds a guide for each.
#
# A fast session sees setup only at FF, so its hold buffers once landed on
# paths that were critical at SS (-347.9 to -1,009.3 ps). The slow
# functional session runs first and lists the nets into endpoints with less
# than HOLD_SETUP_GUARD of setup slack at SS, and the fast functional
# session leaves those nets alone. Shift hold needs no list, since the
# resizer buffers only the violating loads, which are SI pins, and their
# setup is cut outside shift. A report session at SS (HOLD_ACTION = report)
# follows each fast session and writes nothing.
source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(HOLD_CORNER)
set mode   $::env(HOLD_MODE)
set action $::env(HOLD_ACTION)
if { $action ni {repair report} } {
  utl::error FLW 994 "hold: HOLD_ACTION must be repair or report, not $action"
}
set guard_file $::env(HOLD_DB).guard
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

if { $action eq "report" } {
  exit
}

# Setup guard
set block [ord::get_db_block]
set guarded {}
if { $corner eq "fast" && $mode eq "func" } {
  if { ![file exists $guard_file] } {
    utl::error FLW 995 "hold: no setup guard list [file tail $guard_file] from the slow session"
  }
  set stream [open $guard_file]
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [$block findNet $name]
    if { $net ne "NULL" } {
      $net setDoNotTouch 1
      lappend guarded $net
    }
  }
  close $stream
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

# Guard list for the fast sessions
if { $corner eq "slow" && $mode eq "func" } {
  set nets [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $::env(HOLD_SETUP_GUARD)] {
    set net [[[$path_end path] pin] net]
    if { $net ne "NULL" } {
      dict set nets [get_full_name $net] 1
    }
  }
  set stream [open $guard_file w]
  puts $stream [join [dict keys $nets] "\n"]
  close $stream
  utl::info FLW 998 "hold: [dict size $nets] nets into endpoints under $::env(HOLD_SETUP_GUARD) ps of setup slack at SS"
}

write_db $::env(HOLD_DB)

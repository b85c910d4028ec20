# ============================================================================
# route_pre.tcl : top global route settings
# ============================================================================

# Routing layers
# The floorplan stage stored the platform's layer adjustments. The route
# takes the top's own from fastroute.tcl (backend.mk).
source $::env(FASTROUTE_TCL)

# Incremental routes on a congested top
# The flow's incremental routes after repair stop with GRT-0116 while the
# overflow is left in, even with -allow_congestion on the first route. They
# get the same option, and detailed routing is left to clear the overflow.
if { [info commands awb_global_route] eq "" } {
  rename global_route awb_global_route
  proc global_route { args } {
    if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    uplevel 1 [list awb_global_route {*}$args]
  }
}

# After a congested incremental route the router keeps no result for
# parasitics (EST-0005), so those estimates fall back to placement.
if { [info commands awb_estimate_parasitics] eq "" } {
  rename estimate_parasitics awb_estimate_parasitics
  proc estimate_parasitics { args } {
    if { [catch { uplevel 1 [list awb_estimate_parasitics {*}$args] } message] } {
      if { "-global_routing" ni $args } {
        error $message
      }
      utl::warn FLW 958 "route_pre: no global route for parasitics, placement estimate used"
      uplevel 1 [list awb_estimate_parasitics -placement]
    }
  }
}

# ============================================================================
# backend.mk : awb_top settings from the clock tree on
# ============================================================================

include $(dir $(DESIGN_CONFIG))/config.mk
include $(PROJECT_HOME)/flow/common/backend.mk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL = $(AWB_FLOW_DIR)/clock_pre.tcl

# The clock nets get no non-default rule. With the rule the router, once
# congested, took it off one net at a time with ten iterations each.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -buf_list {$(CTS_BUF_LIST)}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals route on M2 to M7, as the specification allots the top; M8 and M9
# carry power only. A run with signals on M8 and M9 routed without overflow
# but broke the top-layer limit and the M8 and M9 spacing rules
# (runs/awb_top_third_pass.rst). The layers and their capacity adjustments
# are in fastroute.tcl, which the global route, the hold stage and the
# last-violation round all read. The route keeps what overflow is left
# and detailed routing clears it.
export FASTROUTE_TCL = $(AWB_FLOW_DIR)/fastroute.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# The flow's repair after global routing runs on global-route parasitics.
# In the earlier floorplan it was left out, because with overflow left in
# the north strip each move's incremental route ran the congestion
# iterations again, and the repair made about 880 moves in 20 minutes
# (runs/awb_top_third_pass.rst).

# Hold sessions after the tree and after global routing (hold.tcl). A fast
# session leaves alone the nets into endpoints with less setup slack at SS
# than a hold buffer's delay there (20 to 40 ps).
export HOLD_SETUP_GUARD = 40

export PRE_GLOBAL_ROUTE_TCL = $(AWB_FLOW_DIR)/route_pre.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# The partition's own GDS is merged in, from the build beside its views.
export ADDITIONAL_GDS = $(abspath $(AWB_STATS_ABSTRACT)/../final.gds)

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

# The flow's repair after global routing (design rules, then timing) is
# skipped. With M7 on top its timing repair started from -399.8 ps on 1,981
# endpoints and, each move waiting on the incremental global route, had
# made about 880 moves in 20 minutes with the worst slack stuck at
# -382.4 ps when it was stopped (runs/awb_top_third_pass.rst). The hold
# stage runs again on global-route parasitics, one corner and mode a
# session (hold.tcl), and setup is left to the last-violation round on the
# extracted layout (eco.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(AWB_FLOW_DIR)/route_pre.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# The partition's own GDS is merged in, from the build beside its views.
export ADDITIONAL_GDS = $(abspath $(AWB_STATS_ABSTRACT)/../final.gds)

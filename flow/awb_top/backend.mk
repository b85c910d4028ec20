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
# Signals route up to M9. The north strip's horizontal wiring had only M2,
# M4 and M6, and only M6 over the FFT buffers, which block M1 to M4 over
# 42 of the strip's 60 um; the tree's global route left 4,177 gcells of
# overflow there with M7 on top (runs/awb_top_second_pass.rst). The grid's
# M8 and M9 straps take 3.2 um of each 10 um, so M8 adds a horizontal
# layer over the whole die; the same tree routed with no overflow. Placement
# keeps M7 as its top layer, so this sits here, ahead of the tree.
export MAX_ROUTING_LAYER = M9
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# The flow repairs design rules and timing after global routing, with both
# corners loaded. The hold stage then runs again on global-route parasitics,
# one corner and mode a session (hold.tcl), for the port paths and the
# core_clk and cfg_clk crossings that the flow leaves out.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(AWB_FLOW_DIR)/route_pre.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# The partition's own GDS is merged in, from the build beside its views.
export ADDITIONAL_GDS = $(abspath $(AWB_STATS_ABSTRACT)/../final.gds)

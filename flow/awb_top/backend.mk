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

# Long nets are given the upper layers by resistance. Without it the router
# left them on M2 to M5, and setup at SS read -957.2 ps on the global
# routes of a placement that read -160.2 ps on its estimate; with it,
# -278.8 ps (runs/awb_top_fourth_pass.rst).
export ENABLE_RESISTANCE_AWARE = 1

# The flow's repair after global routing is replaced by the same repair in
# the slow functional session of the hold stage (hold.tcl), with one corner
# loaded. In the flow's session both corners are loaded, cfg_clk takes the
# fast latency up to its gate on the capture side, and the repair stalled
# at -1,118.7 ps on AXI4-Lite read data that SS alone reads at -195 ps
# (runs/awb_top_fourth_pass.rst). In the earlier floorplan it stalled as
# well, since with overflow left in the north strip each move's incremental
# route ran the congestion iterations again (runs/awb_top_third_pass.rst).
export SKIP_INCREMENTAL_REPAIR = 1

# Hold sessions after the tree and after global routing (hold.tcl). The
# fast functional session leaves alone a net whose setup slack at SS is
# under three times its missing hold at FF plus this guard. With a flat
# guard of 40 ps, the session's buffers took SS setup from -30.1 ps to
# -160.2 ps (runs/awb_top_fourth_pass.rst).
export HOLD_SETUP_GUARD = 20

# Slew margin of the design repair, in percent of the 320 ps limit. On run
# H sign-off found 328 pins over the limit at SS, on 173 nets. At the end
# of the global-route stage 28 of those nets were over it, 102 read 240 to
# 320 ps and the rest less (runs/awb_top_seventh_pass.rst): the routed
# wires slow the edges by a fifth or more. The repair aims at 240 ps.
export SLEW_MARGIN = 25

# Moves of the setup repair in the hold stage's slow functional session
export HOLD_SETUP_MOVES = 800

export PRE_GLOBAL_ROUTE_TCL = $(AWB_FLOW_DIR)/route_pre.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Detailed routing stops after 40 iterations. The fourth pass kept 6
# markers from its 6th iteration to its last, and the fifth pass's run C
# kept 3 from its 40th on while each iteration grew past five minutes
# (runs/awb_top_fifth_pass.rst, section 8).
export DETAILED_ROUTE_END_ITERATION = 40

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# The partition's own GDS is merged in, from the build beside its views.
export ADDITIONAL_GDS = $(abspath $(AWB_STATS_ABSTRACT)/../final.gds)

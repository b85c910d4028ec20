# ============================================================================
# fastroute.tcl : top global-route layers and capacity adjustments
# ============================================================================

# Signals and clocks route on M2 to M7; M8 and M9 carry power only.
#
# The platform takes 25% of every layer's tracks off for pin access and
# vias. Above M2 this top loses far fewer: with 25% on every layer the
# global route of the second pass left 4,177 gcells of overflow in the
# north strip, and detailed routing still brought that layout down to 35
# violations. With M3 to M7 at 10% the same tree routes with 2 gcells of
# overflow (runs/awb_top_third_pass.rst, section 5). M2 keeps 25%, since
# its tracks serve the cells' pins.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

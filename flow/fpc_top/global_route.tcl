# LAYER ADJUSTMENT
# Placement and the tree step see a quarter of every layer held back, which keeps the
# crossbar spread out. Global routing holds back only a tenth: every route past the
# partitions shares the middle band, and at a quarter its crossbar area stayed over capacity.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(FPC_ROUTE_LAYER_ADJUSTMENT)

# ROUTER SETTINGS
# The router's own repair settings stand apart from the flow's scripts.
if {[info exists ::env(FPC_TOOL_ROUTE_TCL)]} {
  source $::env(FPC_TOOL_ROUTE_TCL)
}
if {[info exists ::env(FPC_TOOL_REPAIR_TCL)]} {
  source $::env(FPC_TOOL_REPAIR_TCL)
}

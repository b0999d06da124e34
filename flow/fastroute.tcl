# ------------------------------------------------------------------
# fastroute.tcl   Global routing layers and capacity of vwc
# ------------------------------------------------------------------

# Upper clock nets, which reach no register or macro pin, keep to the
# two top signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal4-Metal5

# Capacity reductions
# Metal1 carries the rails and the cell pins, so only short local
# wires are planned on it. Crowding Metal2 slows detailed routing most.
set_global_routing_layer_adjustment Metal1        0.80
set_global_routing_layer_adjustment Metal2        0.50
set_global_routing_layer_adjustment Metal3        0.30
set_global_routing_layer_adjustment Metal4-Metal5 0.10

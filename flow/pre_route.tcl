# -----------------------------------------------------------------------------
# pre_route.tcl : layer capacities and layers for global routing
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/pre_legalize.tcl

# The cells' own met1 and the pin access on met2 leave less room than a flat
# derating assumes, so the lower layers are held back for detailed routing.
# At 0.45 and 0.35 global routing overflowed four times as much (run R4).
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# -----------------------------------------------------------------------------
# pre_route.tcl : layer capacities and layers for global routing
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/pre_legalize.tcl

# The cells' pins are reached on met1 and met2, so global routing keeps most
# of those layers for detailed routing and puts the long wires on met3 and
# met4. At 0.30 and 0.25, global routing left the spine without overflow but
# the router's first rounds left 72,700 and 62,400 violations there, against
# 66,800 and about 35,000 at 0.45 and 0.35 (runs R9 and R10).
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# The tree's upper nets carry a double-spacing rule. Global routing dropped
# it one net a round, after 30 iterations each, and took 40 minutes for eight
# of the 45 nets (run R6), so the rule is taken off before routing.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The flow's later incremental rounds do not pass GLOBAL_ROUTE_ARGS and stop
# on the overflow that the first round was allowed to leave (GRT-0116).
rename ::global_route ::global_route_of_tool
proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
        lappend args -allow_congestion
    }
    ::global_route_of_tool {*}$args
}


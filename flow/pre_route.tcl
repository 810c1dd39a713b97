# -----------------------------------------------------------------------------
# pre_route.tcl : layer capacities and layers for global routing
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/pre_legalize.tcl

# The cells' pins are reached on met1 and met2, so global routing keeps part
# of those layers for detailed routing and puts the long wires on met3 and
# met4. At 0.30 and 0.25, global routing left the spine without overflow but
# the router's first rounds left 72,700 and 62,400 violations there, against
# 66,800 and about 35,000 at 0.45 and 0.35 (runs R9 and R10). With the macros
# on the gcell grid, 0.40 and 0.30 took the overflow after the tree from 497
# to 82 units (base) and from 1,748 to 168 (deep), with none left on met1
# and met2 in the base revision (run P15). Once met3 and met4 got all their
# tracks, 0.45 and 0.35 also left no overflow on the base revision, and the
# router's first six rounds left 6 to 33% fewer violations than at 0.40 and
# 0.30 (probe P17 against run R23), so the lower layers keep that share.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35

# Layer assignment then left 146 units (base) and 206 (deep) on met3 and met4
# alone, with 5 left in the two-dimensional route (run R22). Those layers
# carry no cell pins, so global routing gets all their tracks: the base
# revision then routed without overflow (run P16).
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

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

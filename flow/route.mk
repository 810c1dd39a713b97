# -----------------------------------------------------------------------------
# route.mk : global routing and antenna settings
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/pre_route.tcl

# The repair on global-route parasitics reroutes its nets incrementally,
# which had not ended after 30 minutes in the congested channels (run R6).
# Timing is repaired after the tree and by the ECO on the routed layout.
export SKIP_INCREMENTAL_REPAIR = 1

# A few hundred overflowing edges are left to detailed routing, which has
# the real tracks, rather than stopping the run.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl

# Antennas are repaired on the global routes by post_grt.tcl, with a ratio
# margin that the flow's own repair there lacks. What detailed routing leaves
# is repaired by the ECO stage after its own detailed route, so the flow's
# rounds after detailed routing, each a route of the whole block, are left
# out too.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Detailed routing has its own settings file and stamp.
include $(FLOW_DIR)/droute.mk

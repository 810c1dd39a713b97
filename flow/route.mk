# -----------------------------------------------------------------------------
# route.mk : global and detailed routing settings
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

# Detailed routing stops after three rounds. Each round took 15 minutes on
# eight threads and the second still left 57,000 violations in the congested
# channels (run R6), so the first pass ends dirty and reports them.
export DETAILED_ROUTE_END_ITERATION = 3

# Antennas are not repaired in the first pass. Diodes inserted after global
# routing had not been rerouted after 15 minutes, and each round after
# detailed routing routes the design again.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# -----------------------------------------------------------------------------
# route.mk : global routing, repair and antenna settings
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl

# Detailed routing starts only from a global route without overflow, so the
# stage stops on one.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose

# Slew, capacitance and timing are repaired on the global routes at both
# corners by post_grt.tcl, which evicts the notch before each legalization
# and bounds the timing repair, so the flow's own repair is left out. In the
# congested channels of run R6 that repair had not ended after 30 minutes.
export SKIP_INCREMENTAL_REPAIR = 1

# Antennas are repaired on the global routes by post_grt.tcl, with a ratio
# margin that the flow's own repair there lacks. After detailed routing,
# each round repairs what is left and routes again, until no net breaks the
# rule or three rounds have run. The rounds place diodes, so the detailed
# routing session takes the tie cells' padding from pre_legalize.tcl first.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export PRE_DETAIL_ROUTE_TCL         = $(FLOW_DIR)/pre_legalize.tcl

# Detailed routing has its own settings file and stamp.
include $(FLOW_DIR)/droute.mk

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
# margin that the flow's own repair there lacks. What detailed routing leaves
# over the rule is repaired by the ECO (eco.tcl), whose diodes are routed
# with its other changes while every other cell stays where it is. The
# flow's own rounds after detailed routing are left out: each is a detailed
# route of the whole block, and in run R23 (base revision) the first one
# placed 358 diodes on 102 nets, moved 226 cells and began again at 6,239
# violations, after the 4 h 20 min of the first route.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Detailed routing has its own settings file and stamp.
include $(FLOW_DIR)/droute.mk

# -----------------------------------------------------------------------------
# place.mk : placement settings
# -----------------------------------------------------------------------------

# The target sits just above the lowest feasible density of each revision, so
# the spine is filled evenly. At a quarter of the way to full, the spine was
# packed to 80% in places and global routing overflowed there (run R1).
export PLACE_DENSITY_LB_ADDON = 0.05

# Placement diverged near an overflow of 0.19 in every run, at targets from
# 0.60 to 0.85, with and without the channel blockages and timing-driven
# repair (the wire length grew up to seventy times). It stops at 0.22, and
# legalization takes up the rest.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS  = -overflow 0.22

export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/unit_seed.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/unit_hold.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

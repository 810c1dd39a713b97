# -----------------------------------------------------------------------------
# cts.mk : clock tree settings
# -----------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# -----------------------------------------------------------------------------
# Trunk and region trees
# -----------------------------------------------------------------------------

# The trunk is off by default: its runs (C1 to C7) end at the tree stage and
# have not been routed. CLOCK_TRUNK = 1 builds it.
export CLOCK_TRUNK         ?= 0
# Trunk buffers 1,000 um apart held the trunk's slew to 0.44 ns at the slow
# corner. At 1,500 um the insertion was 0.2 ns shorter, with 0.63 ns of slew.
# Regions are half a macro column wide. pre_cts.tcl adds the region nets to
# the tree builder's options as -clk_nets.
export CLOCK_TRUNK_SPACING = 1000
export CLOCK_REGION_PARTS  = 2
export CLOCK_REGION_ARGS   = -sink_clustering_enable -repair_clock_nets

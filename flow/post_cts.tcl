# -----------------------------------------------------------------------------
# post_cts.tcl : port budgets against the built tree, then repair
# -----------------------------------------------------------------------------

# at_mean_arrival adds each port's reference pin only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

repair_timing_helper
source $::env(FLOW_DIR)/pre_legalize.tcl
detailed_placement
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# place_repair.tcl : reset trees and setup repair after legalization
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/reset_tree.tcl

# Repair for slew buffers large enables as daisy chains (seventeen buffers on
# a 300-load enable of the halfband's history cost 1.2 ns). One setup repair
# here rebuilds them before the tree is built.
estimate_parasitics -placement
repair_timing_helper -setup
source $::env(FLOW_DIR)/pre_legalize.tcl
detailed_placement
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# timing_report.tcl : slack and worst paths of a placed stage
# -----------------------------------------------------------------------------

# The stage's own SDC is not read: once the tree exists, its port delays have
# reference pins that OpenSTA cannot replace.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[regexp {^[4-6]_} $::env(STAGE)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# Slack
report_worst_slack -max -digits 3
report_tns -max -digits 1
report_worst_slack -min -digits 3

# Worst endpoints and paths
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay max -corner slow -path_group clk_core -group_path_count 30 -endpoint_path_count 1 -format summary

report_design_area

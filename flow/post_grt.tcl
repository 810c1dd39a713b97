# -----------------------------------------------------------------------------
# post_grt.tcl : antenna repair on the global routes
# -----------------------------------------------------------------------------

# A margin of 30% covers the wires that detailed routing lengthens, so the
# later rounds after detailed routing find little.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

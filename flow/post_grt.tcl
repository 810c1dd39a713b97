# -----------------------------------------------------------------------------
# post_grt.tcl : antenna repair on the global routes
# -----------------------------------------------------------------------------

# Diodes go in while the nets are global routes, so that detailed routing
# wires them with everything else. The margin of 30% leaves room for the
# detours that detailed routing adds in the congested spine. The diodes'
# reroute keeps the overflow that the first global route was allowed, or
# detailed routing refuses the guides (DRT-0352).
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# -----------------------------------------------------------------------------
# post_grt.tcl : antenna report on the global routes
# -----------------------------------------------------------------------------

# Diodes inserted here must be routed again incrementally, which had not
# ended after 15 minutes in the congested channels (run R6). Antennas are
# repaired after detailed routing instead, and only reported here.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

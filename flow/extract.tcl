# -----------------------------------------------------------------------------
# extract.tcl : parasitics of a routed database
# -----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/$::env(EXTRACT_STAGE).odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_STAGE).spef

# -----------------------------------------------------------------------------
# route_probe.tcl : global route of a placed database, for judging
# -----------------------------------------------------------------------------

read_db $::env(PROBE_DB)
source $::env(FLOW_DIR)/pre_route.tcl

foreach {layer adjustment} $::env(PROBE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(PROBE_REPORT)

# -----------------------------------------------------------------------------
# post_grt.tcl : repair on global-route parasitics, then antennas
# -----------------------------------------------------------------------------

set repair_report $::env(REPORTS_DIR)/5_1_grt_repair.rpt
file delete -force $repair_report

proc report_repair {title file} {
    set report [open $file a]
    puts $report "# $title"
    foreach corner {slow fast} {
        puts $report [format "%-4s setup %8.3f ns  tns %10.3f ns  hold %8.3f ns  tns %10.3f ns" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    puts $report [format "endpoints below zero, setup %d, hold %d" \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
    puts $report [format "slew violations %d, capacitance violations %d\n" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    close $report
}

# -----------------------------------------------------------------------------
# Slew, capacitance and timing
# -----------------------------------------------------------------------------

# Repair reroutes each net that it changes, and the legalizer's moves are
# rerouted after it. Neither reroute may leave an overflow, so an overflow
# stops the stage, and congestion_repair.rpt then holds its markers. Timing repair stops after 1,000 iterations of setup and
# of hold, about 1 s each on the base revision; repair_design has no bound.
estimate_parasitics -global_routing
report_repair "global route, before repair" $repair_report
set start [clock seconds]

# Slew and capacitance are repaired here with a margin of 20%, so that the
# detailed routes' detours and sign-off's extraction, which reads more than
# the flow's (R25: cell pins up to 12% over the flow's view), leave few pins
# over the limits. Run R26 took the margin in its first ECO instead: that
# round touched 2,310 cells and rerouted 6,450 nets, four times R25's, and
# its route did not come clean (162 violations).
proc repair_design_margin {} {
    repair_design -verbose -slew_margin 20 -cap_margin 20
}

# -----------------------------------------------------------------------------
# Clock leaf groups balanced on the global routes
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/clock_procs.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
report_repair "after the clock balance, [expr {[clock seconds] - $start}] s" $repair_report

repair_design_margin
global_route -start_incremental
source $::env(FLOW_DIR)/pre_legalize.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing
report_repair "after slew and capacitance repair, [expr {[clock seconds] - $start}] s" $repair_report

repair_timing_helper -max_iterations 1000
global_route -start_incremental
source $::env(FLOW_DIR)/pre_legalize.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing
report_repair "after timing repair, [expr {[clock seconds] - $start}] s" $repair_report
check_placement -verbose

# -----------------------------------------------------------------------------
# Port registers near the mean clock arrival
# -----------------------------------------------------------------------------

# After the timing repair, so that its setup guard sees repaired slack. The
# hold that it takes is repaired after the diodes.
source $::env(FLOW_DIR)/port_balance.tcl
report_repair "after the port-register balance, [expr {[clock seconds] - $start}] s" $repair_report

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The diodes are placed without the table cells' padding, and once stood one
# site from a padded cell, which failed the placement check (DPL-0011, probe
# on R25's placement). A placement that fails it is legalized again.
proc legalize_diodes {} {
    if {[catch {check_placement}]} {
        global_route -start_incremental
        source $::env(FLOW_DIR)/pre_legalize.tcl
        detailed_placement
        global_route -end_incremental
        check_placement -verbose
    }
}

# An SRAM input over the rule first gets a buffer of its own beside the
# macro (eco_antennas.tcl): no number of diodes brings such a pin under the
# rule, and on R31's base layout the global-route repair had stacked up to
# eleven diodes beside such pins, which still broke the rule after detailed
# routing (29 SRAM input pins, 30 of 110 pin and layer entries over it).
# The buffers go in inside an incremental route, which leaves nets made
# before it opens without a guide.
set grt_antenna_report $::env(REPORTS_DIR)/grt_antennas_before.log
if {[check_antennas -report_file $grt_antenna_report] > 0} {
    source $::env(FLOW_DIR)/eco_antennas.tcl
    global_route -start_incremental
    eco_antennas::macro_pin_buffers $grt_antenna_report grt_antenna_buffer
    source $::env(FLOW_DIR)/pre_legalize.tcl
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
    estimate_parasitics -global_routing
    report_repair "after the SRAM input buffers, [expr {[clock seconds] - $start}] s" $repair_report
}

# Diodes go in while the nets are global routes, so that detailed routing
# wires them with everything else. The margin of 30% leaves room for the
# detours that detailed routing adds in the congested spine.
repair_antennas -iterations 5 -ratio_margin 30
legalize_diodes
estimate_parasitics -global_routing
report_repair "after antenna repair, [expr {[clock seconds] - $start}] s" $repair_report

# -----------------------------------------------------------------------------
# Slew, capacitance and timing again, after the diodes
# -----------------------------------------------------------------------------

# The diodes' own load is about 1 fF each, but the cells that their
# legalization moves and the nets that the repair routes again took setup at
# ss from +0.092 to -0.035 ns (base) and from -0.047 to -0.312 ns (deep), and
# the slew violations from 125 to 952 and 131 to 679 (run R23), so the
# repair runs again. After the antenna repair the resizer refuses the global
# routes' parasitics (EST-0104, inconsistent parasitics state), also inside
# an incremental route and with diodes alone, until they are estimated from
# placement once and then from the global routes again (probes on R24's
# tree database). Routing the block globally again also served, but took
# setup at ss from -0.523 to -2.702 ns. A net that the repair's buffers and
# moves take over the rule gets one more antenna round. On R24's base tree
# database this took setup at ss from -0.523 to +0.077 ns and the slew
# violations from 859 to 168, with hold at ff at -0.016 ns on 3 endpoints
# and no net over the antenna rule at the end (probe P18).
estimate_parasitics -placement
estimate_parasitics -global_routing

repair_design_margin
global_route -start_incremental
source $::env(FLOW_DIR)/pre_legalize.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing_helper -max_iterations 1000
global_route -start_incremental
source $::env(FLOW_DIR)/pre_legalize.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_repair "after repair following the diodes, [expr {[clock seconds] - $start}] s" $repair_report

if {[check_antennas] > 0} {
    repair_antennas -iterations 2 -ratio_margin 30
    legalize_diodes
    estimate_parasitics -global_routing
    report_repair "after the last antenna round, [expr {[clock seconds] - $start}] s" $repair_report
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# The flow wrote the guides before this hook.
write_guides $::env(RESULTS_DIR)/route.guide

# -----------------------------------------------------------------------------
# eco_views.tcl : corners and slack report of the ECO stages
# -----------------------------------------------------------------------------

set results     $::env(RESULTS_DIR)
set reports     $::env(REPORTS_DIR)
set constraints $::env(PROJECT_ROOT)/constraints

# Round 1 starts from the detailed route, round 2 from round 1's layout
set eco_source $::env(ECO_SOURCE)
set eco_stage  $::env(ECO_STAGE)

define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}

proc report_slack {title file} {
    set report [open $file a]
    puts $report "\n# $title\n"
    close $report
    foreach corner {slow fast} {
        foreach delay {max min} {
            report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end >> $file
        }
    }
    report_tns -max -digits 3 >> $file
    report_tns -min -digits 3 >> $file
    set report [open $file a]
    puts $report "slew violations        [sta::max_slew_violation_count]"
    puts $report "capacitance violations [sta::max_capacitance_violation_count]"
    close $report
}

# -----------------------------------------------------------------------------
# eco.tcl : timing repair of the routed layout in both modes
# -----------------------------------------------------------------------------

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set constraints $::env(PROJECT_ROOT)/constraints

# -----------------------------------------------------------------------------
# Views and corners
# -----------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $results/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $constraints/func.sdc
set_dont_use $::env(DONT_USE_CELLS)

# -----------------------------------------------------------------------------
# Slack at both corners
# -----------------------------------------------------------------------------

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

# Extraction reorders the wires of the database, which detailed routing then
# rejects (DRT-1010), so the routed layout is extracted in a session of its
# own beforehand, and this one extracts only after its database is written.
set timing_report $reports/5_4_eco_timing.rpt
file delete -force $timing_report
read_spef $results/5_route.spef
report_slack "func, before the ECO" $timing_report

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Masters and net sizes before repair, to find what repair touched.
set master_of {}
foreach inst [$block getInsts] {
    dict set master_of [$inst getName] [[$inst getMaster] getName]
}
set size_of {}
foreach net [$block getNets] {
    dict set size_of [$net getName] [llength [$net getITerms]]
}

remove_fillers
source $::env(FLOW_DIR)/pre_route.tcl
global_route -start_incremental

# test_mode is held by case analysis in both modes, so repair leaves its net
# alone, and the port drove its loads across the die with a 3.8 ns slew. A
# buffer at the pin drives them instead.
set port_box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
set core     [$block getCoreArea]
set buffer_x [expr {max([$core xMin], min([$core xMax], ([$port_box xMin] + [$port_box xMax]) / 2)) / double($dbu)}]
set buffer_y [expr {max([$core yMin], min([$core yMax] - 3000, ([$port_box yMin] + [$port_box yMax]) / 2)) / double($dbu)}]
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net test_mode -location [list $buffer_x $buffer_y] \
    -buffer_name test_mode_buffer -net_name test_mode_buffered

# Pin swaps and buffer removal move connections between nets that keep their
# sizes, which the comparison of sizes below would not see. Repair times the
# nets that it changes without wires (EST-0027) and the others by the SPEF,
# so its figures are checked by the extraction at the end.
repair_design
repair_timing -setup -skip_pin_swap -skip_buffer_removal -repair_tns 100
repair_timing -hold -skip_pin_swap -skip_buffer_removal -hold_margin 0.05

# Shift mode is read over the functional constraints, since this OpenSTA
# analyzes only the mode read last. shift.sdc sets every clock, case,
# exception and port delay that func.sdc does, so none of the latter remain.
read_sdc $constraints/shift.sdc
report_slack "shift, after functional repair" $timing_report
repair_timing -hold -skip_pin_swap -skip_buffer_removal -hold_margin 0.05

# -----------------------------------------------------------------------------
# Legalize new and resized cells
# -----------------------------------------------------------------------------

set touched {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $master_of $name] || [dict get $master_of $name] ne [[$inst getMaster] getName]} {
        lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source $::env(FLOW_DIR)/pre_legalize.tcl
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 961 "ECO touched [llength $touched] cells."

# -----------------------------------------------------------------------------
# Route the touched nets again
# -----------------------------------------------------------------------------

set rerouted {}
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $size_of $name] || [dict get $size_of $name] != [llength [$net getITerms]])} {
        dict set rerouted $name $net
    }
}
foreach net [dict values $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 962 "ECO reroutes [dict size $rerouted] nets."

global_route -end_incremental -allow_congestion

# The touched nets are routed in one detailed route. Each antenna repair here
# needs a route of its own, and each such route started over near the
# router's first rounds (run R15, base revision, with two repair rounds: 2,243
# violations after the first route, 5,568 after the second and 9,244 after the
# third, against 432 before the ECO). Antennas were repaired on the global
# routes ahead of the flow's detailed route, so the few that the ECO's nets
# break are reported and left to sign-off. The route is bounded at thirteen
# rounds.
detailed_route -output_drc $reports/5_4_eco_drc.rpt -droute_end_iter 12 -verbose 1
check_antennas -report_file $reports/5_4_eco_antennas.log

# -----------------------------------------------------------------------------
# Fill, supplies and the result
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/5_4_eco.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_eco.spef
read_spef $results/5_4_eco.spef
report_slack "shift, after the ECO" $timing_report
read_sdc $constraints/func.sdc
report_slack "func, after the ECO" $timing_report

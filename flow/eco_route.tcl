# -----------------------------------------------------------------------------
# eco_route.tcl : detailed routing, fill and closing reports of the ECO
# -----------------------------------------------------------------------------
# Reads the database that eco.tcl leaves after repair, legalization and
# global routing. A pin that lost its access point stops detailed routing
# with DRT-1231; flow.mk then lists it in 5_4_eco_no_access.txt and runs
# this script again, which routes that pin's net again as well.

source $::env(FLOW_DIR)/eco_views.tcl
read_db $results/5_4_eco_groute.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Nets of pins that lost their access point in an earlier attempt
# -----------------------------------------------------------------------------

set no_access_file $results/5_4_eco_no_access.txt
if {[file exists $no_access_file]} {
    set stream [open $no_access_file]
    set pins [split [string trim [read $stream]] "\n"]
    close $stream
    foreach pin $pins {
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            utl::error FLW 964 "No instance for the pin $pin of $no_access_file."
        }
        set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 965 "No net on the pin $pin of $no_access_file."
        }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        utl::info FLW 966 "Routes the net of $pin again, whose pin lost access."
    }
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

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

# conb_1 abutting some cells breaks npc.2 in the GDS (pre_legalize.tcl).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/5_4_eco.odb

# -----------------------------------------------------------------------------
# Slack after the ECO, with the extracted parasitics at each corner
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_4_eco.spef
}
set timing_report $reports/5_4_eco_timing.rpt
read_sdc $constraints/shift.sdc
report_slack "shift, after the ECO" $timing_report
read_sdc $constraints/func.sdc
report_slack "func, after the ECO" $timing_report

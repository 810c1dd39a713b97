# -----------------------------------------------------------------------------
# eco_route.tcl : ECO detailed route, antenna rounds, fill and reports
# -----------------------------------------------------------------------------
# Reads the database that eco.tcl leaves after repair, legalization and
# global routing. A pin that lost its access point stops detailed routing
# with DRT-1231; flow.mk then lists it in the stage's no_access file and runs
# this script again, which routes that pin's net again as well.

source $::env(FLOW_DIR)/eco_views.tcl
read_db $results/${eco_stage}_groute.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Pins that lost their access point in an earlier attempt
# -----------------------------------------------------------------------------

set no_access_file $results/${eco_stage}_no_access.txt
set no_access_pins {}
if {[file exists $no_access_file]} {
    set stream [open $no_access_file]
    set no_access_pins [split [string trim [read $stream]] "\n"]
    close $stream
}

# The net of each listed pin is routed anew ahead of every detailed route,
# since the pin can lose its access in any of them. A diode's pin exists
# only from the antenna round that adds it.
proc release_no_access_nets {pins} {
    set block [ord::get_db_block]
    set found {}
    foreach pin $pins {
        set cut  [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 965 "No net on the pin $pin that lost its access point."
        }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        utl::info FLW 966 "Routes the net of $pin again, whose pin lost access."
        lappend found $pin
    }
    return $found
}

# -----------------------------------------------------------------------------
# Detailed route and antenna rounds
# -----------------------------------------------------------------------------

# The touched nets are routed in one detailed route, bounded at twenty-one
# rounds like the flow's own (droute.mk). The router's schedule begins
# again with every detailed route, and its later rounds are the ones that
# clear the last faults: on R24's base route the flow's router went from
# 355 violations after round 11 to 16 after round 20, and the ECO's route
# still had 376 after its round 9, at about 5 minutes a round, with four
# rounds left under the former bound of thirteen (runs/full_pass_sixth.rst,
# sections 3 and 6). The router stops early once none is left. Each
# antenna round then repairs the nets that break the rule on their detailed
# routes and routes again, until none does or three rounds have run. Each
# round is a detailed route of its own.
set route_arguments [list -output_drc $reports/${eco_stage}_drc.rpt -droute_end_iter 20 -verbose 1]
set released [release_no_access_nets $no_access_pins]
detailed_route {*}$route_arguments

# conb_1 abutting some cells breaks npc.2 in the GDS (pre_legalize.tcl). The
# antenna rounds place diodes, and a diode beside a tie cell failed the
# padding check after fill, so the padding is set ahead of them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Each antenna round repairs the nets over the rule and routes again, until
# none is over it or three rounds have run. The repair's ratio margin chooses
# the nets as well as sizing their diodes: every net within the margin of the
# rule gets diodes and loses its wires, to be routed again from its guides.
# With eco.tcl's margin of 30%, the repair on R34's base detailed route took
# the wires off 154 nets for the 69 over the rule (probe P35). On the
# platform's small example block, routed clean, a margin of 90% took them
# off 36 nets, none over the rule, and added 45 diodes; a detailed route
# then stood at 185 violations after its first round, against 32 with the
# wires alone taken off 35 nets and 7 with nothing changed (probe P36). R33's
# antenna rounds began their routes again at 1,000 to 2,000 violations for 6
# and 3 nets over the rule. So the rounds repair without a margin, which
# touches only the nets over the rule; a net that its new route takes over
# the rule again is repaired in the next round.
proc antenna_rounds {label} {
    global reports eco_stage no_access_pins released route_arguments
    set antenna_rounds 3
    for {set round 1} {$round <= $antenna_rounds + 1} {incr round} {
        set violations [check_antennas -report_file $reports/${eco_stage}_antennas.log]
        utl::info FLW 967 "ECO antenna check after $label, route $round: $violations nets over the rule."
        if {$violations == 0 || $round > $antenna_rounds} {
            break
        }
        if {![repair_antennas -ratio_margin 0]} {
            utl::warn FLW 968 "Antenna repair added no diode, $violations nets stay over the rule."
            break
        }
        lappend released {*}[release_no_access_nets $no_access_pins]
        detailed_route {*}$route_arguments
    }
}
antenna_rounds "the ECO route"

# The router repairs a violation in place, in a box around it, and keeps the
# wires that it does not reach. A fault that its last rounds leave tends to
# stay through every later route: R27's base layout kept one met1 short
# between zoom_view/transform/twiddle/_0639_ and VGND from its first ECO
# route to sign-off. So the signal nets named in the violations that remain
# lose all their wires and are routed again from their guides, up to two
# times, each followed by its antenna rounds. The router's report can list
# markers of earlier routes too, so a net of a cleared marker may be routed
# again as well; that costs time only.
proc violation_nets {report} {
    set block [ord::get_db_block]
    set nets {}
    if {![file exists $report]} {
        return $nets
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    foreach {all name} [regexp -all -inline {net:([^ \n]+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 990 "The router's report names the net $name, which the layout does not have."
        }
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
            lappend nets $net
        }
    }
    return $nets
}
set ripup_rounds 2
for {set round 1} {$round <= $ripup_rounds} {incr round} {
    set left [detailed_route_num_drvs]
    if {$left == 0} {
        break
    }
    set nets [violation_nets $reports/${eco_stage}_drc.rpt]
    if {[llength $nets] == 0} {
        utl::warn FLW 991 "$left router violations name no signal net; none is routed again."
        break
    }
    set names {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend names [$net getName]
    }
    utl::info FLW 992 "Rip-up $round: $left router violations; [llength $nets] nets routed again from their guides: [lrange $names 0 19]"
    lappend released {*}[release_no_access_nets $no_access_pins]
    detailed_route {*}$route_arguments
    antenna_rounds "rip-up $round"
}
utl::info FLW 993 "ECO route ends with [detailed_route_num_drvs] router violations."

# The router lists the markers of the session's earlier routes again after
# each antenna round. In a trial of three rounds on the routed ECO of run
# R18, 162 of 218 violations stood four times in the report, so the report
# keeps each entry once. The router writes no report without violations.
set drc_report $reports/${eco_stage}_drc.rpt
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set entries [regexp -all -inline {violation type:[^\n]*(?:\n[ \t][^\n]*)*} [read $stream]]
    close $stream
    set distinct {}
    foreach entry $entries {
        dict set distinct $entry 1
    }
    set stream [open $drc_report w]
    puts $stream [join [dict keys $distinct] "\n"]
    close $stream
    utl::info FLW 969 "ECO route: [dict size $distinct] distinct router violations of [llength $entries] listed."
}

# A listed pin whose cell this attempt never made cannot have stopped it.
foreach pin $no_access_pins {
    if {$pin ni $released} {
        utl::warn FLW 964 "No instance for the pin $pin of $no_access_file in this attempt."
    }
}

# -----------------------------------------------------------------------------
# Fill, supplies and the result
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/$eco_stage.odb

# -----------------------------------------------------------------------------
# Slack after the ECO, with the extracted parasitics at each corner
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$eco_stage.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/$eco_stage.spef
}
set timing_report $reports/${eco_stage}_timing.rpt
read_sdc $constraints/shift.sdc
report_slack "shift, after the ECO" $timing_report
read_sdc $constraints/func.sdc
report_slack "func, after the ECO" $timing_report

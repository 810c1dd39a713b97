# -----------------------------------------------------------------------------
# eco.tcl : timing repair of the routed layout in both modes
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Views and corners
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/eco_views.tcl
read_db $results/$eco_source.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Extraction reorders the wires of the database, which detailed routing then
# rejects (DRT-1010), so the routed layout is extracted in a session of its
# own beforehand, and this one extracts only after its database is written.
foreach corner {slow fast} {
    read_spef -corner $corner $results/$eco_source.spef
}

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC chooses when it is read, so it is read on the extracted
# parasitics. Read ahead of them, as before, it chose by arrivals without
# wires: R25's base ECO saw setup at ss of -0.10 ns on plane_tready's path
# where the same layout with the SDC read after the SPEF had -0.48 ns.
set ::clock_tree_built 1
read_sdc $constraints/flow.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Repair times the nets that it creates by wire-load estimates (EST-0027). Its
# buffers of strength 1 and 2 gave 16 of the 43 pins over the capacitance
# limit at sign-off, up to 694 fF with 12.8 ns of slew (run R18, base
# revision), so the ECO leaves those sizes out.
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}

# -----------------------------------------------------------------------------
# Slack before the ECO
# -----------------------------------------------------------------------------

set timing_report $reports/${eco_stage}_timing.rpt
file delete -force $timing_report
report_slack "flow constraints (func, scan controls free), before the ECO" $timing_report

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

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

# Nets over the slew limit whose routes run far round the macros get a
# repeater halfway along the route (eco_repeaters.tcl), before the repair,
# which rebuffers a net on a straight Steiner estimate of its wire.
source $::env(FLOW_DIR)/eco_repeaters.tcl
eco_repeaters::insert

# A dummy load of the tree builder left far from its leaf buffer by the leaf
# split lengthens the leaf's route and slows its registers' clock edges
# (eco_repeaters.tcl); the split's reach is 150 um.
eco_repeaters::far_dummy_loads 150

# The nets that the repeaters and the dummy-load removal changed keep their
# old wires until the reroute below, and a wire that still runs to loads now
# on a repeater's net reads as a long antenna at the loads that stayed: on
# R31's base layout zoom_view/mixed_i[0] and [1] read 5,395 at a scan input
# beside their driver and got diodes for it. Those wires go now; the nets
# are routed again with the others.
set stale 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set changed [expr {![dict exists $size_of [$net getName]] || [dict get $size_of [$net getName]] != [llength [$net getITerms]]}]
    foreach iterm [$net getITerms] {
        if {![dict exists $master_of [[$iterm getInst] getName]]} {
            set changed 1
        }
    }
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr stale
    }
}
utl::info FLW 1023 "ECO: wires of $stale nets that the repeaters and the dummy-load removal changed taken off ahead of the antenna check."

# Antennas that detailed routing left over the rule get their diodes first,
# on the detailed routes, so that timing repair sees them. The diodes are
# new cells, so their nets are routed again below with the rest. Tie cells
# keep their padding while the diodes are legalized (pre_legalize.tcl).
#
# An SRAM input pin over the rule first gets a buffer of its own beside the
# macro (eco_antennas.tcl), since diodes cannot bring its ratio under the
# rule. The diodes get a ratio margin of 30%, as on the global routes
# (post_grt.tcl): each net that they join is routed again from its guides,
# and on R31's base layout 15 of the 92 nets repaired without a margin were
# over the rule again after the ECO route, each costing an antenna round of
# its own, a detailed route that began again at about 1,000 violations.
source $::env(FLOW_DIR)/pre_legalize.tcl
set antenna_report $reports/${eco_stage}_antennas_before.log
set antenna_nets [check_antennas -report_file $antenna_report]
utl::info FLW 970 "ECO: $antenna_nets nets over the antenna rule on the routed layout."
if {$antenna_nets > 0} {
    source $::env(FLOW_DIR)/eco_antennas.tcl
    eco_antennas::macro_pin_buffers $antenna_report
    repair_antennas -ratio_margin 30
}


# Pin swaps and buffer removal move connections between nets that keep their
# sizes, which the comparison of sizes below would not see. Repair times the
# nets that it changes without wires (EST-0027) and the others by the SPEF,
# so its figures are checked by the extraction at the end. Sign-off's
# extraction reads more than the flow's: after R25's first base ECO, which
# repaired slew without a margin, sign-off found 519 cell pins over the
# 0.75 ns limit at ss, nearly all within 12% of it (0.75 to 0.84 ns) and
# the rest on the clock tree. The global-route repair leaves a margin of
# 20%, so the first round repairs to the limits and the second, on the first
# round's extraction, with a margin of 12%.
set eco_margin [dict get {5_4_eco 0 5_5_eco 12} $eco_stage]
utl::info FLW 984 "ECO $eco_stage: slew and capacitance margin $eco_margin%."
repair_design -slew_margin $eco_margin -cap_margin $eco_margin
# A shorter routed net that the repair left over the round's target has its
# driver upsized (eco_repeaters.tcl); clock nets, which the repair does not
# touch, among them.
eco_repeaters::upsize [expr {$eco_repeaters::limit * (1.0 - $eco_margin / 100.0)}]
# Setup is repaired to a margin of 0.05 ns: on R27's base layout the ECO's
# closing report read +0.01 ns at worst on its own extraction, and sign-off
# read -0.039 ns inside the zoom transform (stage_delay[2] to
# imag_partial[48]), 0.049 ns apart on one path.
repair_timing -setup -skip_pin_swap -skip_buffer_removal -repair_tns 100 -setup_margin 0.05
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
# Pins of untouched cells next to a new or moved one can lose their access
# point: run R15's deep revision stopped in the ECO's third routing round
# with DRT-1231 on the input of a clock inverter (clkload43/A) that the ECO
# had not touched, under a new wire buffer in the row above. The clock nets
# of the cells beside each touched cell (same row, and the rows above and
# below over the same span) are routed again with the rest. eco_route.tcl
# adds any pin that still loses access.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cells_of_row {}
foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend cells_of_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set touched_names {}
foreach inst $touched {
    dict set touched_names [$inst getName] 1
}
set neighbour_clock_nets 0
foreach inst $touched {
    set box [$inst getBBox]
    foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
        if {![dict exists $cells_of_row $y]} {
            continue
        }
        foreach cell [dict get $cells_of_row $y] {
            lassign $cell x_min x_max neighbour
            if {$x_max < [$box xMin] || $x_min > [$box xMax] || [dict exists $touched_names [$neighbour getName]]} {
                continue
            }
            foreach iterm [$neighbour getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "CLOCK" && ![dict exists $rerouted [$net getName]]} {
                    dict set rerouted [$net getName] $net
                    incr neighbour_clock_nets
                }
            }
        }
    }
}
utl::info FLW 963 "ECO reroutes $neighbour_clock_nets clock nets beside touched cells."

foreach net [dict values $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 962 "ECO reroutes [dict size $rerouted] nets."

# The incremental global route opens only now, after the repair and the
# legalization, and each net of the list is marked for it by connecting one
# of its pins again. Opened ahead of them, as before, it also took the
# detailed wires off 1,648 nets that the ECO had not changed (2,961 nets
# without wire against the ECO's 1,313, on R24's base route), and the
# detailed route then began again from 53,705 violations. Opened here, on
# the same repair, it leaves 1,313 (runs/full_pass_sixth.rst, section 6).
#
# A net that the repair created is unknown to a session's incremental route
# that opens after it: in R25's base ECO the nets of its 24 new buffers were
# left without guides, detailed routing passed over them without a fault,
# and sign-off found them open. Each such net is made again inside the
# session, with its pins moved onto the new net, which the incremental
# route then routes (tried on R25's ECO database: guides for all 24).
source $::env(FLOW_DIR)/pre_route.tcl
global_route -start_incremental
set remade 0
foreach net [dict values $rerouted] {
    set name [$net getName]
    if {![dict exists $size_of $name]} {
        set copy [odb::dbNet_create $block "${name}_eco_copy"]
        $copy setSigType [$net getSigType]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $copy
        }
        foreach bterm [$net getBTerms] {
            $bterm disconnect
            $bterm connect $copy
        }
        odb::dbNet_destroy $net
        $copy rename $name
        incr remade
        continue
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}
utl::info FLW 977 "ECO makes the $remade nets that its repair created again inside the incremental route."

# Detailed routing starts only from a global route without overflow, so an
# overflow stops the ECO here.
global_route -end_incremental

# A net of the list that the incremental route left without a guide would be
# passed over by detailed routing, so the ECO stops on one.
set unguided {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && ![llength [$net getGuides]]
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    utl::error FLW 978 "ECO: [llength $unguided] nets without wire or guide after the incremental route: [lrange $unguided 0 9]"
}

# Detailed routing, fill and the closing reports follow in eco_route.tcl, a
# session of its own, so that a route that stops on a pin without access is
# run again from here.
write_db $results/${eco_stage}_groute.odb

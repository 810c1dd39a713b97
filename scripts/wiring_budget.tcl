# -----------------------------------------------------------------------------
# wiring_budget.tcl : nets across each macro row against its channel tracks
# -----------------------------------------------------------------------------

# Environment: BUDGET_DB (a floorplan database with the macros placed),
# BUDGET_OUTLINE (its outline record) and FLOORPLAN.

read_db $::env(BUDGET_DB)
uplevel #0 [list source $::env(BUDGET_OUTLINE)]
set ::env(FLOORPLAN) $floorplan_name
source [file join [file dirname [info script]] .. flow floorplans.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Sides
# -----------------------------------------------------------------------------

# A terminal lies south or north of row r2: band 1, the south channel and
# row r1 on one side, band 2, the north channel and row r3 on the other. A
# macro pin on a top or bottom edge faces the band beyond that edge. Side
# pins of row r2 reach either band through the column channels.
set row2_bottom $outline(row2)
set row2_top    [expr {$outline(row2) + 416.54}]

proc side_of_y {y} {
    global row2_bottom row2_top
    if {$y < $row2_bottom} {
        return south
    }
    if {$y > $row2_top} {
        return north
    }
    return row2
}

proc terminal_side {iterm} {
    global dbu
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        set unit [unit_of [$inst getName]]
        if {$unit eq ""} {
            return ""
        }
        return [expr {[band_of $unit] eq "band1" ? "south" : "north"}]
    }
    set box [$iterm getBBox]
    set inst_box [$inst getBBox]
    if {[$box yMin] - [$inst_box yMin] < 2 * $dbu} {
        return [side_of_y [expr {([$inst_box yMin] - $dbu) / double($dbu)}]]
    }
    if {[$inst_box yMax] - [$box yMax] < 2 * $dbu} {
        return [side_of_y [expr {([$inst_box yMax] + $dbu) / double($dbu)}]]
    }
    return [side_of_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------

set crossing 0
set macro_crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set sides {}
    set to_macro 0
    foreach iterm [$net getITerms] {
        set side [terminal_side $iterm]
        if {$side ne ""} {
            lappend sides $side
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set to_macro 1
        }
    }
    if {"south" in $sides && "north" in $sides} {
        incr crossing
        incr macro_crossing $to_macro
    }
}

# Column channels at row r2: met2 and met4 at the global router's share.
set channels [expr {2 * $outline(edge_channel) + 3 * $outline(facing_channel)}]
set tracks   [expr {$channels * (2.17 * 0.65 + 1.09 * 0.90)}]
puts [format "Floorplan %s: %d nets cross row r2 (%d of them to SRAM pins), %.0f tracks in %.0f um of column channels, %.0f%%" \
    $floorplan_name $crossing $macro_crossing $tracks $channels [expr {100.0 * $crossing / $tracks}]]

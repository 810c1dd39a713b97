# -----------------------------------------------------------------------------
# unit_seed.tcl : units seeded into their bands before global placement
# -----------------------------------------------------------------------------

# Region constraints stop the global placer here (a region's utilization
# reads negative and its overflow never falls), and so do fixed cells that
# overlap. Each unit is held in its band by its start instead: the wire
# length only initial placement gives every unit its shape, which is spread
# over the unit's tile, and the placer starts from there.

# The tile procedures read the outline from the global scope.
uplevel #0 [list source $::env(RESULTS_DIR)/2_0_outline.tcl]
source $::env(FLOW_DIR)/floorplans.tcl
source $::env(FLOW_DIR)/unit_tiles.tcl

# The spine is placed unseeded: seeded from its tiles, the same outline left
# 15,577 units of overflow after five rounds of global routing, against 5,841
# unseeded (runs P12 and P11).
if {![info exists ::floorplan(seeded)]} {
    return
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Unit areas and tiles
# -----------------------------------------------------------------------------

array set unit_area {}
array set members {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    set unit [unit_of [$inst getName]]
    if {$unit eq ""} {
        continue
    }
    set master [$inst getMaster]
    if {![info exists unit_area($unit)]} {
        set unit_area($unit) 0.0
    }
    set unit_area($unit) [expr {$unit_area($unit) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend members($unit) $inst
}
array set tile [unit_tiles [array get unit_area]]
write_unit_tiles $::env(RESULTS_DIR)/2_0_units.tcl [array get tile]

# -----------------------------------------------------------------------------
# Initial placement and mapping
# -----------------------------------------------------------------------------

global_placement -skip_nesterov_place -density [place_density_with_lb_addon]

# Each unit's cells keep their order from the initial placement in x and in
# y, and are spread evenly over the unit's tile by rank, 2 um inside its
# edges. Left at the initial placement's clumps, the units' density pushed
# them across the macro rows.
foreach unit [array names members] {
    lassign $tile($unit) x1 y1 x2 y2
    set x1 [expr {$x1 + 2.0}]
    set y1 [expr {$y1 + 2.0}]
    set x2 [expr {$x2 - 2.0}]
    set y2 [expr {$y2 - 2.0}]
    set count [llength $members($unit)]
    set by_x {}
    set by_y {}
    foreach inst $members($unit) {
        lassign [$inst getLocation] x y
        lappend by_x [list $inst $x]
        lappend by_y [list $inst $y]
    }
    set rank 0
    foreach pair [lsort -integer -index 1 $by_x] {
        set new_x([lindex $pair 0]) [expr {$x1 + ($rank + 0.5) * ($x2 - $x1) / $count}]
        incr rank
    }
    set rank 0
    foreach pair [lsort -integer -index 1 $by_y] {
        set new_y([lindex $pair 0]) [expr {$y1 + ($rank + 0.5) * ($y2 - $y1) / $count}]
        incr rank
    }
    foreach inst $members($unit) {
        $inst setLocation [expr {round($new_x($inst) * $dbu)}] [expr {round($new_y($inst) * $dbu)}]
    }
    utl::info FLW 921 [format "%-16s %6d cells %9.0f um2 in %8.1f %8.1f %8.1f %8.1f" \
        $unit [llength $members($unit)] $unit_area($unit) {*}$tile($unit)]
}

# The flow's own call then starts from these locations.
rename ::global_placement ::global_placement_of_tool
proc ::global_placement {args} {
    set index [lsearch -exact $args -force_center_initial_place]
    if {$index >= 0} {
        set args [lreplace $args $index $index]
    }
    ::global_placement_of_tool -skip_initial_place {*}$args
}

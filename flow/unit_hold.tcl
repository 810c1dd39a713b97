# -----------------------------------------------------------------------------
# unit_hold.tcl : stray unit cells moved back into their bands
# -----------------------------------------------------------------------------

# Started in their tiles, the units still leave part of their cells across a
# macro row: the level rows half of theirs, between the transform in one band
# and the banks in the other (run T2). Each such cell goes back into its own
# band at its x, within 40 um of the band's near edge, and legalization
# spreads them there. The scan chains are stitched afterwards.

uplevel #0 [list source $::env(RESULTS_DIR)/2_0_outline.tcl]
source $::env(FLOW_DIR)/floorplans.tcl
source $::env(FLOW_DIR)/unit_tiles.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
expr {srand(1)}

array set unit_moved {}
if {![info exists ::floorplan(seeded)]} {
    source $::env(FLOW_DIR)/scan_stitch.tcl
    return
}

foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        continue
    }
    set unit [unit_of [$inst getName]]
    if {$unit eq ""} {
        continue
    }
    set band   [band_of $unit]
    lassign [$inst getLocation] x y
    set x_um   [expr {$x / double($dbu)}]
    set y_um   [expr {$y / double($dbu)}]
    set bottom [band_bottom $band $x_um]
    set top    [expr {$bottom + [band_height $band $x_um] - 2.72}]
    if {$y_um >= $bottom && $y_um <= $top} {
        continue
    }
    set depth [expr {min(40.0, $top - $bottom) * rand()}]
    set y_um  [expr {$y_um < $bottom ? $bottom + $depth : $top - $depth}]
    $inst setLocation $x [expr {round($y_um * $dbu)}]
    incr unit_moved($unit)
}
foreach unit [lsort [array names unit_moved]] {
    utl::info FLW 931 [format "%-16s %6d cells moved back into %s" $unit $unit_moved($unit) [band_of $unit]]
}

source $::env(FLOW_DIR)/scan_stitch.tcl

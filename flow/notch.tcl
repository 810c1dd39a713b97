# -----------------------------------------------------------------------------
# notch.tcl : cells moved out of the notch
# -----------------------------------------------------------------------------

# Global placement leaves some cells in the notch, up to 300 um deep, and
# repair puts buffers on the straight line between a notch pin and its loads.
# Both lie beyond the legalizer's reach, so each is moved to the nearer notch
# edge.
source $::env(RESULTS_DIR)/2_0_outline.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set notch_left   [expr {round($outline(notch_left) * $dbu)}]
set notch_bottom [expr {round($outline(notch_bottom) * $dbu)}]
set evicted 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= $notch_left || $y <= $notch_bottom} {
        continue
    }
    if {$x - $notch_left < $y - $notch_bottom} {
        $inst setLocation [expr {$notch_left - [$box getDX]}] [$box yMin]
    } else {
        $inst setLocation [$box xMin] [expr {$notch_bottom - [$box getDY]}]
    }
    incr evicted
}
utl::info FLW 951 "Moved $evicted cells out of the notch."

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

# -----------------------------------------------------------------------------
# Record port beside its pins
# -----------------------------------------------------------------------------

# Placed freely, the record port stood by the zoom mixer, 1.7 mm east of its
# pins, so the path from rec_tvalid to the rec_tready register crossed the
# spine twice (R26 sign-off: -0.289 ns at ss, with 2.7 ns in repeaters). Its
# cells go to the west end of the spine around the pins' height, in their
# order in x and in y, at 15% of the box, and legalization spreads them. The
# samples leave the landing registers for the mixers with a full cycle.
set record_cells {}
set record_area  0.0
foreach inst [$block getInsts] {
    if {![$inst isFixed] && [unit_of [$inst getName]] eq "record"} {
        lappend record_cells $inst
        set master [$inst getMaster]
        set record_area [expr {$record_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set pin_ys {}
foreach bterm [$block getBTerms] {
    if {[string match rec_t* [$bterm getName]]} {
        lappend pin_ys [expr {[[$bterm getBBox] yCenter] / double($dbu)}]
    }
}
if {[llength $record_cells] && [llength $pin_ys]} {
    set box_width  200.0
    set box_height [expr {$record_area / (0.15 * $box_width)}]
    set box_left   [expr {$::outline(core_left) + 10.0}]
    set box_bottom [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys] - $box_height / 2}]
    set box_bottom [expr {max($::outline(spine_bottom) + 5.0, min($box_bottom, $::outline(row3) - 5.0 - $box_height))}]
    set count [llength $record_cells]
    set by_x  [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $record_cells]
    set by_y  [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $record_cells]
    array set rank_x {}
    array set rank_y {}
    set rank 0
    foreach inst $by_x {
        set rank_x([$inst getName]) $rank
        incr rank
    }
    set rank 0
    foreach inst $by_y {
        set rank_y([$inst getName]) $rank
        incr rank
    }
    foreach inst $record_cells {
        set x [expr {$box_left + $box_width * ($rank_x([$inst getName]) + 0.5) / $count}]
        set y [expr {$box_bottom + $box_height * ($rank_y([$inst getName]) + 0.5) / $count}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
    utl::info FLW 989 [format "Record port: %d cells (%.0f um2) moved into %.0f x %.0f um at (%.1f, %.1f) um." \
        $count $record_area $box_width $box_height $box_left $box_bottom]
}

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

# -----------------------------------------------------------------------------
# unit_tiles.tcl : tiles of the units along their bands
# -----------------------------------------------------------------------------

# The units of a band take it west to east in the floorplan's order, each a
# share of the band's area equal to its share of the band's cell area. Band
# 2 is lower under the notch, so a tile there is wider.
proc row2_at {x} {
    global outline
    return [expr {$x < $outline(east_split) ? $outline(row2) : $outline(row2_east)}]
}

proc band_bottom {band x} {
    global outline
    if {$band eq "band1"} {
        return [expr {$outline(row1) + 416.54}]
    }
    return [expr {[row2_at $x] + 416.54}]
}

proc band_height {band x} {
    global outline
    if {$band eq "band1"} {
        return [expr {[row2_at $x] - $outline(row1) - 416.54}]
    }
    set top [expr {$x < $outline(notch_left) ? $outline(row3) : $outline(notch_bottom)}]
    return [expr {$top - [band_bottom band2 $x]}]
}

proc unit_tiles {areas} {
    global outline
    array set area $areas
    set step 1.0
    set tiles {}
    foreach band {band1 band2} {
        set units {}
        set total 0.0
        foreach unit $::floorplan($band) {
            if {[info exists area($unit)]} {
                lappend units $unit
                set total [expr {$total + $area($unit)}]
            }
        }
        set capacity 0.0
        for {set x $outline(core_left)} {$x < $outline(core_right)} {set x [expr {$x + $step}]} {
            set capacity [expr {$capacity + $step * [band_height $band $x]}]
        }
        set x $outline(core_left)
        foreach unit $units {
            set need   [expr {$capacity * $area($unit) / $total}]
            set start  $x
            set bottom 0.0
            set top    1e9
            while {$need > 0 && $x < $outline(core_right)} {
                set need   [expr {$need - $step * [band_height $band $x]}]
                set bottom [expr {max($bottom, [band_bottom $band $x])}]
                set top    [expr {min($top, [band_bottom $band $x] + [band_height $band $x])}]
                set x      [expr {$x + $step}]
            }
            lappend tiles $unit [list $start $bottom [expr {min($x, $outline(core_right))}] $top]
        }
    }
    return $tiles
}

proc write_unit_tiles {file tiles} {
    set record [open $file w]
    puts $record "array set unit_tile {"
    foreach {unit box} $tiles {
        puts $record [format "    %-16s {%s}" $unit [join [lmap value $box {format %.2f $value}]]]
    }
    puts $record "}"
    close $record
}

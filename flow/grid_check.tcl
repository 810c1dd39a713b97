# -----------------------------------------------------------------------------
# grid_check.tcl : supply connectivity and SRAM entry rules
# -----------------------------------------------------------------------------

# A master's shape in die coordinates. No macro is rotated by 90 degrees.
proc die_box {inst box} {
    set bbox   [$inst getBBox]
    set master [$inst getMaster]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y1 [$box yMin]
    set y2 [$box yMax]
    if {[$inst getOrient] in {MY R180}} {
        lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
    }
    if {[$inst getOrient] in {MX R180}} {
        lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
    }
    return [list [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}] \
                 [expr {[$bbox xMin] + $x2}] [expr {[$bbox yMin] + $y2}]]
}

# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

# Every shape and supply pin of the net is joined to its block pins. Returns
# the failing items.
proc supply_faults {net report {stage_args {}}} {
    if {![catch {check_power_grid -net $net -error_file $report {*}$stage_args}]} {
        return {}
    }
    set faults {}
    set kind ""
    set source ""
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {violation type: (.*)$} $line -> kind]} {
            continue
        }
        if {[regexp {srcs: (.*)$} $line -> source]} {
            continue
        }
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend faults "$net: $kind, $source at ($x1, $y1) - ($x2, $y2)"
        }
    }
    close $file
    if {![llength $faults]} {
        lappend faults "$net: check_power_grid failed, see $report"
    }
    return $faults
}

# -----------------------------------------------------------------------------
# Supply metal inside macros
# -----------------------------------------------------------------------------

# A supply shape that meets a macro's obstruction must lie in the lane of one
# of its own net's pins on that layer, the pin's width carried straight across
# the macro, and every supply shape keeps the layer's spacing to the macro's
# other pins. The lanes' end bands are obstructed but hold no metal, so those
# overlaps are only counted. Returns the failing items.
proc macro_entry_faults {{nets {VPWR VGND}}} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set faults {}
    set ::macro_entry_overlaps 0

    set shapes {}
    foreach net_name $nets {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    lappend shapes [list $net_name via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } else {
                    lappend shapes [list $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set bbox [$inst getBBox]
        lassign [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] mx1 my1 mx2 my2

        set pins {}
        foreach iterm [$inst getITerms] {
            set owner [expr {[$iterm getNet] eq "NULL" ? "pin [[$iterm getMTerm] getName]" : [[$iterm getNet] getName]}]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {![$box isVia]} {
                        lappend pins [list $owner [[$box getTechLayer] getName] {*}[die_box $inst $box]]
                    }
                }
            }
        }
        set obstructions {}
        foreach box [[$inst getMaster] getObstructions] {
            if {![$box isVia]} {
                lappend obstructions [list [[$box getTechLayer] getName] {*}[die_box $inst $box]]
            }
        }

        foreach shape $shapes {
            lassign $shape net_name layer x1 y1 x2 y2
            set cx1 [expr {max($x1, $mx1)}]
            set cy1 [expr {max($y1, $my1)}]
            set cx2 [expr {min($x2, $mx2)}]
            set cy2 [expr {min($y2, $my2)}]
            if {$cx1 >= $cx2 || $cy1 >= $cy2} {
                continue
            }
            set where [format "(%.3f, %.3f) - (%.3f, %.3f)" [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
                [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
            if {$layer eq "via"} {
                lappend faults "$net_name via inside [$inst getName] at $where"
                continue
            }

            set covered 0
            foreach obstruction $obstructions {
                lassign $obstruction obstruction_layer ox1 oy1 ox2 oy2
                if {$obstruction_layer eq $layer && $x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
                    incr covered
                }
            }
            incr ::macro_entry_overlaps $covered

            # Own lane
            set in_lane [expr {$covered == 0}]
            foreach pin $pins {
                lassign $pin owner pin_layer px1 py1 px2 py2
                if {$owner ne $net_name || $pin_layer ne $layer} {
                    continue
                }
                if {$py2 - $py1 >= $px2 - $px1} {
                    set lane [list $px1 $my1 $px2 $my2]
                } else {
                    set lane [list $mx1 $py1 $mx2 $py2]
                }
                lassign $lane lx1 ly1 lx2 ly2
                if {$cx1 >= $lx1 && $cy1 >= $ly1 && $cx2 <= $lx2 && $cy2 <= $ly2} {
                    set in_lane 1
                }
            }
            if {!$in_lane} {
                lappend faults "$net_name $layer outside its pin lanes in [$inst getName] at $where"
            }

            # Other pins
            set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
            foreach pin $pins {
                lassign $pin owner pin_layer px1 py1 px2 py2
                if {$owner eq $net_name || $pin_layer ne $layer} {
                    continue
                }
                if {$x1 < $px2 + $spacing && $px1 < $x2 + $spacing && $y1 < $py2 + $spacing && $py1 < $y2 + $spacing} {
                    lappend faults "$net_name $layer within [expr {$spacing / double($dbu)}] um of $owner of [$inst getName] at $where"
                }
            }

        }
    }
    return $faults
}

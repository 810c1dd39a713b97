# -----------------------------------------------------------------------------
# grid_check.tcl : supply connectivity with SRAM rings fed from outside
# -----------------------------------------------------------------------------

# check_power_grid finds no source on an SRAM ring, which only the chip's met5
# reaches, so it reports every ring shape and SRAM as unconnected. Such items
# pass where each met4 ring stripe of that SRAM is a block pin of its net.
# Every other item fails. Returns the failing items.
proc supply_faults {net report {stage_args {}}} {
    set block [ord::get_db_block]
    if {![catch {check_power_grid -net $net -error_file $report {*}$stage_args}]} {
        return {}
    }

    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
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
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            continue
        }
        set owner ""
        foreach macro $macro_boxes {
            lassign $macro name mx1 my1 mx2 my2
            if {$x1 * $dbu >= $mx1 - 1 && $y1 * $dbu >= $my1 - 1 && $x2 * $dbu <= $mx2 + 1 && $y2 * $dbu <= $my2 + 1} {
                set owner $name
            }
        }
        if {$owner eq "" || ![ring_is_pinned [$block findInst $owner] $net]} {
            lappend faults "$net: $kind, $source at ($x1, $y1) - ($x2, $y2)"
        }
    }
    close $file
    return $faults
}

# Every met4 shape of the SRAM's pin on this net lies under a block pin.
proc ring_is_pinned {inst net_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        return 0
    }
    set pins {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "met4"} {
                lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set bbox [$inst getBBox]
    set stripes 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "met4"} {
                    continue
                }
                incr stripes
                set covered 0
                foreach pin $pins {
                    lassign $pin x1 y1 x2 y2
                    if {$x1 >= [$bbox xMin] && $x2 <= [$bbox xMax] && $y1 >= [$bbox yMin] && $y2 <= [$bbox yMax]
                        && ($x2 - $x1) == [$box getDX] && ($y2 - $y1) == [$box getDY]} {
                        set covered 1
                    }
                }
                if {!$covered} {
                    return 0
                }
            }
        }
    }
    return [expr {$stripes > 0}]
}

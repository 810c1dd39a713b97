# -----------------------------------------------------------------------------
# handoff_check.tcl : read back the hand-off LEF and Liberty views
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scripts verdict.tcl]

proc setting {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

set cell [setting HANDOFF_CELL]
set pins [setting HANDOFF_PINS]
set lef  [setting HANDOFF_LEF]
set libs [setting HANDOFF_LIBS]

# -----------------------------------------------------------------------------
# Port list
# -----------------------------------------------------------------------------

set ports  {}
set shapes {}
if {$pins ne "" && [file readable $pins]} {
    set stream [open $pins]
    while {[gets $stream line] >= 0} {
        if {[string match "#*" $line] || [string match "port,*" $line]} {
            continue
        }
        lassign [split $line ,] name direction edge layer x y width height
        dict set ports $name [list $direction $layer $edge]
        dict set shapes $name [list [expr {$x - $width / 2.0}] [expr {$y - $height / 2.0}] \
                                    [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]]
    }
    close $stream
}
verdict [expr {[dict size $ports] > 0 && $cell ne ""}] "port list" "[dict size $ports] ports of $cell in [file tail $pins]"
if {![dict size $ports] || $cell eq ""} {
    finish handoff_check
}

# -----------------------------------------------------------------------------
# LEF abstract, openroad only
# -----------------------------------------------------------------------------

if {$lef ne ""} {
    set master "NULL"
    if {[info commands read_lef] eq ""} {
        verdict 0 "LEF read" "this tool has no read_lef"
    } elseif {![file readable $lef] || [catch {read_lef [setting HANDOFF_TECH_LEF]} message]} {
        verdict 0 "LEF read" "technology LEF not read: [expr {[info exists message] ? $message : {no file}}]"
    } elseif {[catch {odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP; read_lef $lef} message]} {
        verdict 0 "LEF read" "[file tail $lef] not read: [expr {[info exists message] ? $message : {no file}}]"
    } else {
        foreach library [[ord::get_db] getLibs] {
            if {[$library findMaster $cell] ne "NULL"} {
                set master [$library findMaster $cell]
            }
        }
        verdict [expr {$master ne "NULL"}] "LEF read" "[file tail $lef], macro $cell"
    }

    if {$master ne "NULL"} {
        verdict [expr {[$master getType] eq "BLOCK"}] "LEF class" [$master getType]

        set found    {}
        set supplies {}
        set wrong    {}
        foreach terminal [$master getMTerms] {
            set name [$terminal getName]
            if {[$terminal getSigType] in {POWER GROUND}} {
                lappend supplies "$name [$terminal getSigType]"
                continue
            }
            set layers {}
            foreach mpin [$terminal getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
            dict set found $name [list [string tolower [$terminal getIoType]] [lsort -unique $layers]]
        }
        foreach name [dict keys $ports] {
            lassign [dict get $ports $name] direction layer
            if {![dict exists $found $name]} {
                lappend wrong "$name missing"
            } elseif {[dict get $found $name] ne [list $direction $layer]} {
                lappend wrong "$name is [dict get $found $name], not $direction $layer"
            }
        }
        foreach name [dict keys $found] {
            if {![dict exists $ports $name]} {
                lappend wrong "$name is no port"
            }
        }
        verdict [expr {![llength $wrong]}] "LEF pins" \
            [expr {[llength $wrong] ? [join [lrange $wrong 0 4] {; }] : "[dict size $found] signal pins, each port's direction and layer"}]
        verdict [expr {[llength $supplies] == 2}] "LEF supply pins" [join $supplies {, }]

        # A notch pin is reached from the north, so the point just above it
        # must lie outside every obstruction.
        set high    {}
        set blocked {}
        set top     [[[ord::get_db_tech] findLayer met4] getRoutingLevel]
        foreach box [$master getObstructions] {
            if {[[$box getTechLayer] getRoutingLevel] > $top} {
                lappend high [[$box getTechLayer] getName]
            }
        }
        foreach name [dict keys $ports] {
            if {[lindex [dict get $ports $name] 2] ne "notch"} {
                continue
            }
            set mpin [lindex [[$master findMTerm $name] getMPins] 0]
            set pin  [lindex [$mpin getGeometry] 0]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {[$pin yMax] + 1}]
            foreach box [$master getObstructions] {
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                    lappend blocked "$name under [[$box getTechLayer] getName]"
                    break
                }
            }
        }
        # The OVERLAP rectangles give the L, obstructions and pins cover every
        # routing layer up to met4 over it, and the pins sit where the pin
        # list puts them.
        set units   [[ord::get_db_tech] getDbUnitsPerMicron]
        set legs    {}
        set covered {}
        foreach box [$master getObstructions] {
            set layer [[$box getTechLayer] getName]
            set area  [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $units / $units}]
            if {$layer eq "OVERLAP"} {
                lappend legs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                dict set covered $layer [expr {[dict exists $covered $layer] ? [dict get $covered $layer] + $area : $area}]
            }
        }
        set outline_area 0.0
        foreach leg $legs {
            lassign $leg x0 y0 x1 y1
            set outline_area [expr {$outline_area + double($x1 - $x0) * ($y1 - $y0) / $units / $units}]
        }
        foreach terminal [$master getMTerms] {
            foreach mpin [$terminal getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [[$box getTechLayer] getName]
                    set area  [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $units / $units}]
                    dict set covered $layer [expr {[dict exists $covered $layer] ? [dict get $covered $layer] + $area : $area}]
                }
            }
        }
        set size_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        verdict [expr {[llength $legs] == 2 && $outline_area < $size_area}] "LEF outline" \
            [format "%d OVERLAP rectangles, %.0f of %.0f um2 of the bounding box" [llength $legs] $outline_area $size_area]

        set thin {}
        foreach layer {met1 met2 met3 met4} {
            set area [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0.0}]
            if {$area < 0.98 * $outline_area} {
                lappend thin [format "%s %.1f%%" $layer [expr {100.0 * $area / max($outline_area, 1.0)}]]
            }
        }
        verdict [expr {$outline_area > 0 && ![llength $thin]}] "LEF obstructions met1 to met4" \
            [expr {$outline_area <= 0 ? "no outline to measure them against" : [llength $thin] ? "cover with the pins only [join $thin {, }] of the L" : "with the pins at least 98% of the L on each layer"}]

        set moved {}
        foreach name [dict keys $shapes] {
            set terminal [$master findMTerm $name]
            if {$terminal eq "NULL"} {
                continue
            }
            set pin [lindex [[lindex [$terminal getMPins] 0] getGeometry] 0]
            set drawn [lmap value [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] {expr {double($value) / $units}}]
            foreach a $drawn b [dict get $shapes $name] {
                if {abs($a - $b) > 0.0015} {
                    lappend moved $name
                    break
                }
            }
        }
        verdict [expr {![llength $moved]}] "LEF pin shapes" \
            [expr {[llength $moved] ? "differ from the pin list: [join [lrange $moved 0 4] {, }]" : "[dict size $shapes] at the pin list's position and size"}]

        verdict [expr {![llength $high]}] "LEF obstructions above met4" \
            [expr {[llength $high] ? [join [lsort -unique $high] {, }] : "none"}]
        verdict [expr {![llength $blocked]}] "LEF notch pins open to the north" \
            [expr {[llength $blocked] ? [join [lrange $blocked 0 4] {; }] : "every notch pin"}]
    }
}

# -----------------------------------------------------------------------------
# Liberty models
# -----------------------------------------------------------------------------

foreach path $libs {
    set label [file tail $path]
    set known [lmap library [get_libs -quiet *] {get_name $library}]
    if {![file readable $path] || [catch {read_liberty $path} message]} {
        verdict 0 "Liberty read" "$label not read"
        continue
    }
    set library [lindex [lmap library [get_libs -quiet *] {get_name $library}] end]
    set model [get_lib_cells -quiet $library/$cell]
    if {$library in $known || $model eq ""} {
        verdict 0 "Liberty read" "$label has no cell $cell"
        continue
    }
    verdict 1 "Liberty read" "$label, library $library"

    set found {}
    set iterator [$model liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set members [list $port]
        if {[$port is_bus]} {
            set members {}
            set bits [$port member_iterator]
            while {[$bits has_next]} {
                lappend members [$bits next]
            }
            $bits finish
        }
        foreach member $members {
            dict set found [get_name $member] [sta::liberty_port_direction $member]
        }
    }
    $iterator finish

    # The model lists the supply pins as plain inputs.
    set wrong {}
    foreach name [dict keys $ports] {
        set direction [lindex [dict get $ports $name] 0]
        if {![dict exists $found $name]} {
            lappend wrong "$name missing"
        } elseif {[dict get $found $name] ne $direction} {
            lappend wrong "$name is [dict get $found $name], not $direction"
        }
    }
    foreach name [dict keys $found] {
        if {![dict exists $ports $name] && $name ni {VPWR VGND}} {
            lappend wrong "$name is no port"
        }
    }
    verdict [expr {![llength $wrong]}] "Liberty pins" \
        [expr {[llength $wrong] ? "$label: [join [lrange $wrong 0 4] {; }]" : "$label: [dict size $ports] ports with their directions"}]
}

finish handoff_check

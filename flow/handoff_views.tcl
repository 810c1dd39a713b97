# -----------------------------------------------------------------------------
# handoff_views.tcl : LEF abstract, netlist and pin list of a layout
# -----------------------------------------------------------------------------

foreach name {HANDOFF_DB HANDOFF_LEF HANDOFF_NETLIST HANDOFF_PINS HANDOFF_HEADER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
if {![file readable $::env(HANDOFF_DB)]} {
    puts "Error: no database $::env(HANDOFF_DB)"
    exit 1
}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDefUnits]

proc microns {value} {
    set text [format %.3f [expr {double($value) / $::units}]]
    return [regsub {\.?0+$} $text {}]
}

proc header_lines {prefix} {
    return [lmap line [split [string trimright $::env(HANDOFF_HEADER) "\n"] "\n"] {string cat $prefix $line}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend corners [list [$point getX] [$point getY]]
}
set die_left   [tcl::mathfunc::min {*}[lmap corner $corners {lindex $corner 0}]]
set die_right  [tcl::mathfunc::max {*}[lmap corner $corners {lindex $corner 0}]]
set die_bottom [tcl::mathfunc::min {*}[lmap corner $corners {lindex $corner 1}]]
set die_top    [tcl::mathfunc::max {*}[lmap corner $corners {lindex $corner 1}]]
if {$die_left != 0 || $die_bottom != 0} {
    puts "Error: the die of $::env(HANDOFF_DB) does not start at the origin"
    exit 1
}

# The notch's south edge is the horizontal outline edge that reaches the east
# side between the die's bottom and top.
set notch_y ""
foreach start $corners end [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $start x0 y0
    lassign $end x1 y1
    if {$y0 == $y1 && $y0 > $die_bottom && $y0 < $die_top && max($x0, $x1) == $die_right} {
        set notch_x [expr {min($x0, $x1)}]
        set notch_y $y0
    }
}
if {$notch_y eq ""} {
    puts "Error: the outline of $::env(HANDOFF_DB) has no notch"
    exit 1
}
set legs [list \
    [list $die_left $die_bottom $die_right $notch_y] \
    [list $die_left $notch_y $notch_x $die_top]]

# -----------------------------------------------------------------------------
# Pin shapes
# -----------------------------------------------------------------------------

set signal_pins {}
set supply_pins {}
set faults {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set entry [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $entry
    } elseif {[llength $shapes] != 1} {
        lappend faults "[$bterm getName] has [llength $shapes] shapes, not one"
    } else {
        lappend signal_pins $entry
    }
}
foreach shape [concat {*}[lmap pin [concat $signal_pins $supply_pins] {lindex $pin 3}]] {
    lassign $shape layer x0 y0 x1 y1
    set inside [expr {$x0 >= $die_left && $y0 >= $die_bottom && $x1 <= $die_right && $y1 <= $die_top}]
    if {!$inside || ($y1 > $notch_y && $x1 > $notch_x)} {
        lappend faults "a $layer pin shape at ([microns $x0], [microns $y0]) lies outside the L"
    }
}
if {[llength $supply_pins] != 2} {
    lappend faults "[llength $supply_pins] supply ports, not VPWR and VGND"
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
        puts "Error: $fault"
    }
    exit 1
}

# -----------------------------------------------------------------------------
# Obstructions
# -----------------------------------------------------------------------------

# Every routing layer up to met4 is obstructed over the whole L, less each pin
# on that layer and its spacing, so that the chip reaches the pins and routes
# over the block on met5 only. The region is cut into rectangles along x.
proc intervals_minus {intervals low high} {
    set result {}
    foreach interval $intervals {
        lassign $interval bottom top
        if {$high <= $bottom || $low >= $top} {
            lappend result $interval
            continue
        }
        if {$low > $bottom} {
            lappend result [list $bottom $low]
        }
        if {$high < $top} {
            lappend result [list $high $top]
        }
    }
    return $result
}

proc region_rectangles {legs holes} {
    set edges {}
    foreach box [concat $legs $holes] {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    set edges [lsort -integer -unique $edges]
    set columns {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set intervals {}
        foreach leg $legs {
            lassign $leg x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend intervals [list $y0 $y1]
            }
        }
        foreach hole $holes {
            lassign $hole x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                set intervals [intervals_minus $intervals $y0 $y1]
            }
        }

        # Touching intervals of the two legs become one.
        set merged {}
        foreach interval [lsort -integer -index 0 $intervals] {
            if {[llength $merged] && [lindex $merged end 1] >= [lindex $interval 0]} {
                lset merged end 1 [expr {max([lindex $merged end 1], [lindex $interval 1])}]
            } else {
                lappend merged $interval
            }
        }
        lappend columns [list $left $right $merged]
    }

    # Neighbouring columns with the same intervals become one rectangle.
    set rectangles {}
    set open {}
    foreach column $columns {
        lassign $column left right intervals
        if {[llength $open] && [lindex $open 1] == $left && [lindex $open 2] eq $intervals} {
            lset open 1 $right
            continue
        }
        if {[llength $open]} {
            foreach interval [lindex $open 2] {
                lappend rectangles [list [lindex $open 0] [lindex $interval 0] [lindex $open 1] [lindex $interval 1]]
            }
        }
        set open $column
    }
    foreach interval [lindex $open 2] {
        lappend rectangles [list [lindex $open 0] [lindex $interval 0] [lindex $open 1] [lindex $interval 1]]
    }
    return $rectangles
}

set obstructions {}
foreach layer_name {li1 met1 met2 met3 met4} {
    set layer   [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    set holes {}
    foreach pin [concat $signal_pins $supply_pins] {
        foreach shape [lindex $pin 3] {
            lassign $shape name x0 y0 x1 y1
            if {$name eq $layer_name} {
                lappend holes [list [expr {max($x0 - $spacing, $die_left)}] [expr {max($y0 - $spacing, $die_bottom)}] \
                                    [expr {min($x1 + $spacing, $die_right)}] [expr {min($y1 + $spacing, $die_top)}]]
            }
        }
    }
    dict set obstructions $layer_name [region_rectangles $legs $holes]
}

# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------

proc rectangle_line {indent box} {
    lassign $box x0 y0 x1 y1
    return "${indent}RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

set cell [$block getName]
set lef [header_lines "# "]
lappend lef "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" "UNITS" "  DATABASE MICRONS $units ;" "END UNITS" ""
lappend lef "MACRO $cell" "  CLASS BLOCK ;" "  ORIGIN 0 0 ;" "  FOREIGN $cell 0 0 ;" \
    "  SIZE [microns [expr {$die_right - $die_left}]] BY [microns [expr {$die_top - $die_bottom}]] ;"
foreach pin [lsort -index 0 [concat $signal_pins $supply_pins]] {
    lassign $pin name direction type shapes
    lappend lef "  PIN $name" "    DIRECTION $direction ;" "    USE $type ;" "    PORT"
    set last ""
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ne $last} {
            lappend lef "      LAYER $layer ;"
            set last $layer
        }
        lappend lef [rectangle_line "        " [list $x0 $y0 $x1 $y1]]
    }
    lappend lef "    END" "  END $name"
}

# The OVERLAP rectangles give the L outline, so the chip may place and route
# in the notch. They come last, because a technology without an OVERLAP layer
# drops the rest of an OBS statement after an unknown layer.
lappend lef "  OBS"
set counts {}
dict for {layer rectangles} $obstructions {
    lappend lef "    LAYER $layer ;"
    foreach box $rectangles {
        lappend lef [rectangle_line "      " $box]
    }
    lappend counts "[llength $rectangles] $layer"
}
lappend lef "    LAYER OVERLAP ;"
foreach leg $legs {
    lappend lef [rectangle_line "      " $leg]
}
lappend lef "  END" "END $cell" "" "END LIBRARY"

set stream [open $::env(HANDOFF_LEF) w]
puts $stream [join $lef "\n"]
close $stream
puts "LEF abstract: outline [microns $die_right] x [microns $die_top] um, notch from x [microns $notch_x] above y [microns $notch_y] um, obstructions [join $counts {, }]"

# -----------------------------------------------------------------------------
# Gate netlist
# -----------------------------------------------------------------------------

# Taps, fill and decaps connect no signal net and stay out. Antenna diodes are
# kept, because they load their nets in the extracted parasitics.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_terminals 0
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] ni {POWER GROUND}} {
                incr signal_terminals
            }
        }
        if {!$signal_terminals} {
            lappend physical_only [$master getName]
        }
    }
}
set written $::env(HANDOFF_NETLIST).written
write_verilog -remove_cells $physical_only $written
set source [open $written]
set stream [open $::env(HANDOFF_NETLIST) w]
puts $stream [join [header_lines "// "] "\n"]
fcopy $source $stream
close $source
close $stream
file delete $written
puts "netlist: $::env(HANDOFF_NETLIST), [llength $physical_only] physical-only masters left out"

# -----------------------------------------------------------------------------
# Pin list
# -----------------------------------------------------------------------------

# Rows run along each edge: west and east from south to north, south and
# notch from west to east.
set rows {}
foreach pin $signal_pins {
    lassign $pin name direction type shapes
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$x0 == $die_left} {
        lassign [list west 0 $y] edge rank position
    } elseif {$y0 == $die_bottom} {
        lassign [list south 1 $x] edge rank position
    } elseif {$x1 == $die_right} {
        lassign [list east 2 $y] edge rank position
    } elseif {$y1 == $notch_y && $x0 >= $notch_x} {
        lassign [list notch 3 $x] edge rank position
    } else {
        lappend faults "$name at ([microns $x], [microns $y]) is on none of the west, south, east and notch edges"
        continue
    }
    set values [list $name [string tolower $direction] $edge $layer [microns $x] [microns $y] \
                     [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
    lappend rows [list $rank $position [join $values ,]]
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
        puts "Error: $fault"
    }
    exit 1
}

set stream [open $::env(HANDOFF_PINS) w]
puts $stream [join [header_lines "# "] "\n"]
puts $stream "port,direction,edge,layer,x_um,y_um,width_um,height_um"
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    puts $stream [lindex $row 2]
}
close $stream

set counts {west 0 south 0 east 0 notch 0}
foreach row $rows {
    dict incr counts [lindex [split [lindex $row 2] ,] 2]
}
puts "pin list: [llength $rows] ports, [join [lmap {edge count} $counts {string cat "$count $edge"}] {, }]"

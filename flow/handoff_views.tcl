# -----------------------------------------------------------------------------
# handoff_views.tcl : LEF abstract, netlist and pin list of a layout
# -----------------------------------------------------------------------------

foreach name {HANDOFF_DB HANDOFF_LEF HANDOFF_NETLIST HANDOFF_PINS} {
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
set units [$block getDefUnits]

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

# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------

# The L-shaped die fills the notch with reserved obstructions on every layer
# up to met5. They are dropped from this session's copy of the block, which is
# never written back, or the abstract would obstruct met5 over the whole block.
set notch_obstructions 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= $notch_x && [$box yMin] >= $notch_y} {
        $obstruction setIsSystemReserved 0
        odb::dbObstruction_destroy $obstruction
        incr notch_obstructions
    }
}

# The block routes on met1 to met4 throughout, so those layers are obstructed
# whole and met5 is left to the chip.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# The tool obstructs a rectangle over the notch too. Each obstruction is cut
# to its parts in the two legs of the L, so the chip can wire into the notch.
proc microns {value} {
    return [format %.3f [expr {double($value) / $::units}]]
}
set legs [list \
    [list $die_left $die_bottom $die_right $notch_y] \
    [list $die_left $notch_y $notch_x $die_top]]
set stream [open $::env(HANDOFF_LEF)]
set lines  [split [read $stream] "\n"]
close $stream
set in_obstructions 0
set cut 0
set abstract {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}] x0 y0 x1 y1
        foreach leg $legs {
            lassign $leg left bottom right top
            set left   [expr {max($x0, $left)}]
            set bottom [expr {max($y0, $bottom)}]
            set right  [expr {min($x1, $right)}]
            set top    [expr {min($y1, $top)}]
            if {$left < $right && $bottom < $top} {
                lappend abstract "${indent}RECT [microns $left] [microns $bottom] [microns $right] [microns $top] ;"
            }
        }
        incr cut
        continue
    }
    lappend abstract $line
}
if {!$cut} {
    puts "Error: $::env(HANDOFF_LEF) has no obstruction"
    exit 1
}
set stream [open $::env(HANDOFF_LEF) w]
puts -nonewline $stream [join $abstract "\n"]
close $stream
puts "LEF abstract: $notch_obstructions notch obstructions dropped, $cut obstructions cut to the L"

# -----------------------------------------------------------------------------
# Gate netlist
# -----------------------------------------------------------------------------

# Taps, fill and decaps connect no signal net and stay out. Antenna diodes are
# kept, because they load their nets in the extracted parasitics.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {!$signal_pins} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)
puts "netlist: $::env(HANDOFF_NETLIST), [llength $physical_only] physical-only masters left out"

# -----------------------------------------------------------------------------
# Pin list
# -----------------------------------------------------------------------------

# Rows run along each edge: west and east from south to north, south and
# notch from west to east.
set rows {}
set faults {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name  [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        lappend faults "$name has [llength $boxes] shapes, not one"
        continue
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    if {[$box xMin] == $die_left} {
        lassign [list W 0 $y] edge rank position
    } elseif {[$box yMin] == $die_bottom} {
        lassign [list S 1 $x] edge rank position
    } elseif {[$box xMax] == $die_right} {
        lassign [list E 2 $y] edge rank position
    } elseif {[$box yMax] == $notch_y} {
        lassign [list notch 3 $x] edge rank position
    } else {
        lappend faults "$name at ($x, $y) is on none of the west, south, east and notch edges"
        continue
    }
    set direction [string tolower [$bterm getIoType]]
    set layer     [[$box getTechLayer] getName]
    lappend rows [list $rank $position [format "%s,%s,%s,%.3f,%.3f,%s" $name $direction $layer $x $y $edge]]
}
if {[llength $faults]} {
    foreach fault $faults {
        puts "Error: $fault"
    }
    exit 1
}

set stream [open $::env(HANDOFF_PINS) w]
puts $stream "port,direction,layer,x_um,y_um,edge"
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    puts $stream [lindex $row 2]
}
close $stream

set counts {W 0 S 0 E 0 notch 0}
foreach row $rows {
    dict incr counts [lindex [split [lindex $row 2] ,] end]
}
puts "pin list: [llength $rows] ports, [join [lmap {edge count} $counts {string cat "$count $edge"}] {, }]"

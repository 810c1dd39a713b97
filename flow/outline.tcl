# -----------------------------------------------------------------------------
# outline.tcl : L-shaped outline solved from the synthesized cell area
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------

# The SRAMs stand in four columns. Rows r1 and r2 span the core, row r3 the
# west leg. Two logic bands run across the core, band 1 between rows r1 and
# r2 and band 2 between rows r2 and r3, whose east part lies under the notch.
# Each unit is held in one band (regions.tcl), so no unit's wires cross a
# macro row. Both bands are sized to one density, and with the channel widths
# below the free area gives the starting utilization.
#
# Channel widths come from the wiring budget in the specification's floorplan
# section. The column channels at row r2 carry every net between the bands
# (scripts/wiring_budget.tcl counts them), at 2.39 tracks per um of met2 and
# met4 (0.65 and 0.9 of 2.17 and 1.09), the global router's share. Each
# floorplan sets its widths from its count, an edge channel half a facing
# one, and no narrower than 20 um and 40 um, which one macro side's pins and
# a bank's write bus (24 wires) need. The south and north channels take the
# write ports of rows r1 and r3 from the column channels.
array set ::rule {
    site_width         0.46
    row_height         2.72
    macro_width        683.1
    macro_height       416.54
    macro_grid         6.9
    macro_top_offset   0.0
    edge_channel       20.0
    facing_channel     40.0
    south_channel      20.0
    north_channel      20.0
    shortest_row       14.0
    target_utilization 0.42
    deep_utilization   0.48
    deepening          0.04
    spine_room         13.8
}

# The core sits one pin length inside the die, on the site and row grid.
set ::rule(margin_x) [expr {10 * $::rule(site_width)}]
set ::rule(margin_y) [expr {2 * $::rule(row_height)}]

proc snap_up {value grid} {
    return [expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}]
}

proc snap_down {value grid} {
    return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}]
}

# Lowest macro row at or above bottom whose top edge lies on the 6.9 um
# gcell grid. A top edge 0.8 um above the grid left the gcell row above it
# without vertical capacity in global routing (runs R20 and P15).
proc macro_row {bottom} {
    set k [expr {ceil(($bottom + $::rule(macro_height) - $::rule(macro_top_offset)) / $::rule(macro_grid) - 1e-6)}]
    return [expr {round(($k * $::rule(macro_grid) + $::rule(macro_top_offset) - $::rule(macro_height)) * 1000) / 1000.0}]
}

# -----------------------------------------------------------------------------
# Cell area by band
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/floorplans.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
array set ::area {band1 0.0 band2 0.0 free 0.0}
upvar #0 area area
set macro_count 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macro_count
        continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set unit [unit_of [$inst getName]]
    set band [band_of $unit]
    set area($band) [expr {$area($band) + $cell_area}]
    if {$unit ne ""} {
        if {![info exists unit_area($unit)]} {
            set unit_area($unit) 0.0
        }
        set unit_area($unit) [expr {$unit_area($unit) + $cell_area}]
    }
}
set cell_area [expr {$area(band1) + $area(band2) + $area(free)}]
if {$macro_count != 10} {
    utl::error FLW 901 "Expected 10 SRAM macros in the netlist, found $macro_count."
}

# Cells of no unit (view glue, synchronizers, gates) spread with the rest.
set assigned [expr {$area(band1) + $area(band2)}]
foreach band {band1 band2} {
    set share($band) [expr {$area($band) / $assigned}]
}

# -----------------------------------------------------------------------------
# Columns
# -----------------------------------------------------------------------------

set site   $::rule(site_width)
set width  $::rule(macro_width)
set height $::rule(macro_height)
set edge   [expr {max($::rule(edge_channel), $::floorplan(edge_channel))}]
set facing [expr {max($::rule(facing_channel), $::floorplan(facing_channel))}]

set core_left $::rule(margin_x)
set column(0) [snap_up [expr {$core_left + $edge}] $site]
for {set i 1} {$i < 4} {incr i} {
    set column($i) [snap_up [expr {$column([expr {$i - 1}]) + $width + $facing}] $site]
}
set core_right [snap_up [expr {$column(3) + $width + $edge}] $site]
set notch_left [snap_up [expr {$column(1) + $width + $edge}] $site]
set core_width [expr {$core_right - $core_left}]
set west_width [expr {$notch_left - $core_left}]
foreach key {core_left core_right notch_left core_width west_width} {
    set ::column_geometry($key) [set $key]
}
foreach side {south north} {
    set ::column_geometry($side) $::rule(${side}_channel)
    if {[info exists ::floorplan(${side}_channel)]} {
        set ::column_geometry($side) $::floorplan(${side}_channel)
    }
}

# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------

# The outline for given band heights, extra north rows and a deepening.
proc outline_of {band1 band2 extra_rows deepening} {
    foreach key {core_left core_right notch_left core_width west_width} {
        set $key $::column_geometry($key)
    }
    set row_height $::rule(row_height)
    set height     $::rule(macro_height)

    set core_bottom  $::rule(margin_y)
    set row1         [macro_row [expr {$core_bottom + $::column_geometry(south)}]]
    set row2         [macro_row [expr {$row1 + $height + $band1}]]
    set band2_bottom [expr {$row2 + $height}]
    set row3         [macro_row [expr {$band2_bottom + $band2}]]
    set core_top     [expr {[snap_up [expr {$row3 + $height + $::column_geometry(north)}] $row_height] + $extra_rows * $row_height}]
    set die_height   [expr {$core_top + $::rule(margin_y)}]
    set strip        [snap_up [expr {$deepening * $die_height}] $row_height]
    set notch_bottom [expr {[snap_down $row3 $row_height] - $strip}]
    set spine_bottom_base $band2_bottom

    # Band 2 takes room from the south and north channels, whose horizontal
    # tracks the global routes use at less than half: rows r1 and r2 move
    # down and row r3 up by spine_room, two steps of the macro grid, while
    # the die, the notch and the pins stay where the channels' own widths
    # put them. Band 2's hot cut in the west leg used 91% of its tracks in
    # the base revision (R26) and 95% in the deep one, where the zoom
    # transform no longer fitted under the notch, and its global routes
    # overflowed (runs R25 and R26). The base revision overflowed there in
    # probe P26 once the record port moved to its pins.
    set room $::rule(spine_room)
    foreach key {row1 row2 band2_bottom} {
        set $key [expr {round(([set $key] - $room) * 1000) / 1000.0}]
    }
    set row3 [expr {round(($row3 + $room) * 1000) / 1000.0}]

    # The deep revision lowers the east half of row r2 by the band 1 share of
    # the strip, so both bands give up area under the notch.
    set share     [expr {$::area(band1) / ($::area(band1) + $::area(band2))}]
    set east_drop [expr {round($strip * $share / $::rule(macro_grid)) * $::rule(macro_grid)}]

    set core_area [expr {$core_width * ($notch_bottom - $core_bottom) + $west_width * ($core_top - $notch_bottom)}]
    dict set shape row2_east    [expr {round(($row2 - $east_drop) * 1000) / 1000.0}]
    dict set shape core_bottom  $core_bottom
    dict set shape row1         $row1
    dict set shape row2         $row2
    dict set shape row3         $row3
    dict set shape band2_bottom $band2_bottom
    dict set shape spine_bottom_base $spine_bottom_base
    dict set shape notch_bottom $notch_bottom
    dict set shape core_top     $core_top
    dict set shape die_height   $die_height
    dict set shape die_width    [expr {$core_right + $::rule(margin_x)}]
    dict set shape strip        $strip
    dict set shape extra_rows   $extra_rows
    dict set shape free_area    [expr {$core_area - 10 * $::rule(macro_width) * $height}]
    return $shape
}

proc utilization {shape cell_area} {
    return [expr {$cell_area / [dict get $shape free_area]}]
}

# -----------------------------------------------------------------------------
# Solve
# -----------------------------------------------------------------------------

# The band heights that give the free area of the target, shared by area.
# Rows snap to the macro grid, so band 2 is then stepped back to the last
# grid row that keeps the target, and north rows fill the rest. A floorplan
# that gives its band densities instead takes its heights from them.
set target [expr {[info exists ::env(TARGET_UTILIZATION)] ? $::env(TARGET_UTILIZATION) : $::rule(target_utilization)}]
set extra  0
if {[info exists ::floorplan(densities)]} {
    lassign $::floorplan(densities) density1 density2
    set band1 [expr {$area(band1) / ($density1 * $core_width)}]
    set band2 [expr {$area(band2) / ($density2 * $core_width)}]
} else {
    set flat  [outline_of 0.0 0.0 0 0.0]
    set bands [expr {($cell_area / $target - [dict get $flat free_area]) / $core_width}]
    if {$bands <= 0} {
        utl::error FLW 905 "The channels alone leave less free area than [expr {100 * $target}]% needs."
    }
    set band1 [expr {$bands * $share(band1)}]
    set band2 0.0
    while {[utilization [outline_of $band1 [expr {$band2 + $::rule(macro_grid)}] 0 0.0] $cell_area] >= $target} {
        set band2 [expr {$band2 + $::rule(macro_grid)}]
    }
    while {[utilization [outline_of $band1 $band2 [expr {$extra + 1}] 0.0] $cell_area] >= $target} {
        incr extra
    }
}

set deepening $::env(NOTCH_DEEPENING)
set base [outline_of $band1 $band2 $extra 0.0]
set deep [outline_of $band1 $band2 $extra $::rule(deepening)]
set this [outline_of $band1 $band2 $extra $deepening]

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

set base_utilization [utilization $base $cell_area]
set deep_utilization [utilization $deep $cell_area]
if {$deep_utilization > $::rule(deep_utilization)} {
    utl::error FLW 902 [format "The deep revision starts at %.1f%%, above %.0f%%." \
        [expr {100 * $deep_utilization}] [expr {100 * $::rule(deep_utilization)}]]
}
if {abs($base_utilization - $::rule(target_utilization)) > 0.005} {
    utl::warn FLW 904 [format "The base revision starts at %.1f%%, not %.0f%%." \
        [expr {100 * $base_utilization}] [expr {100 * $::rule(target_utilization)}]]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

foreach key {core_bottom row1 row2 row3 band2_bottom notch_bottom core_top die_width die_height} {
    set $key [dict get $this $key]
}
set band1_height [expr {$row2 - $row1 - $height}]
set band2_height [expr {$row3 - $band2_bottom}]
set band2_east   [expr {$notch_bottom - $band2_bottom}]
set bounding_box [expr {$die_width * $die_height}]

puts ""
puts "Outline of zoomraster, floorplan $::floorplan(name), notch deepened by [expr {100 * $deepening}]% of the block height"
foreach unit [lsort [array names unit_area]] {
    puts [format "  %-36s %10.1f um2  %s" "cell area, $unit" $unit_area($unit) [band_of $unit]]
}
puts [format "  %-36s %10.1f um2" "cell area, band 1" $area(band1)]
puts [format "  %-36s %10.1f um2" "cell area, band 2" $area(band2)]
puts [format "  %-36s %10.1f um2" "cell area, no unit" $area(free)]
puts [format "  %-36s %10.2f um" "band 1 height" $band1_height]
puts [format "  %-36s %10.2f um" "band 2 height, west" $band2_height]
puts [format "  %-36s %10.2f um" "band 2 height under the notch" [expr {$notch_bottom - [dict get $this row2_east] - $height}]]
puts [format "  %-36s %10.2f um" "row r2 lowered in the east half" [expr {$row2 - [dict get $this row2_east]}]]
puts [format "  %-36s %10.2f um" "north channel height" [expr {$core_top - $row3 - $height}]]
puts [format "  %-36s %10.2f x %.2f um" "die" $die_width $die_height]
puts [format "  %-36s %10.0f um2" "die bounding box" $bounding_box]
puts [format "  %-36s %10.2f um" "notch strip, deep" [dict get $deep strip]]
puts [format "  %-36s %10.2f %%" "band 1 density" [expr {100 * $area(band1) / ($band1_height * $core_width)}]]
puts [format "  %-36s %10.2f %%" "band 2 density" [expr {100 * $area(band2) / ($band2_height * $west_width + $band2_east * ($core_width - $west_width))}]]
puts [format "  %-36s %10.2f %%" "starting utilization, base" [expr {100 * $base_utilization}]]
puts [format "  %-36s %10.2f %%" "starting utilization, deep" [expr {100 * $deep_utilization}]]
puts ""

# -----------------------------------------------------------------------------
# Outline for the flow
# -----------------------------------------------------------------------------

set notch_x [expr {$notch_left + $::rule(margin_x)}]
set notch_y [expr {$notch_bottom + $::rule(margin_y)}]
proc microns {values} {
    set rounded {}
    foreach value $values {
        lappend rounded [format %.3f $value]
    }
    return $rounded
}
set ::env(CORE_AREA) [microns [list \
    $core_left  $core_bottom  $core_right $core_bottom  $core_right $notch_bottom \
    $notch_left $notch_bottom $notch_left $core_top     $core_left  $core_top]]
set ::env(DIE_AREA) [microns [list \
    0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y  $notch_x $die_height  0 $die_height]]

set record [open $::env(RESULTS_DIR)/2_0_outline.tcl w]
puts $record "set floorplan_name $::floorplan(name)"
puts $record "array set outline {"
foreach {key value} [list \
    cell_area $cell_area band1_area $area(band1) band2_area $area(band2) deepening $deepening \
    base_utilization $base_utilization deep_utilization $deep_utilization \
    margin_x $::rule(margin_x) margin_y $::rule(margin_y) die_width $die_width die_height $die_height \
    core_left $core_left core_right $core_right core_bottom $core_bottom core_top $core_top \
    notch_left $notch_left notch_bottom $notch_bottom \
    base_notch_bottom [dict get $base notch_bottom] deep_notch_bottom [dict get $deep notch_bottom] \
    column0 $column(0) column1 $column(1) column2 $column(2) column3 $column(3) \
    row1 $row1 row2 $row2 row2_east [dict get $this row2_east] row3 $row3 spine_bottom $band2_bottom \
    base_spine_bottom [dict get $base spine_bottom_base] \
    east_split [expr {$column(2) - $facing / 2.0}] \
    edge_channel $edge facing_channel $facing \
    south_channel $::column_geometry(south) north_channel $::column_geometry(north)] {
    puts $record [format "    %-20s %.10g" $key $value]
}
puts $record "}"
close $record

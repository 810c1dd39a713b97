# -----------------------------------------------------------------------------
# outline.tcl : L-shaped outline solved from the synthesized cell area
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------

# Edge channels, where macro pins face the core edge, are 40 um wide, and the
# north channel, which takes the transform memories' write ports, is as wide
# as a facing channel. The cluster channels are 80 um high, where the last
# overflow lay at 66 um (run R4). Narrower edge channels and a spine at 65%
# left global routing 22,000 to 40,000 units of overflow, most of it on wires
# pushed over the row 3 macros and into the notch (runs G1, R1 to R3). A
# spine sized at 55% was packed to 62% by repair and the tree, and detailed
# routing left 21,000 violations in it, most on the transforms' met1 (run R6).
# At 45% the spine routed, but the placer pushed a CIC into the channels and
# its buses were routed over the SRAMs (runs R10 and R11). It is now sized at
# 40%, so the outline starts further below the 42% target (run R14).
array set ::rule {
    site_width         0.46
    row_height         2.72
    macro_width        683.1
    macro_height       416.54
    macro_grid         6.9
    macro_top_offset   0.8
    widest_edge        40.0
    narrowest_edge     40.0
    facing_channel     60.0
    north_channel      60.0
    cluster_channel    80.0
    shortest_row       14.0
    spine_density      0.40
    channel_density    0.45
    target_utilization 0.42
    deep_utilization   0.48
    deepening          0.04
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

# Lowest macro row at or above bottom whose top edge lies 0.8 um above the
# 6.9 um grid.
proc macro_row {bottom} {
    set k [expr {ceil(($bottom + $::rule(macro_height) - $::rule(macro_top_offset)) / $::rule(macro_grid) - 1e-6)}]
    return [expr {round(($k * $::rule(macro_grid) + $::rule(macro_top_offset) - $::rule(macro_height)) * 1000) / 1000.0}]
}

# A channel narrower than a tapped row is closed, so the macro sits flush.
proc channel {width} {
    return [expr {$width < $::rule(shortest_row) ? 0.0 : $width}]
}

# -----------------------------------------------------------------------------
# Cell area by region
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
array set area {spine 0.0 main_cluster 0.0 zoom_cluster 0.0 spine_east 0.0}
set macro_count 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macro_count
        continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$inst getName]
    if {[regexp {^(main|zoom)_view[./](bank[0-3]|level|hist_memory[0-3])[./]} $name -> view]} {
        set region ${view}_cluster
    } else {
        set region spine
        if {[regexp {^(registers|plane_readout)[./]} $name]} {
            set area(spine_east) [expr {$area(spine_east) + $cell_area}]
        }
    }
    set area($region) [expr {$area($region) + $cell_area}]
}
set cell_area [expr {$area(spine) + $area(main_cluster) + $area(zoom_cluster)}]
if {$macro_count != 10} {
    utl::error FLW 901 "Expected 10 SRAM macros in the netlist, found $macro_count."
}

# -----------------------------------------------------------------------------
# Slots for an edge channel width
# -----------------------------------------------------------------------------

# Columns, rows and the lowest spine top that keeps the spine within 65%.
proc slots {edge spine_area cluster_area} {
    set site   $::rule(site_width)
    set width  $::rule(macro_width)
    set facing $::rule(facing_channel)
    set edge   [channel $edge]

    set left [expr {$::rule(margin_x)}]
    dict set shape edge      $edge
    dict set shape core_left $left
    dict set shape column0   [snap_up [expr {$left + $edge}] $site]
    for {set i 1} {$i < 4} {incr i} {
        dict set shape column$i [snap_up [expr {[dict get $shape column[expr {$i - 1}]] + $width + $facing}] $site]
    }
    dict set shape core_right [snap_up [expr {[dict get $shape column3] + $width + $edge}] $site]
    dict set shape notch_left [snap_up [expr {[dict get $shape column1] + $width + $edge}] $site]
    dict set shape cluster_width [expr {$edge + 2 * $width + 1.5 * $facing}]
    set core_width [expr {[dict get $shape core_right] - $left}]

    set bottom $::rule(margin_y)
    dict set shape core_bottom $bottom
    dict set shape row1 [macro_row [expr {$bottom + $edge}]]
    set cluster_need [expr {$cluster_area / ($::rule(channel_density) * [dict get $shape cluster_width])}]
    dict set shape row2 [macro_row [expr {[dict get $shape row1] + $::rule(macro_height) + max($facing, $::rule(cluster_channel), $cluster_need)}]]
    dict set shape spine_bottom [expr {[dict get $shape row2] + $::rule(macro_height)}]
    set spine_need [expr {$spine_area / ($::rule(spine_density) * $core_width)}]
    set spine_top [snap_up [expr {[dict get $shape spine_bottom] + $spine_need}] $::rule(row_height)]
    dict set shape lowest_row3 [macro_row $spine_top]
    return $shape
}

# The outline for a spine top at row 3, extra north rows and a deepening.
proc outline_of {shape row3 extra_rows deepening} {
    set row_height   $::rule(row_height)
    set notch_bottom [snap_down $row3 $row_height]
    set north_edge   [expr {$row3 + $::rule(macro_height) + max([dict get $shape edge], $::rule(north_channel))}]
    set core_top     [expr {[snap_up $north_edge $row_height] + $extra_rows * $row_height}]
    set die_height   [expr {$core_top + $::rule(margin_y)}]
    set strip        [snap_up [expr {$deepening * $die_height}] $row_height]
    set notch_bottom [expr {$notch_bottom - $strip}]
    set left         [dict get $shape core_left]
    set core_area    [expr {([dict get $shape core_right] - $left) * ($notch_bottom - [dict get $shape core_bottom]) \
                            + ([dict get $shape notch_left] - $left) * ($core_top - $notch_bottom)}]
    dict set shape row3         $row3
    dict set shape extra_rows   $extra_rows
    dict set shape notch_bottom $notch_bottom
    dict set shape core_top     $core_top
    dict set shape die_height   $die_height
    dict set shape die_width    [expr {[dict get $shape core_right] + $::rule(margin_x)}]
    dict set shape strip        $strip
    dict set shape free_area    [expr {$core_area - 10 * $::rule(macro_width) * $::rule(macro_height)}]
    return $shape
}

proc utilization {shape cell_area} {
    return [expr {$cell_area / [dict get $shape free_area]}]
}

# -----------------------------------------------------------------------------
# Solve
# -----------------------------------------------------------------------------

# The widest edge channel whose smallest outline is still at or above 42% is
# taken. The spine then grows in macro grid steps and the north channel in
# rows until the free area gives 42%. Narrower edge channels than the rule's
# floor are not taken, and the outline then starts below 42%.
set target       $::rule(target_utilization)
set cluster_area [expr {max($area(main_cluster), $area(zoom_cluster))}]
set edge         $::rule(widest_edge)
while 1 {
    set shape [slots $edge $area(spine) $cluster_area]
    set smallest [outline_of $shape [dict get $shape lowest_row3] 0 0.0]
    if {[utilization $smallest $cell_area] >= $target || $edge - $::rule(site_width) < $::rule(narrowest_edge)} {
        break
    }
    set edge [expr {$edge - $::rule(site_width)}]
}

set row3  [dict get $shape lowest_row3]
set extra 0
if {[utilization $smallest $cell_area] > $target} {
    set core_width [expr {[dict get $shape core_right] - [dict get $shape core_left]}]
    set west_width [expr {[dict get $shape notch_left] - [dict get $shape core_left]}]
    set missing    [expr {$cell_area / $target - [dict get $smallest free_area]}]
    set row3_goal  [expr {$row3 + $missing / $core_width}]
    set row3       [macro_row $row3_goal]
    if {$row3 > $row3_goal} {
        set row3 [expr {max([dict get $shape lowest_row3], round(($row3 - $::rule(macro_grid)) * 1000) / 1000.0)}]
    }
    set missing [expr {$cell_area / $target - [dict get [outline_of $shape $row3 0 0.0] free_area]}]
    set extra   [expr {max(0, int(ceil($missing / ($::rule(row_height) * $west_width))))}]
}
set deepening $::env(NOTCH_DEEPENING)
set base      [outline_of $shape $row3 $extra 0.0]
set deep      [outline_of $shape $row3 $extra $::rule(deepening)]
set this      [outline_of $shape $row3 $extra $deepening]

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

set base_utilization [utilization $base $cell_area]
set deep_utilization [utilization $deep $cell_area]
if {$deep_utilization > $::rule(deep_utilization)} {
    utl::error FLW 902 [format "The deep revision starts at %.1f%%, above %.0f%%." \
        [expr {100 * $deep_utilization}] [expr {100 * $::rule(deep_utilization)}]]
}
if {abs($base_utilization - $target) > 0.005} {
    utl::warn FLW 904 [format "The base revision starts at %.1f%%, not %.0f%%." \
        [expr {100 * $base_utilization}] [expr {100 * $target}]]
}

set core_width        [expr {[dict get $this core_right] - [dict get $this core_left]}]
set east_width        [expr {[dict get $this core_right] - [dict get $this notch_left]}]
set spine_bottom      [dict get $this spine_bottom]
set spine_height      [expr {[dict get $base notch_bottom] - $spine_bottom}]
set deep_spine_height [expr {[dict get $deep notch_bottom] - $spine_bottom}]
set spine_east_need   [expr {$area(spine_east) / ($::rule(spine_density) * $east_width)}]
if {$deep_spine_height < $spine_east_need} {
    utl::error FLW 903 "The deep revision leaves the spine $deep_spine_height um under the notch, $spine_east_need um needed."
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set channel_height [expr {[dict get $this row2] - [dict get $this row1] - $::rule(macro_height)}]
set cluster_width  [dict get $this cluster_width]

puts ""
puts "Outline of zoomraster, notch deepened by [expr {100 * $deepening}]% of the block height"
puts [format "  %-36s %10.1f um2" "cell area, spine" $area(spine)]
puts [format "  %-36s %10.1f um2" "cell area, main cluster channel" $area(main_cluster)]
puts [format "  %-36s %10.1f um2" "cell area, zoom cluster channel" $area(zoom_cluster)]
puts [format "  %-36s %10.1f um2" "cell area, registers and readout" $area(spine_east)]
puts [format "  %-36s %10.2f um" "edge channel width" [dict get $this edge]]
puts [format "  %-36s %10.2f um" "cluster channel height" $channel_height]
puts [format "  %-36s %10.2f um" "spine height, base" $spine_height]
puts [format "  %-36s %10.2f um" "spine height under the notch, deep" $deep_spine_height]
puts [format "  %-36s %10.2f um" "north channel height" [expr {[dict get $this core_top] - $row3 - $::rule(macro_height)}]]
puts [format "  %-36s %10.2f x %.2f um" "die" [dict get $this die_width] [dict get $this die_height]]
puts [format "  %-36s %10.2f um" "notch strip, deep" [dict get $deep strip]]
puts [format "  %-36s %10.2f %%" "spine density, base" [expr {100 * $area(spine) / ($spine_height * $core_width)}]]
puts [format "  %-36s %10.2f %%" "main cluster channel density" [expr {100 * $area(main_cluster) / ($channel_height * $cluster_width)}]]
puts [format "  %-36s %10.2f %%" "zoom cluster channel density" [expr {100 * $area(zoom_cluster) / ($channel_height * $cluster_width)}]]
puts [format "  %-36s %10.2f %%" "starting utilization, base" [expr {100 * $base_utilization}]]
puts [format "  %-36s %10.2f %%" "starting utilization, deep" [expr {100 * $deep_utilization}]]
puts ""

# -----------------------------------------------------------------------------
# Outline for the flow
# -----------------------------------------------------------------------------

foreach key {core_left core_right core_bottom core_top notch_left notch_bottom die_width die_height} {
    set $key [dict get $this $key]
}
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
puts $record "array set outline {"
foreach {key value} [list \
    cell_area $cell_area spine_area $area(spine) main_cluster_area $area(main_cluster) \
    zoom_cluster_area $area(zoom_cluster) spine_east_area $area(spine_east) deepening $deepening \
    base_utilization $base_utilization deep_utilization $deep_utilization \
    margin_x $::rule(margin_x) margin_y $::rule(margin_y) die_width $die_width die_height $die_height \
    core_left $core_left core_right $core_right core_bottom $core_bottom core_top $core_top \
    notch_left $notch_left notch_bottom $notch_bottom \
    base_notch_bottom [dict get $base notch_bottom] deep_notch_bottom [dict get $deep notch_bottom] \
    column0 [dict get $this column0] column1 [dict get $this column1] \
    column2 [dict get $this column2] column3 [dict get $this column3] \
    row1 [dict get $this row1] row2 [dict get $this row2] row3 $row3 spine_bottom $spine_bottom \
    edge_channel [dict get $this edge] facing_channel $::rule(facing_channel) \
    spine_density $::rule(spine_density) channel_density $::rule(channel_density) \
    cluster_width $cluster_width] {
    puts $record [format "    %-20s %.10g" $key $value]
}
puts $record "}"
close $record

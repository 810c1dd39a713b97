# -----------------------------------------------------------------------------
# keepouts.tcl : partial placement blockages in routing channels
# -----------------------------------------------------------------------------

source $::env(RESULTS_DIR)/2_0_outline.tcl
source $::env(FLOW_DIR)/floorplans.tcl

set width  683.1
set height 416.54

proc partial_blockage {x1 y1 x2 y2 density} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    if {$x2 - $x1 < 1.0 || $y2 - $y1 < 1.0} {
        return
    }
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setMaxDensity $density
}

# -----------------------------------------------------------------------------
# Channels beside the macros
# -----------------------------------------------------------------------------

# The column, south and north channels carry the macros' side pins, the
# write buses of the outer rows and the buses between the bands. Every unit
# is sized into a band, so the channels are held at 20% for the buffers and
# the port 0 logic that belongs beside the pins.
set channel_density 20.0
proc row_bottom {row column} {
    upvar 1 outline outline
    return [expr {$row == 2 && $column >= 2 ? $outline(row2_east) : $outline(row$row)}]
}

foreach row {1 2 3} {
    set last [expr {$row == 3 ? 1 : 3}]
    set y1 [row_bottom $row 0]
    partial_blockage $outline(core_left) $y1 $outline(column0) [expr {$y1 + $height}] $channel_density
    for {set column 0} {$column < $last} {incr column} {
        set x1 [expr {$outline(column$column) + $width}]
        set y1 [expr {min([row_bottom $row $column], [row_bottom $row [expr {$column + 1}]])}]
        set y2 [expr {max([row_bottom $row $column], [row_bottom $row [expr {$column + 1}]]) + $height}]
        partial_blockage $x1 $y1 $outline(column[expr {$column + 1}]) $y2 $channel_density
    }
    set right [expr {$row == 3 ? $outline(notch_left) : $outline(core_right)}]
    set y1 [row_bottom $row $last]
    partial_blockage [expr {$outline(column$last) + $width}] $y1 $right [expr {$y1 + $height}] $channel_density
}
partial_blockage $outline(core_left) $outline(core_bottom) $outline(core_right) $outline(row1) $channel_density
partial_blockage $outline(core_left) [expr {$outline(row3) + $height}] $outline(notch_left) $outline(core_top) $channel_density

# -----------------------------------------------------------------------------
# Unseeded floorplans
# -----------------------------------------------------------------------------

# Where the units are not held in their bands, band 1 is held at 45%, so the
# placer keeps the CICs out of it, whose buses then crossed row r2 through the
# column channels (run G1). Without it the spine's outline left 4,386 units of
# global route overflow, 3,131 of them on routes across the SRAMs between the
# bands (run P11), against 1,167 with it (run R18). The inside corner of the
# L, which the zoom view's bins, the zoom plane's readout and the settings
# all pass, is kept thin for their wires and buffers.
if {![info exists ::floorplan(seeded)]} {
    set band1_bottom [expr {$outline(row1) + $height}]
    partial_blockage $outline(core_left) $band1_bottom $outline(east_split) $outline(row2) 45.0
    partial_blockage $outline(east_split) $band1_bottom $outline(core_right) $outline(row2_east) 45.0
    set corner_size 60.0
    partial_blockage [expr {$outline(notch_left) - $corner_size}] [expr {$outline(notch_bottom) - $corner_size}] \
        [expr {$outline(notch_left) + $corner_size}] $outline(notch_bottom) 25.0
}


# -----------------------------------------------------------------------------
# Above the macros' top edges
# -----------------------------------------------------------------------------

# The row above each macro's top edge carries the pins' own wires, so cells
# there are held to 5%. With the top edge 0.8 um above the gcell grid, it
# took the overflow in that row from 617 to 290 units (runs R20 and P14),
# and the macros now sit on the grid with this row kept (run P15). A hard
# blockage would cover the row's tap cells.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set top [expr {[$box yMax] / double($dbu)}]
    set strip [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {round(($top + 6.2) * $dbu)}]]
    $strip setMaxDensity 5.0
}

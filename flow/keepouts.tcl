# -----------------------------------------------------------------------------
# keepouts.tcl : partial placement blockages in routing channels
# -----------------------------------------------------------------------------

source $::env(RESULTS_DIR)/2_0_outline.tcl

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

# The channels beside the macros carry their side pins and the wires that go
# round them, and no unit is sized into them. They are held at 20%. At 70%
# the placer moved the CICs of the Q path into them, whose buses then crossed
# the macro rows over the SRAMs, and global routing overflowed 7,265 units at
# placement, against 1,196 at 20% with the spine at 40% (runs R9, R12, R14).
set channel_density 20.0
foreach row {1 2} {
    set y1 $outline(row$row)
    set y2 [expr {$y1 + $height}]
    partial_blockage $outline(core_left) $y1 $outline(column0) $y2 $channel_density
    for {set column 0} {$column < 3} {incr column} {
        set x1 [expr {$outline(column$column) + $width}]
        partial_blockage $x1 $y1 $outline(column[expr {$column + 1}]) $y2 $channel_density
    }
    partial_blockage [expr {$outline(column3) + $width}] $y1 $outline(core_right) $y2 $channel_density
}
set y1 $outline(row3)
set y2 [expr {$y1 + $height}]
partial_blockage $outline(core_left) $y1 $outline(column0) $y2 $channel_density
partial_blockage [expr {$outline(column0) + $width}] $y1 $outline(column1) $y2 $channel_density
partial_blockage [expr {$outline(column1) + $width}] $y1 $outline(notch_left) $y2 $channel_density

# The cluster channels hold the banks and the level rows of their view. Left
# open, they took half of each CIC, whose buses then crossed row 2 through
# the column channels (run G1).
set cluster_bottom [expr {$outline(row1) + $height}]
set cluster_density 45.0
partial_blockage $outline(core_left) $cluster_bottom $outline(core_right) $outline(row2) $cluster_density

# The south and north channels carry the port 0 buses of rows 1 and 3.
partial_blockage $outline(core_left) $outline(core_bottom) $outline(core_right) $outline(row1) $channel_density
partial_blockage $outline(core_left) [expr {$outline(row3) + $height}] $outline(notch_left) $outline(core_top) $channel_density

# -----------------------------------------------------------------------------
# Inside corner
# -----------------------------------------------------------------------------

# The zoom view's bins, the zoom plane's readout and the settings all pass the
# inside corner of the L, so it is kept thin for their wires and buffers.
set corner_size 60.0
partial_blockage [expr {$outline(notch_left) - $corner_size}] [expr {$outline(notch_bottom) - $corner_size}] \
    [expr {$outline(notch_left) + $corner_size}] $outline(notch_bottom) 25.0

# -----------------------------------------------------------------------------
# grid_pins.tcl : SRAM rings joined to the rails, grid check
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set met1  [$tech findLayer met1]
set met4  [$tech findLayer met4]

if {[info exists ::stub_blockages]} {
    foreach blockage $::stub_blockages {
        odb::dbObstruction_destroy $blockage
    }
    unset ::stub_blockages
}

# -----------------------------------------------------------------------------
# Via stack
# -----------------------------------------------------------------------------

# The stubs take the same met1 to met4 vias as the straps.
foreach net_name {VPWR VGND} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
                set via [$box getBlockVia]
                set stack([[$via getBottomLayer] getName]) $via
            }
        }
    }
}
foreach layer {met1 met2 met3} {
    if {![info exists stack($layer)]} {
        utl::error FLW 925 "The grid has no via from $layer to the layer above."
    }
}

# -----------------------------------------------------------------------------
# SRAM ring stubs
# -----------------------------------------------------------------------------

foreach net_name {VPWR VGND} {
    set rails($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $met1} {
                lappend rails($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set stub_wire($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}

set stubs 0
set stacks 0
foreach stub [sram_ring_stubs] {
    lassign $stub net_name x1 y1 x2 y2
    odb::dbSBox_create $stub_wire($net_name) $met4 $x1 $y1 $x2 $y2 STRIPE
    incr stubs

    set crossings 0
    set x [expr {($x1 + $x2) / 2}]
    foreach rail $rails($net_name) {
        lassign $rail rx1 ry1 rx2 ry2
        if {$rx1 > $x1 || $rx2 < $x2 || $ry1 < $y1 || $ry2 > $y2} {
            continue
        }
        set y [expr {($ry1 + $ry2) / 2}]
        foreach layer {met1 met2 met3} {
            set via   $stack($layer)
            set shape [$via getBBox]
            odb::dbSBox_create $stub_wire($net_name) $via \
                [expr {$x - ([$shape xMin] + [$shape xMax]) / 2}] [expr {$y - ([$shape yMin] + [$shape yMax]) / 2}] STRIPE
        }
        incr crossings
    }
    # Two crossings of each net fit in the 16 um stub beside the 2 um halo.
    if {$crossings < 2} {
        utl::error FLW 926 [format "%s stub at (%.3f, %.3f) crosses %d rails." $net_name \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $crossings]
    }
    incr stacks $crossings
}
utl::info FLW 921 "Joined the SRAM rings by $stubs met4 stubs with $stacks via stacks to the rails."

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/grid_check.tcl
set faults [macro_entry_faults]

# Cells are not placed yet, so only the fixed macros and taps are checked.
foreach net {VPWR VGND} {
    lappend faults {*}[supply_faults $net $::env(REPORTS_DIR)/2_4_grid_$net.rpt -floorplanning]
}
foreach fault $faults {
    utl::warn FLW 922 $fault
}
if {[llength $faults]} {
    utl::error FLW 923 "[llength $faults] supply faults."
}
utl::info FLW 924 "Both supply nets reach every SRAM and placed cell, and no supply shape enters a macro outside its own pins' lanes ($::macro_entry_overlaps obstruction overlaps in those lanes)."

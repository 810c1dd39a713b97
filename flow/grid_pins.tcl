# -----------------------------------------------------------------------------
# grid_pins.tcl : SRAM ring stripes as supply pins, grid check
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# SRAM rings
# -----------------------------------------------------------------------------

# An SRAM's own obstructions fence its met3 and met4 ring, so nothing below
# met5 reaches it. Its met4 ring stripes become supply pins of the block, and
# the chip's met5 grid feeds them as it feeds the straps.
# Pin shapes are mirrored with the macro; no macro is rotated.
proc to_die {inst box} {
    set bbox   [$inst getBBox]
    set master [$inst getMaster]
    set xs [list [$box xMin] [$box xMax]]
    set ys [list [$box yMin] [$box yMax]]
    if {[$inst getOrient] in {MY R180}} {
        set xs [list [expr {[$master getWidth] - [$box xMax]}] [expr {[$master getWidth] - [$box xMin]}]]
    }
    if {[$inst getOrient] in {MX R180}} {
        set ys [list [expr {[$master getHeight] - [$box yMax]}] [expr {[$master getHeight] - [$box yMin]}]]
    }
    return [list [expr {[$bbox xMin] + [lindex $xs 0]}] [expr {[$bbox yMin] + [lindex $ys 0]}] \
                 [expr {[$bbox xMin] + [lindex $xs 1]}] [expr {[$bbox yMin] + [lindex $ys 1]}]]
}

set block [ord::get_db_block]
set met4  [[ord::get_db_tech] findLayer met4]
set ring_pins 0

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set bterm [$block findBTerm [$net getName]]
        if {![info exists ring_wire($net)]} {
            set ring_wire($net) [odb::dbSWire_create $net ROUTED]
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $met4} {
                    continue
                }
                set rect [to_die $inst $box]
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $met4 {*}$rect
                $bpin setPlacementStatus FIRM
                odb::dbSBox_create $ring_wire($net) $met4 {*}$rect STRIPE
                incr ring_pins
            }
        }
    }
}
utl::info FLW 921 "Added $ring_pins SRAM ring stripes as supply pins."

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

# Cells are not placed yet, so only the fixed macros and taps are checked.
source $::env(FLOW_DIR)/grid_check.tcl
set faults {}
foreach net {VPWR VGND} {
    lappend faults {*}[supply_faults $net $::env(REPORTS_DIR)/2_4_grid_$net.rpt -floorplanning]
}
foreach fault $faults {
    utl::warn FLW 922 $fault
}
if {[llength $faults]} {
    utl::error FLW 923 "[llength $faults] supply faults beside the SRAM rings."
}
utl::info FLW 924 "Both supply nets reach every placed cell, and every SRAM ring stripe is a block pin."

# -----------------------------------------------------------------------------
# macros.tcl : SRAM placement in the slots of the floorplan
# -----------------------------------------------------------------------------

source $::env(RESULTS_DIR)/2_0_outline.tcl

# Slots by instance: column, row and orientation
source $::env(FLOW_DIR)/floorplans.tcl
array set slot $::floorplan(slots)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set placed {}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        continue
    }
    if {![regexp {^((main|zoom)_view)[./](hist_memory[0-3]|transform_memory)[./]macro$} [$inst getName] -> view - memory]} {
        utl::error FLW 911 "SRAM [$inst getName] has no slot."
    }
    lassign $slot($view/$memory) column row orientation
    set x [expr {round($outline(column$column) * $dbu)}]
    set row_y $outline(row$row)
    if {$row == 2 && $column >= 2} {
        set row_y $outline(row2_east)
    }
    set y [expr {round($row_y * $dbu)}]
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend placed $view/$memory
    utl::info FLW 912 [format "%-28s %-5s at %9.3f %9.3f" [$inst getName] $orientation [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

if {[llength [lsort -unique $placed]] != [array size slot]} {
    utl::error FLW 913 "Placed [llength $placed] SRAMs in [array size slot] slots."
}

# -----------------------------------------------------------------------------
# macros.tcl : SRAM slots of the two histogram clusters and the transforms
# -----------------------------------------------------------------------------

source $::env(RESULTS_DIR)/2_0_outline.tcl

# Slots by instance: column, row and orientation. Port 1 of every bank faces
# its cluster's channels, port 0 faces outward. The transforms face the spine.
array set slot {
    main_view/hist_memory0     {0 2 MX}
    main_view/hist_memory1     {1 2 R180}
    main_view/hist_memory2     {0 1 R0}
    main_view/hist_memory3     {1 1 MY}
    zoom_view/hist_memory0     {2 2 MX}
    zoom_view/hist_memory1     {3 2 R180}
    zoom_view/hist_memory2     {2 1 R0}
    zoom_view/hist_memory3     {3 1 MY}
    main_view/transform_memory {0 3 MX}
    zoom_view/transform_memory {1 3 MX}
}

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
    set y [expr {round($outline(row$row) * $dbu)}]
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend placed $view/$memory
    utl::info FLW 912 [format "%-28s %-5s at %9.3f %9.3f" [$inst getName] $orientation [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

if {[llength [lsort -unique $placed]] != [array size slot]} {
    utl::error FLW 913 "Placed [llength $placed] SRAMs in [array size slot] slots."
}

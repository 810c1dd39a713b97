# -----------------------------------------------------------------------------
# pre_legalize.tcl : tie padding and notch eviction before legalization
# -----------------------------------------------------------------------------

# conb_1 abutting some cells (o21ai_0, and3_1) breaks npc.2 in the GDS.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The detailed router's last faults lie among the cells of the zoom view's
# sine table and twiddle table: all 16 that R24's base route left after round
# 20 (x = 1745 to 1875 um, y = 1044 to 1111 um), where those two tables'
# small gates stand at 48 to 53% utilization, and most of the deep
# revision's 152 among the mixers' and transforms' cells. Each cell of the
# tables of both views gets one site of padding on each side, which leaves
# their pins more room on met1 and met2.
set table_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "*/quarter_table/*" [$inst getName]] || [string match "*/twiddle/*" [$inst getName]]} {
        if {![string match "*conb_1" [[$inst getMaster] getName]]} {
            lappend table_cells [$inst getName]
        }
    }
}
if {[llength $table_cells]} {
    set_placement_padding -instances [get_cells [lmap name $table_cells {string map {[ \\[ ] \\]} $name}]] -left 1 -right 1
}

source $::env(FLOW_DIR)/notch.tcl

# The legalizer takes a partial blockage for a hard one, and leaves the taps
# inside it off the rows. The channel blockages have steered global
# placement, so they turn soft from here on.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && ![$blockage isSoft]} {
        $blockage setSoft
    }
}

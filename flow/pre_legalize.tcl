# -----------------------------------------------------------------------------
# pre_legalize.tcl : tie padding and notch eviction before legalization
# -----------------------------------------------------------------------------

# conb_1 abutting some cells (o21ai_0, and3_1) breaks npc.2 in the GDS.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source $::env(FLOW_DIR)/notch.tcl

# The legalizer takes a partial blockage for a hard one, and leaves the taps
# inside it off the rows. The channel blockages have steered global
# placement, so they turn soft from here on.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && ![$blockage isSoft]} {
        $blockage setSoft
    }
}

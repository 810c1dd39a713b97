# -----------------------------------------------------------------------------
# detail_place.tcl : legalization hooks of the placement stage
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/pre_legalize.tcl

# The placement improver moves cells without their padding. In run R27's deep
# revision it left two padded table cells one site apart, and the stage's
# placement check stopped the flow (DPL-0011). The improved placement is
# legalized once more with the padding.
if {![llength [info commands improve_placement_unpadded]]} {
    rename improve_placement improve_placement_unpadded
    proc improve_placement {args} {
        improve_placement_unpadded {*}$args
        detailed_placement
    }
}

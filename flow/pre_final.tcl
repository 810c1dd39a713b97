# -----------------------------------------------------------------------------
# pre_final.tcl : keep the notch obstructions in the final report
# -----------------------------------------------------------------------------

# The final report deletes every obstruction before it writes the DEF. The
# obstructions over the notch of the L-shaped die belong to the die polygon
# and cannot be deleted (ODB-1111), so they are passed over.
rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_of_tool
proc ::odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
        return
    }
    ::odb::dbObstruction_destroy_of_tool $obstruction
}

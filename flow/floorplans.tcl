# -----------------------------------------------------------------------------
# floorplans.tcl : macro slots and unit bands of each floorplan
# -----------------------------------------------------------------------------

# Units by instance name
set ::unit_pattern {
    record         {^record_port[./]}
    main_mixer     {^main_view[./]mixer_select[./]}
    main_cic       {^main_view[./]cic_[iq][./]}
    main_halfband  {^main_view[./]halfband[./]}
    main_transform {^main_view[./]transform[./]}
    main_level     {^main_view[./]level[./]}
    main_banks     {^main_view[./]bank[0-3][./]}
    zoom_mixer     {^zoom_view[./]mixer_select[./]}
    zoom_cic       {^zoom_view[./]cic_[iq][./]}
    zoom_halfband  {^zoom_view[./]halfband[./]}
    zoom_transform {^zoom_view[./]transform[./]}
    zoom_level     {^zoom_view[./]level[./]}
    zoom_banks     {^zoom_view[./]bank[0-3][./]}
    control        {^control[./]}
    registers      {^registers[./]}
    readout        {^plane_readout[./]}
}

# -----------------------------------------------------------------------------
# slots: banks in two clusters, transforms in the west leg
# -----------------------------------------------------------------------------

# Port 1 of every bank faces its cluster's band 1, port 0 faces outward, and
# the transforms' read ports face band 2. About 505 nets cross row r2, so its
# column channels are 240 um wide in all (88% of their tracks). Each view's front end sits in band
# 1 beside its banks, its halfband and transform in band 2 under its
# transform memory.
set ::floorplans(slots) {
    slots {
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
    edge_channel   30.0
    facing_channel 60.0
    seeded         1
    band1 {main_mixer main_cic main_banks main_level zoom_level zoom_banks zoom_cic zoom_mixer}
    band2 {record main_halfband main_transform zoom_transform zoom_halfband control registers readout}
}

# -----------------------------------------------------------------------------
# spine: the slots of floorplan A with one tall logic band
# -----------------------------------------------------------------------------

# The slots of floorplan A, with band 1 holding only the banks and level
# rows of both views, and every other unit in a tall band 2, the spine. The
# units keep a compact shape there, where the bands of 190 um stretched the
# transforms into strips 1,000 um long (run P10). The bands take the
# densities and the channels the widths at which run R18 routed, so the
# outline starts below 42%. It is placed unseeded, so the band lists serve
# the outline's areas only.
set ::floorplans(spine) {
    edge_channel   40.0
    facing_channel 60.0
    south_channel  40.0
    north_channel  60.0
    densities      {0.36 0.39}
    band1 {main_banks main_level zoom_level zoom_banks}
    band2 {record main_transform zoom_transform main_halfband zoom_halfband main_cic zoom_cic main_mixer zoom_mixer control registers readout}
}

dict set ::floorplans(spine) slots [dict get $::floorplans(slots) slots]

# -----------------------------------------------------------------------------
# views: each view's five memories together
# -----------------------------------------------------------------------------

# The main banks form a cluster in rows r2 and r3 of the west leg around band
# 2, the zoom banks one in rows r2 and r1 of the east half around band 1. The
# transform memories stand in row r1 of the west leg, read ports up into band
# 1, so each view's transform memory is beside its own banks. About 342 nets
# cross row r2 (78% of the tracks in 184 um of column channels).
set ::floorplans(views) {
    slots {
        main_view/hist_memory0     {0 3 MX}
        main_view/hist_memory1     {1 3 R180}
        main_view/hist_memory2     {0 2 R0}
        main_view/hist_memory3     {1 2 MY}
        zoom_view/hist_memory0     {2 2 MX}
        zoom_view/hist_memory1     {3 2 R180}
        zoom_view/hist_memory2     {2 1 R0}
        zoom_view/hist_memory3     {3 1 MY}
        main_view/transform_memory {0 1 R0}
        zoom_view/transform_memory {1 1 MY}
    }
    edge_channel   23.0
    facing_channel 46.0
    seeded         1
    band1 {main_transform zoom_transform zoom_banks zoom_level}
    band2 {record main_mixer main_cic main_banks main_level main_halfband zoom_mixer zoom_cic zoom_halfband control registers readout}
}

# -----------------------------------------------------------------------------
# bands: one view in each band
# -----------------------------------------------------------------------------

# The main view and the shared units take band 2, the zoom view band 1, so
# only the record samples for the zoom mixer, the zoom banks' readout and
# the write ports that face away from their band cross row r2. The main
# banks form a cluster around band 2's west part and the main transform
# memory reads up into its east part. The zoom transform memory and three
# zoom banks read up into band 1 from row r1, the fourth zoom bank down from
# row r2. The zoom banks are spread over the band, so each bank is a unit of
# its own beside its macro. About 287 nets cross row r2 (75% of the tracks
# in 160 um of column channels).
set ::floorplans(bands) {
    slots {
        main_view/hist_memory0     {0 3 MX}
        main_view/hist_memory1     {1 3 R180}
        main_view/hist_memory2     {0 2 R0}
        main_view/hist_memory3     {1 2 MY}
        main_view/transform_memory {2 2 R0}
        zoom_view/transform_memory {0 1 R0}
        zoom_view/hist_memory0     {1 1 MY}
        zoom_view/hist_memory1     {2 1 R0}
        zoom_view/hist_memory2     {3 1 MY}
        zoom_view/hist_memory3     {3 2 MX}
    }
    edge_channel   40.0
    facing_channel 80.0
    split {zoom_banks}
    seeded         1
    band1 {zoom_transform zoom_level zoom_banks0 zoom_halfband zoom_banks1 zoom_cic zoom_banks2 zoom_banks3 zoom_mixer}
    band2 {record main_mixer main_cic main_banks main_level main_halfband main_transform control registers readout}
}

# -----------------------------------------------------------------------------
# Selection
# -----------------------------------------------------------------------------

set ::floorplan(name) [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "spine"}]
if {![info exists ::floorplans($::floorplan(name))]} {
    utl::error FLW 906 "Unknown floorplan $::floorplan(name)."
}
array set ::floorplan $::floorplans($::floorplan(name))

proc unit_of {name} {
    foreach {unit pattern} $::unit_pattern {
        if {[regexp $pattern $name]} {
            if {[info exists ::floorplan(split)] && $unit in $::floorplan(split)} {
                regexp {bank([0-3])[./]} $name -> bank
                append unit $bank
            }
            return $unit
        }
    }
    return ""
}

proc band_of {unit} {
    foreach band {band1 band2} {
        if {$unit in $::floorplan($band)} {
            return $band
        }
    }
    return free
}

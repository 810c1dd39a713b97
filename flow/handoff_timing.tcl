# -----------------------------------------------------------------------------
# handoff_timing.tcl : port timing model of one corner
# -----------------------------------------------------------------------------

# Inputs
foreach name {HANDOFF_DB HANDOFF_LIBERTY HANDOFF_SDC HANDOFF_LIBRARY HANDOFF_MODEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : ""}]
foreach file [concat $::env(HANDOFF_LIBERTY) $::env(HANDOFF_DB) $::env(HANDOFF_SDC) $spef] {
    if {![file readable $file]} {
        puts "Error: no file $file"
        exit 1
    }
}

# -----------------------------------------------------------------------------
# Libraries and layout
# -----------------------------------------------------------------------------

# Each session loads one corner. With several loaded, write_timing_model gives
# every view the slow corner's clock-to-output, which hides hold misses in the
# fast view.
foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

proc load_parasitics {spef} {
    if {$spef ne ""} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
}

if {$spef eq ""} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    puts "parasitics: estimated from placement"
} else {
    puts "parasitics: $spef"
}
load_parasitics $spef

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# write_timing_model adds each input's driving cell to its arcs, and the clock
# port's to every arc of the block. The SDC's driving cells are therefore
# removed once it is read, by the command behind set_driving_cell given no
# cell. set_drive 0 and set_input_transition 0 leave the cell in place.
foreach port [all_inputs] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}

# The SDC's set_load came after the parasitics, and loads set that late are
# timed wrongly until the parasitics are loaded again.
load_parasitics $spef

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

# Slack as loaded
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(HANDOFF_MODEL)
puts "timing model: $::env(HANDOFF_MODEL)"

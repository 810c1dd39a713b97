# -----------------------------------------------------------------------------
# handoff_timing.tcl : port timing model of one corner
# -----------------------------------------------------------------------------

# Inputs
foreach name {HANDOFF_DB HANDOFF_LIBERTY HANDOFF_SDC HANDOFF_SPEF HANDOFF_LIBRARY HANDOFF_MODEL HANDOFF_LOADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(HANDOFF_LIBERTY) $::env(HANDOFF_DB) $::env(HANDOFF_SDC) $::env(HANDOFF_SPEF)] {
    if {![file readable $file]} {
        puts "Error: no file $file"
        exit 1
    }
}

# -----------------------------------------------------------------------------
# Libraries, layout and constraints
# -----------------------------------------------------------------------------

# Each session loads one corner. With several loaded, write_timing_model gives
# every view the slow corner's clock-to-output, which hides hold misses in the
# fast view.
foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)

# write_timing_model adds each input's driving cell to its arcs, and the clock
# port's to every arc of the block, while the chip adds its own driver and
# load again. The model is therefore made from the hand-off SDC without its
# drivers and loads.
set stream [open $::env(HANDOFF_SDC)]
set constraints [read $stream]
close $stream
set kept {}
set dropped 0
foreach line [split $constraints "\n"] {
    if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
set model_sdc [file rootname $::env(HANDOFF_MODEL)].model.sdc
set stream [open $model_sdc w]
puts $stream [join $kept "\n"]
close $stream
read_sdc $model_sdc
file delete $model_sdc
puts "constraints: $::env(HANDOFF_SDC), $dropped driver and load lines left out"

# The SPEF is read after the constraints, so that no later load is timed on
# stale parasitics.
read_spef $::env(HANDOFF_SPEF)
puts "parasitics: $::env(HANDOFF_SPEF)"

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

# Slack as loaded
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(HANDOFF_MODEL)
puts "timing model: $::env(HANDOFF_MODEL)"

# -----------------------------------------------------------------------------
# Output drivers and their own loads
# -----------------------------------------------------------------------------

# The load that an output may still take is its driver's limit less the
# extracted net, which the Liberty step writes into the model.
set stream [open $::env(HANDOFF_LOADS) w]
puts $stream "port,driver_cell,driver_pin,net_pf"
foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
    set net [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        }
    }
    if {$driver eq ""} {
        puts "Error: output $port has no driving cell"
        exit 1
    }
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    set name [get_property $driver lib_pin_name]
    sta::redirect_string_begin
    report_net -digits 5 [get_full_name $net]
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s+([0-9.]+)(?:-([0-9.]+))?} $report -> total highest]} {
        puts "Error: no capacitance reported for net [get_full_name $net]"
        exit 1
    }
    if {$highest ne ""} {
        set total $highest
    }
    puts $stream "$port,$cell,$name,$total"
}
close $stream
puts "output loads: $::env(HANDOFF_LOADS)"

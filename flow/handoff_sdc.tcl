# -----------------------------------------------------------------------------
# handoff_sdc.tcl : stand-alone SDC of one mode from the layout
# -----------------------------------------------------------------------------

foreach name {HANDOFF_DB HANDOFF_LIBERTY HANDOFF_SPEF HANDOFF_MODE_SDC HANDOFF_SDC HANDOFF_HEADER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(HANDOFF_LIBERTY) $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(HANDOFF_MODE_SDC)] {
    if {![file readable $file]} {
        puts "Error: no file $file"
        exit 1
    }
}

# -----------------------------------------------------------------------------
# Layout at the setup corner
# -----------------------------------------------------------------------------

foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The mode's SDC places every port budget at the mean clock arrival of the
# registers, through a helper of the sign-off tool. Read here, the helper
# names the register clock pin nearest that mean, and write_sdc keeps the pin
# and every other value as plain numbers and object names.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# -----------------------------------------------------------------------------
# Resolved copy with its header
# -----------------------------------------------------------------------------

set written $::env(HANDOFF_SDC).written
write_sdc -no_timestamp -digits 4 $written
set stream [open $written]
set body [read $stream]
close $stream
file delete $written

set stream [open $::env(HANDOFF_SDC) w]
foreach line [split [string trimright $::env(HANDOFF_HEADER) "\n"] "\n"] {
    puts $stream "# $line"
}
puts $stream ""
puts -nonewline $stream $body
close $stream

set references [regexp -all -- {-reference_pin} $body]
puts "SDC: $::env(HANDOFF_SDC), [llength [split $body "\n"]] lines, $references port delays at a register clock pin"

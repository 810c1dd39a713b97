# -----------------------------------------------------------------------------
# handoff_slack.tcl : worst port slacks, flat layout or timing model
# -----------------------------------------------------------------------------

foreach name {HANDOFF_LIBERTY HANDOFF_NETLIST HANDOFF_TOP HANDOFF_SDC HANDOFF_SLACKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
set spef  [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : ""}]
set model [expr {[info exists ::env(HANDOFF_MODEL_CELL)] ? $::env(HANDOFF_MODEL_CELL) : ""}]
foreach file [concat $::env(HANDOFF_LIBERTY) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SDC) $spef] {
    if {![file readable $file]} {
        puts "Error: no file $file"
        exit 1
    }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
if {$spef ne ""} {
    read_spef $spef
}
read_sdc $::env(HANDOFF_SDC)

# The model's arcs already hold the block's derates, so its own cell is not
# derated again.
if {$model ne ""} {
    set model_cells [get_lib_cells -quiet */$model]
    if {![llength $model_cells]} {
        puts "Error: no model cell $model"
        exit 1
    }
    set_timing_derate -cell_delay -early 1.0 $model_cells
    set_timing_derate -cell_delay -late  1.0 $model_cells
}

# -----------------------------------------------------------------------------
# Worst path through each port
# -----------------------------------------------------------------------------

# Inputs are searched from the port and outputs to it. A port with no
# constrained path is written with an empty slack.
set stream [open $::env(HANDOFF_SLACKS) w]
puts $stream "port,check,slack_ns,endpoint"
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [lsort [lmap object [get_ports *] {get_full_name $object}]] {
    if {$port in $clock_ports} {
        continue
    }
    set object [get_ports $port]
    set direction [get_property $object direction]
    foreach {check delay} {setup max hold min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $object -path_delay $delay -sort_by_slack -group_path_count 1]
        } else {
            set ends [find_timing_paths -to $object -path_delay $delay -sort_by_slack -group_path_count 1]
        }
        set slack    ""
        set endpoint ""
        foreach end $ends {
            set value [get_property $end slack]
            if {$value eq "INF" || abs($value) > 1e6} {
                continue
            }
            if {$slack eq "" || $value < $slack} {
                set slack    $value
                set endpoint [get_full_name [get_property $end endpoint]]
            }
        }
        if {$slack ne ""} {
            set slack [format %.4f $slack]
        }
        puts $stream "$port,$check,$slack,$endpoint"
    }
}
close $stream
puts "port slacks: $::env(HANDOFF_SLACKS)"

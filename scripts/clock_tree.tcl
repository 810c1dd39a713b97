# -----------------------------------------------------------------------------
# clock_tree.tcl : clock sink arrivals, insertion delay and skew
# -----------------------------------------------------------------------------

# Environment: CHECK_DB (the layout), CHECK_CORNER (slow or fast) with its
# SLOW_LIB_FILES or FAST_LIB_FILES, CHECK_SDC (the mode SDC), CHECK_SPEF
# (optional), CHECK_SINKS (the sink list to write), CLOCK_SKEW_LIMIT and
# CLOCK_INSERTION_LIMIT (ns, held at the slow corner only).

source [file join [file dirname [info script]] verdict.tcl]

proc setting {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# -----------------------------------------------------------------------------
# Load one corner
# -----------------------------------------------------------------------------

# One corner per session: with both corners defined, the arrivals read back by
# pin property are not those of one corner alone.
set corner   [setting CHECK_CORNER]
set database [setting CHECK_DB]
set sdc      [setting CHECK_SDC]
set spef     [setting CHECK_SPEF]

puts "Clock tree check of $database, $corner corner"
puts ""

set faults {}
if {$corner ni {slow fast}} {
    lappend faults "corner '$corner' is neither slow nor fast"
    set libraries {}
} else {
    set libraries [setting [string toupper $corner]_LIB_FILES]
}
if {$corner eq "slow"} {
    foreach name {CLOCK_SKEW_LIMIT CLOCK_INSERTION_LIMIT} {
        if {![string is double -strict [setting $name]]} {
            lappend faults "no $name"
        }
    }
}
if {![llength $libraries]} {
    lappend faults "no Liberty files"
}
foreach library $libraries {
    if {![file readable $library] || [catch {read_liberty $library} message]} {
        lappend faults "[file tail $library] not read"
    }
}
if {![file readable $database] || [catch {read_db $database} message]} {
    lappend faults "[file tail $database] not read"
}
if {![llength $faults] && ![llength [get_lib_cells -quiet */sky130_sram_2kbyte_1rw1r_32x512_8]]} {
    lappend faults "no SRAM Liberty"
}
if {![llength $faults] && (![file readable $sdc] || [catch {read_sdc $sdc} message])} {
    lappend faults "[file tail $sdc] not read"
}
verdict [expr {![llength $faults]}] "libraries, database and SDC" \
    [expr {[llength $faults] ? [join $faults {; }] : "[llength $libraries] Liberty files, [file tail $sdc]"}]
if {[llength $faults]} {
    finish clock_tree
}

set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

if {$spef ne ""} {
    set ok [expr {[file readable $spef] && ![catch {read_spef $spef} message]}]
    verdict $ok "parasitics" [expr {$ok ? "[file tail $spef]" : "[file tail $spef] not read"}]
    if {!$ok} {
        finish clock_tree
    }
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    if {[grt::have_routes]} {
        estimate_parasitics -global_routing
        verdict info "parasitics" "estimated from the global route"
    } else {
        estimate_parasitics -placement
        verdict info "parasitics" "estimated from placement"
    }
}

# -----------------------------------------------------------------------------
# Sinks of each clock
# -----------------------------------------------------------------------------

set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_pins [get_full_name $pin] flop
}
foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set register_pins [get_full_name $pin] latch
}
set register_cells {}
foreach cell [all_registers -cells] {
    dict set register_cells [get_full_name $cell] 1
}

# The walk goes through buffers, inverters and other logic on the clock net,
# and through each clock gate, whose sinks form a branch of their own.
proc walk {net clock branch inverted} {
    global register_pins register_cells sinks visited others
    set name [get_full_name $net]
    if {[dict exists $visited $name]} {
        return
    }
    dict set visited $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set full_name [get_full_name $pin]
        set cell      [get_cells -of_objects $pin]
        set library   [get_lib_cells -quiet -of_objects $cell]
        set gated     [get_pins -quiet -of_objects $cell -filter "lib_pin_name == GCLK"]
        if {[dict exists $register_pins $full_name]} {
            set kind [dict get $register_pins $full_name]
            if {$library ne "" && [get_property $library is_memory]} {
                set kind sram
            }
            lappend sinks($clock) [list $pin $kind $branch $inverted]
        } elseif {[llength $gated] && [get_property $pin lib_pin_name] eq "CLK"} {
            lappend sinks($clock) [list $pin gate $branch $inverted]
            walk [get_nets -of_objects $gated] $clock [get_full_name $cell] $inverted
        } elseif {[llength $gated] || $library eq "" || [get_property $library is_memory]
                  || [dict exists $register_cells [get_full_name $cell]]} {
            lappend others($clock) $full_name
        } else {
            set flip [expr {$inverted ^ [get_property $library is_inverter]}]
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ni {"" NULL}} {
                    walk $next $clock $branch $flip
                }
            }
        }
    }
}

set block  [ord::get_db_block]
set clocks {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    lappend clocks $name
    set sinks($name)  {}
    set others($name) {}
    set visited {}
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            walk [get_nets [[$bterm getNet] getName]] $name "" 0
        }
    }
}

# -----------------------------------------------------------------------------
# Arrivals of the rising clock edge
# -----------------------------------------------------------------------------

set untimed {}
foreach clock $clocks {
    set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
    set timed($clock) {}
    foreach sink $sinks($clock) {
        lassign $sink pin kind branch inverted
        set transition [expr {$inverted ? "fall" : "rise"}]
        set late  [get_property $pin arrival_max_$transition]
        set early [get_property $pin arrival_min_$transition]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
            lappend untimed [get_full_name $pin]
            continue
        }
        lappend timed($clock) [list [get_full_name $pin] $kind $branch [expr {$late - $edge_time}] [expr {$early - $edge_time}]]
    }
}

# -----------------------------------------------------------------------------
# Sinks found
# -----------------------------------------------------------------------------

foreach clock $clocks {
    set counts {}
    foreach kind {flop latch gate sram} {
        dict set counts $kind 0
    }
    foreach sink $sinks($clock) {
        dict incr counts [lindex $sink 1]
    }
    set detail [format "%d sinks: %d flops, %d latches, %d gates, %d SRAM pins" [llength $sinks($clock)] \
        [dict get $counts flop] [dict get $counts latch] [dict get $counts gate] [dict get $counts sram]]
    if {[llength $others($clock)]} {
        append detail ", [llength $others($clock)] other loads ([lindex $others($clock) 0])"
    }
    verdict [expr {[llength $timed($clock)] > 0}] "sinks of $clock" $detail
}
verdict [expr {![llength $untimed]}] "every sink timed" \
    [expr {[llength $untimed] ? "[llength $untimed] without an arrival ([join [lrange $untimed 0 2] {, }])" : "all sinks have arrivals"}]

# Every SRAM has two clock pins, and all of them must be sinks.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [$inst getName]
    }
}
set found {}
foreach clock $clocks {
    foreach sink $sinks($clock) {
        if {[lindex $sink 1] eq "sram"} {
            dict set found [get_full_name [lindex $sink 0]] $clock
        }
    }
}
set missing {}
foreach memory $memories {
    foreach pin {clk0 clk1} {
        if {![dict exists $found $memory/$pin]} {
            lappend missing $memory/$pin
        }
    }
}
set on_clocks [lsort -unique [dict values $found]]
verdict [expr {[llength $memories] == 10 && [dict size $found] == 20 && ![llength $missing]}] "SRAM clock pins" \
    [format "%d SRAMs, %d of 20 clock pins on %s%s" [llength $memories] [dict size $found] \
    [expr {[llength $on_clocks] ? [join $on_clocks {, }] : "no clock"}] \
    [expr {[llength $missing] ? ", missing [join [lrange $missing 0 2] {, }]" : ""}]]

# -----------------------------------------------------------------------------
# Insertion delay and skew
# -----------------------------------------------------------------------------

# Skew is taken within the late and within the early arrivals, never from a
# late one to an early one. The 5% derate parts the two on the common trunk
# as well, where the timer's pessimism removal takes it out again.
proc spread {entries} {
    set result {}
    foreach side {late early} index {3 4} {
        set ranked   [lsort -real -index $index $entries]
        set latest   [lindex $ranked end]
        set earliest [lindex $ranked 0]
        dict set result latest_$side   [lindex $latest $index]
        dict set result earliest_$side [lindex $earliest $index]
        dict set result $side [expr {[lindex $latest $index] - [lindex $earliest $index]}]
        dict set result pair_$side [format "%s %.3f, %s %.3f" [lindex $latest 0] [lindex $latest $index] \
            [lindex $earliest 0] [lindex $earliest $index]]
    }
    set side [expr {[dict get $result late] >= [dict get $result early] ? "late" : "early"}]
    dict set result skew [dict get $result $side]
    dict set result pair "[dict get $result pair_$side] ($side)"
    dict set result insertion [format "%.3f to %.3f ns" [dict get $result earliest_early] [dict get $result latest_late]]
    return $result
}

set slow [expr {$corner eq "slow"}]
foreach clock $clocks {
    if {![llength $timed($clock)]} {
        continue
    }
    set figures [spread $timed($clock)]
    set insertion [dict get $figures latest_late]
    set ok [expr {$slow ? $insertion <= $::env(CLOCK_INSERTION_LIMIT) : "info"}]
    verdict $ok "insertion delay of $clock" "[dict get $figures insertion][expr {$slow ? \
        [format " (at most %.2f)" $::env(CLOCK_INSERTION_LIMIT)] : ""}]" clock_insertion

    # A clock gate's own pin must lead its branch by the gate and the branch's
    # tree, and the enable's setup check at the gate times it. Skew is judged
    # over the registers and SRAM clock pins, and the gates are listed apart.
    set registers [lsearch -all -inline -not -index 1 $timed($clock) gate]
    set gates     [lsearch -all -inline -index 1 $timed($clock) gate]
    if {![llength $registers]} {
        verdict 0 "skew of $clock" "no register or SRAM clock pin among the timed sinks" clock_skew
        continue
    }
    set figures [spread $registers]
    set skew    [dict get $figures skew]
    set ok [expr {$slow ? $skew <= $::env(CLOCK_SKEW_LIMIT) : "info"}]
    verdict $ok "skew of $clock" [format "%d registers and SRAM pins, %.3f ns late, %.3f ns early%s" \
        [llength $registers] [dict get $figures late] [dict get $figures early] \
        [expr {$slow ? [format " (at most %.2f)" $::env(CLOCK_SKEW_LIMIT)] : ""}]] clock_skew
    verdict info "worst pair of $clock" [dict get $figures pair]
    foreach gate $gates {
        verdict info "  gate pin [lindex $gate 0]" [format "%.3f ns late, %.3f ns early" [lindex $gate 3] [lindex $gate 4]]
    }

    # Branches behind each clock gate, and the sinks ahead of every gate
    set branches {}
    foreach entry $timed($clock) {
        dict lappend branches [lindex $entry 2] $entry
    }
    foreach branch [lsort [dict keys $branches]] {
        set entries [dict get $branches $branch]
        set figures [spread $entries]
        verdict info "  [expr {$branch eq "" ? "ungated" : "behind $branch"}]" \
            [format "%d sinks, %s, skew %.3f, %s" [llength $entries] \
            [dict get $figures insertion] [dict get $figures skew] [dict get $figures pair]]
    }
}

# -----------------------------------------------------------------------------
# Sink list
# -----------------------------------------------------------------------------

set list_file [setting CHECK_SINKS]
if {$list_file ne ""} {
    file mkdir [file dirname $list_file]
    set stream [open $list_file w]
    puts $stream "# Rising-edge arrival in ns at the $corner corner, late and early"
    puts $stream [format "%-8s %-5s %-28s %8s %8s  %s" clock kind branch late early pin]
    foreach clock $clocks {
        foreach entry [lsort -real -decreasing -index 3 $timed($clock)] {
            lassign $entry pin kind branch late early
            puts $stream [format "%-8s %-5s %-28s %8.3f %8.3f  %s" $clock $kind \
                [expr {$branch eq "" ? "-" : $branch}] $late $early $pin]
        }
    }
    close $stream
    puts ""
    puts "Sink list: $list_file"
}

finish clock_tree

# -----------------------------------------------------------------------------
# port_balance.tcl : port registers clocked near the mean arrival
# -----------------------------------------------------------------------------

# Sign-off holds each register on a port path to within 0.5 ns of the mean
# clock arrival of all registers, and the port budgets count from that mean.
# The leaf balance aims every group at the clock's latest register, so the
# readout and record groups stand above the mean, while the cluster leaves
# that hold the scan chain ends stay below it with the balance's delay cells
# at their last step (R27's base global route at ss: 0.552 ns early to
# 0.374 ns late, 44 of 108 port registers beyond 0.35 ns). A port register
# more than port_window from the mean at the slow corner moves toward it.
# An early one gets a delay cell, shared with the early port registers of
# its leaf. A late one's group steps its balance cell down where port
# registers make up half the group or more, and otherwise the register
# moves to the nearest earlier leaf behind the same gate that lies within
# port_late_target of the mean. Each change needs the setup slack that it
# takes, because the port paths are among the block's tightest (rec_tlast to
# rec_tready), and hold is left to the repair that follows. Needs clock_procs.tcl and the global
# routes.

# The arrival measure comes with the SDC helper that func.sdc sources. The
# global-route stage reads the SDC that the tree's stage wrote, which holds
# numbers and no helper, so the stage stopped here on its first run (R28,
# "invalid command name ::clock_arrival::measure"); the helper is sourced
# when the session lacks it. It defines procedures and wraps the input-delay
# commands, and sets no constraint.
if {![namespace exists ::clock_arrival]} {
    source /opt/signoff/sdc.tcl
}

set port_window 0.30
set port_passes 4
# A late register may move to a leaf up to port_late_target from the mean,
# 0.05 ns inside sign-off's 0.5 ns: on R31's deep global route the late port
# registers (scan-chain ends in the main view's gated tree, +0.38 to +0.66
# ns) had no leaf within the window of 0.30 ns, since every leaf near them
# stood 0.40 to 0.55 ns after the mean, and 8 were left in place.
set port_late_target 0.45
set port_reach  100
set port_corner slow

# Delay cells for a few clock pins, slow corner delays
set port_ladder        {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
                        sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
set port_ladder_delays {0.32 0.40 0.43 0.50 0.85}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Offsets from the mean in ns, as the SDC's helper takes them (midway between
# early and late, SRAMs left out)
proc clock_offsets {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean    [dict get $means $corner]
    set offsets {}
    dict for {pin corners} $pins {
        dict set offsets [sta::get_full_name $pin] [expr {([dict get $corners $corner] - $mean) * 1e9}]
    }
    return $offsets
}

proc mean_offset {offsets names} {
    set values [lmap name $names {dict get $offsets $name}]
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Worst setup slack at capture or launch
proc setup_room {names side} {
    set room 1e9
    foreach name $names {
        set cell [get_cells -of_objects [get_pins $name]]
        if {$side eq "capture"} {
            set pins [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"]
        } else {
            set pins [get_pins -of_objects $cell -filter "direction == output"]
        }
        foreach pin $pins {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < $room} {
                set room $slack
            }
        }
    }
    return $room
}

proc port_iterm {name} {
    return [sta::sta_to_db_pin [get_pins $name]]
}

# A new delay cell of the given master fed from a clock net, placed at a
# point clear of the macros: returns its name and its output net, which the
# caller connects.
proc port_delay_cell {master_name input x y} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    lassign [clear_of_macros $x $y [expr {5 * $dbu}]] x y
    set index [incr ::clock_port_delays]
    while {[$block findInst clock_port_delay_$index] ne "NULL" || [$block findNet clknet_port_delay_$index] ne "NULL"} {
        set index [incr ::clock_port_delays]
    }
    set master [[ord::get_db] findMaster $master_name]
    set inst   [odb::dbInst_create $block $master clock_port_delay_$index]
    set output [odb::dbNet_create $block clknet_port_delay_$index]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return [list clock_port_delay_$index $output]
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# Both sign-off modes hold scan_en and test_mode constant, and flow.sdc
# leaves them free, so they are held at 0 while the port paths are traced.
# Left free, scan_en alone would reach every scan flop.
set_case_analysis 0 [get_ports {scan_en test_mode}]

set port_pins {}
set inputs [lmap port [all_inputs] {expr {[sta::is_clock_src [sta::get_port_pin $port]] ? [continue] : $port}}]
foreach end [sta::find_timing_paths -path_delay max -from $inputs -group_path_count 1000000] {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
        dict set port_pins [get_full_name [[$end target_clk_path] pin]] 1
    }
}
set outputs {}
foreach end [sta::find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000000] {
    if {[$end is_output_delay]} {
        lappend outputs [$end pin]
    }
}
foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    dict set port_pins [get_full_name $pin] 1
}

unset_case_analysis [get_ports {scan_en test_mode}]

# -----------------------------------------------------------------------------
# Port registers of each clock moved toward the mean
# -----------------------------------------------------------------------------

set port_report [open $::env(REPORTS_DIR)/5_1_grt_port_registers.rpt w]
puts $port_report "# Port registers: clock arrival less the mean of all registers at the $port_corner corner, before and after, ns"

foreach clock [all_clocks] {
    set offsets   [clock_offsets $clock $port_corner]
    set registers [lmap name [dict keys $port_pins] {expr {[dict exists $offsets $name] ? $name : [continue]}}]
    if {![llength $registers]} {
        continue
    }
    set before [lmap name $registers {dict get $offsets $name}]
    if {[tcl::mathfunc::max {*}[lmap offset $before {expr {abs($offset)}}]] <= $port_window} {
        utl::info FLW 988 [format "%s: %d port registers, all within %.2f ns of the mean." [get_full_name $clock] [llength $registers] $port_window]
        continue
    }

    # Leaves with their gates, and leaf groups
    set root [get_nets [[[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet] getName]]
    set leaves {}
    foreach entry [clock_tree_nets $root 1] {
        lassign $entry net branch pins
        set driver [driver_cell $net]
        if {[llength $pins] && $driver ne "" && [is_buffer $driver]} {
            dict set leaves [[sta::sta_to_db_net $net] getName] $branch
        }
    }
    set members  {}
    set group_of {}
    dict for {head pins} [leaf_groups $clock] {
        dict set members $head [lmap pin $pins {get_full_name $pin}]
        foreach pin $pins {
            dict set group_of [get_full_name $pin] $head
        }
    }

    # Changes by cell: registers, step, settled (and the group's registers)
    set cells   {}
    set steps   {}
    set touched {}
    set moved   0
    for {set pass 0} {$pass < $port_passes} {incr pass} {

        # The changes go inside the incremental route, which leaves nets made
        # before it opens without a guide (four of five delay cell nets in a
        # probe on R27's base global route).
        global_route -start_incremental
        set changed 0
        set held    {}

        # A cell at the ladder's last step whose registers are still early
        # gets a second cell ahead of it, where their launch paths have the
        # setup slack for one, and then steps like the others; without the
        # slack the registers are held. On R30's base global route
        # plane_readout/bank_clear_main came 1.293 ns before the mean, one
        # cell of 0.85 ns left it 0.454 ns early, and a second one ahead of
        # it brought the port registers to -0.211 to +0.158 ns.
        dict for {cell entry} $cells {
            lassign $entry names step settled
            set offset [mean_offset $offsets $names]
            set room   [setup_room $names launch]
            if {$settled || $offset >= -$port_window || $step < [llength $port_ladder] - 1} {
                continue
            }
            if {$room < [lindex $port_ladder_delays 0]} {
                lappend held {*}$names
                continue
            }
            set gap  [expr {-$offset}]
            set next 0
            foreach delay $port_ladder_delays {
                if {$delay <= $room && abs($delay - $gap) < abs([lindex $port_ladder_delays $next] - $gap)} {
                    set next [lsearch -exact $port_ladder_delays $delay]
                }
            }
            set last  [$block findInst $cell]
            set input [[$last findITerm A] getNet]
            lassign [inst_centre $last] x y
            lassign [port_delay_cell [lindex $port_ladder $next] $input $x $y] name output
            [$last findITerm A] disconnect
            [$last findITerm A] connect $output
            dict set cells $cell [list $names $step 2]
            dict set cells $name [list $names $next 0]
            dict set touched [$input getName] 1
            dict set touched [$output getName] 1
            incr changed
        }

        # Cells in place move a step toward the mean, and one that has
        # overshot steps back once and stays. A cell with a second one ahead
        # of it (settled 2) stays at its step.
        dict for {cell entry} $cells {
            lassign $entry names step settled
            if {$settled == 2} {
                continue
            }
            set offset [mean_offset $offsets $names]
            set room   [setup_room $names launch]
            if {!$settled && $offset < -$port_window && $step < [llength $port_ladder] - 1
                && $room >= [lindex $port_ladder_delays [expr {$step + 1}]] - [lindex $port_ladder_delays $step]} {
                incr step
            } elseif {$offset > $port_window && $step > 0} {
                incr step -1
                set settled 1
            } else {
                continue
            }
            [$block findInst $cell] swapMaster [[ord::get_db] findMaster [lindex $port_ladder $step]]
            dict set cells $cell [list $names $step $settled]
            incr changed
        }

        # Group cells, the other way round
        dict for {cell entry} $steps {
            lassign $entry names group step settled
            set offset [mean_offset $offsets $names]
            set room   [setup_room $group capture]
            if {!$settled && $offset > $port_window && $step > 0
                && $room >= [lindex $::delay_ladder_delays $step] - [lindex $::delay_ladder_delays [expr {$step - 1}]]} {
                incr step -1
            } elseif {$offset < -$port_window && $step < [llength $::delay_ladder] - 1} {
                incr step
                set settled 1
            } else {
                continue
            }
            [$block findInst $cell] swapMaster [[ord::get_db] findMaster [lindex $::delay_ladder $step]]
            dict set steps $cell [list $names $group $step $settled]
            incr changed
        }

        # Early port registers, by leaf
        set early {}
        foreach name $registers {
            set net [[[port_iterm $name] getNet] getName]
            if {[dict get $offsets $name] < -$port_window && [dict exists $leaves $net]} {
                dict lappend early $net $name
            }
        }
        dict for {net names} $early {
            set gap  [expr {-[mean_offset $offsets $names]}]
            set room [setup_room $names launch]
            set step -1
            foreach delay $port_ladder_delays {
                if {$delay <= $room && ($step < 0 || abs($delay - $gap) < abs([lindex $port_ladder_delays $step] - $gap))} {
                    set step [lsearch -exact $port_ladder_delays $delay]
                }
            }
            if {$step < 0} {
                lappend held {*}$names
                continue
            }

            # Cell at the registers' centre
            set xs {}
            set ys {}
            foreach name $names {
                lassign [inst_centre [[port_iterm $name] getInst]] x y
                lappend xs $x
                lappend ys $y
            }
            lassign [port_delay_cell [lindex $port_ladder $step] [$block findNet $net] \
                         [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] cell output
            foreach name $names {
                set iterm [port_iterm $name]
                $iterm disconnect
                $iterm connect $output
            }
            dict set cells $cell [list $names $step 0]
            dict set touched $net 1
            dict set touched [$output getName] 1
            incr changed
        }

        # Late port registers, by group
        set late {}
        foreach name $registers {
            if {[dict get $offsets $name] > $port_window && [dict exists $group_of $name]} {
                dict lappend late [dict get $group_of $name] $name
            }
        }
        dict for {head names} $late {
            set group [dict get $members $head]
            set ports [lmap name $group {expr {[dict exists $port_pins $name] ? $name : [continue]}}]
            set ahead [driver_cell [get_nets -of_objects [get_pins -of_objects [get_cells $head] -filter "direction == input"]]]
            if {$ahead ne "" && [dict exists $steps [get_full_name $ahead]]} {
                continue
            }
            set step [expr {$ahead eq "" ? -1 : [lsearch -exact $::delay_ladder [get_property [get_lib_cells -of_objects $ahead] name]]}]
            if {2 * [llength $ports] >= [llength $group] && $step > 0 && [string match clock_*delay* [get_full_name $ahead]]} {
                if {[setup_room $group capture] < [lindex $::delay_ladder_delays $step] - [lindex $::delay_ladder_delays [expr {$step - 1}]]} {
                    lappend held {*}$names
                    continue
                }
                incr step -1
                [sta::sta_to_db_inst $ahead] swapMaster [[ord::get_db] findMaster [lindex $::delay_ladder $step]]
                dict set steps [get_full_name $ahead] [list $ports $group $step 0]
                incr changed
                continue
            }

            # Nearest leaf within the window and the setup slack
            foreach name $names {
                set iterm [port_iterm $name]
                set own   [[$iterm getNet] getName]
                if {![dict exists $leaves $own]} {
                    continue
                }
                lassign [inst_centre [$iterm getInst]] x y
                set room    [setup_room [list $name] capture]
                set nearest ""
                dict for {net branch} $leaves {
                    if {$branch ne [dict get $leaves $own] || $net eq $own} {
                        continue
                    }
                    lassign [inst_centre [sta::sta_to_db_inst [driver_cell [get_nets $net]]]] driver_x driver_y
                    set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                    if {$length > $port_reach * $dbu || ($nearest ne "" && $length >= $distance)} {
                        continue
                    }
                    set pins [lmap pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
                        expr {[dict exists $offsets [get_full_name $pin]] ? [get_full_name $pin] : [continue]}}]
                    if {![llength $pins]} {
                        continue
                    }
                    set offset [mean_offset $offsets $pins]
                    if {abs($offset) <= $port_late_target && $offset < [dict get $offsets $name]
                        && [dict get $offsets $name] - $offset <= $room} {
                        lassign [list $net $length] nearest distance
                    }
                }
                if {$nearest eq ""} {
                    lappend held $name
                    continue
                }
                $iterm disconnect
                $iterm connect [$block findNet $nearest]
                dict set touched $own 1
                dict set touched $nearest 1
                incr moved
                incr changed
            }
        }

        # Legalization and routes
        source $::env(FLOW_DIR)/pre_legalize.tcl
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -placement
        estimate_parasitics -global_routing
        set offsets [clock_offsets $clock $port_corner]
        set now     [lmap name $registers {dict get $offsets $name}]
        utl::info FLW 985 [format "%s port registers, pass %d: %d changes, %.3f to %.3f ns from the mean." \
            [get_full_name $clock] $pass $changed [tcl::mathfunc::min {*}$now] [tcl::mathfunc::max {*}$now]]
        if {!$changed} {
            break
        }
    }

    # A net without a guide would be left open by detailed routing.
    set unguided [lmap net [dict keys $touched] {expr {[llength [[$block findNet $net] getGuides]] ? [continue] : $net}}]
    if {[llength $unguided]} {
        utl::error FLW 986 "Port balance: [llength $unguided] clock nets without a guide: [lrange $unguided 0 9]"
    }

    # Report
    set after [lmap name $registers {dict get $offsets $name}]
    foreach name $registers first $before last $after {
        puts $port_report [format "%-8s %8.3f %8.3f  %s" [get_full_name $clock] $first $last $name]
    }
    utl::info FLW 987 [format "%s: %d port registers, %.3f to %.3f ns from the mean before and %.3f to %.3f after; %d delay cells, %d group cells stepped down, %d registers moved, %d left in place." \
        [get_full_name $clock] [llength $registers] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
        [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] [dict size $cells] [dict size $steps] $moved \
        [llength [lsort -unique $held]]]
}
close $port_report

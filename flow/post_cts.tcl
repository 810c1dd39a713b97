# -----------------------------------------------------------------------------
# post_cts.tcl : SRAM clocks, tree balance, then repair
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/clock_procs.tcl


# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------

# Each pin goes to the nearest leaf of the tree that its own net fed, so it
# stays behind the same clock gate. Nets that also feed buffers are upper
# levels of the tree and are passed over.
foreach entry $::sram_clock_pins {
    lassign $entry pin_name net_name
    set iterm [$block findITerm $pin_name]
    set box   [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest  ""
    set distance 0
    foreach item [clock_tree_nets [get_nets $net_name]] {
        lassign $item net branch registers
        set buffers 0
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            incr buffers [feeds_buffer $pin]
        }
        if {![llength $registers] || $buffers || [driver_cell $net] eq ""} {
            continue
        }
        lassign [[sta::sta_to_db_inst [driver_cell $net]] getLocation] x y
        set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $length < $distance} {
            set nearest  $net
            set distance $length
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 961 "No clock leaf below $net_name for $pin_name."
    }
    $iterm connect [sta::sta_to_db_net $nearest]
    utl::info FLW 962 [format "%s on %s, %.0f um from its driver." $pin_name [get_full_name $nearest] \
        [expr {double($distance) / $dbu}]]
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock port buffers
# -----------------------------------------------------------------------------

# The tree's root buffer stands at the middle of its sinks, so the port alone
# drove the wire from the west edge (1.2 ns and a 1.6 ns slew at the slow
# corner, run R6). A buffer at the pin now drives that wire. Ports whose
# net stays short are left alone.
set core [$block getCoreArea]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        set net   [$bterm getNet]
        set box   [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set reach 0
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
        }
        if {$reach < 300 * $dbu} {
            continue
        }
        set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 10 * $dbu)}]
        set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 10 * $dbu)}]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name [$bterm getName]_port_buffer -net_name [$bterm getName]_port
    }
}
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Registers on upper levels of the tree
# -----------------------------------------------------------------------------

# The tree builder leaves a few registers on nets that also feed leaf
# buffers. Those came 0.5 ns before the rest with slews up to 0.34 ns at the
# typical corner, so each such net gets a leaf buffer of its own for them.
foreach clock [all_clocks] {
    set root [get_nets [[[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet] getName]]
    foreach entry [clock_tree_nets $root 1] {
        lassign $entry net branch registers
        set buffers 0
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            incr buffers [feeds_buffer $pin]
        }
        if {!$buffers || ![llength $registers]} {
            continue
        }
        set xs {}
        set ys {}
        foreach pin $registers {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {double([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 / $dbu}]
        set y [expr {double([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 / $dbu}]
        insert_buffer -load_pins $registers -buffer_cell sky130_fd_sc_hd__clkbuf_8 -location [list $x $y] \
            -buffer_name clock_leaf
    }
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Long leaves split
# -----------------------------------------------------------------------------

# The tree builder hangs the sinks of a sparse region on the nearest leaf. On
# R28's base global routes three leaves reaching 340 to 619 um from their
# buffers gave 28 register clock pins 0.165 to 0.219 ns of slew at the
# typical corner, against sign-off's 0.150 ns. A leaf whose sinks lie more
# than leaf_reach from its buffer or span more than leaf_reach is cut into
# groups within leaf_reach. The buffer moves to the centre of the group
# nearest it, and every other group gets a buffer of the same master at its
# centre, fed from the same net, so that it stays behind the same gate and
# the upper levels are rebuilt above it. An SRAM clock pin joins the group
# of its nearest register, since the read paths need it clocked with the
# bank's registers. Where no register of the leaf lies within leaf_reach, as
# for the write ports of the r1 banks and the transform memories on R29's
# base tree (300 to 540 um from any register behind the same gate), the pin
# gets a leaf of its own.
set leaf_reach   [expr {150 * $dbu}]
set leaf_margin  [expr {5 * $dbu}]
set leaf_count   0
set leaf_splits  0
set leaf_added   0
set reach_before 0
set reach_after  0
foreach clock [all_clocks] {
    dict for {name registers} [clock_leaves $clock] {
        incr leaf_count
        set net    [sta::sta_to_db_net [get_nets $name]]
        set buffer [[$net getFirstOutput] getInst]
        lassign [inst_centre $buffer] driver_x driver_y
        set nodes    {}
        set memories {}
        set reach    0
        foreach pin $registers {
            set iterm [sta::sta_to_db_pin $pin]
            lassign [pin_centre $iterm] x y
            set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend memories [list $x $y $iterm]
            } else {
                lappend nodes [list $x $y $iterm]
            }
        }
        set xs   [lmap node [concat $nodes $memories] {lindex $node 0}]
        set ys   [lmap node [concat $nodes $memories] {lindex $node 1}]
        set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        set reach_before [expr {max($reach_before, $reach)}]
        if {![llength $nodes] || max($reach, $span) <= $leaf_reach} {
            set reach_after [expr {max($reach_after, $reach)}]
            continue
        }

        set groups [node_groups $nodes inf $leaf_reach 1]
        foreach memory $memories {
            lassign $memory memory_x memory_y
            set best  ""
            set index 0
            foreach group $groups {
                foreach node $group {
                    set length [expr {abs([lindex $node 0] - $memory_x) + abs([lindex $node 1] - $memory_y)}]
                    if {$best eq "" || $length < $shortest} {
                        lassign [list $index $length] best shortest
                    }
                }
                incr index
            }
            if {$shortest <= $leaf_reach} {
                lset groups $best [concat [lindex $groups $best] [list $memory]]
            } else {
                lappend groups [list $memory]
            }
        }

        # Group centres, the buffer's own group first
        set centres {}
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / [llength $group]}]
            lassign [clear_of_macros $x $y $leaf_margin] x y
            lappend centres [list $x $y $group [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
        }
        set centres [lsort -integer -index 3 $centres]

        set input  [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == input"]]]
        set master [$buffer getMaster]
        set split  0
        foreach centre $centres {
            lassign $centre x y group
            if {$split} {
                set inst   [odb::dbInst_create $block $master [$buffer getName]_part_$split]
                set output [odb::dbNet_create $block [$net getName]_part_$split]
                $output setSigType CLOCK
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $input
                    } elseif {[$iterm isOutputSignal]} {
                        $iterm connect $output
                    }
                }
                foreach node $group {
                    [lindex $node 2] disconnect
                    [lindex $node 2] connect $output
                }
            } else {
                set inst $buffer
            }
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            foreach node $group {
                set reach_after [expr {max($reach_after, abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y))}]
            }
            incr split
        }
        incr leaf_splits [expr {$split > 1}]
        incr leaf_added  [expr {$split - 1}]
        utl::info FLW 997 [format "%s: %d sinks up to %.0f um from their buffer and %.0f um across, %s." $name \
            [llength $registers] [expr {double($reach) / $dbu}] [expr {double($span) / $dbu}] \
            [expr {$split > 1 ? "split into $split leaves" : "buffer moved to their centre"}]]
    }
}
source $::env(FLOW_DIR)/pre_legalize.tcl
detailed_placement
estimate_parasitics -placement
utl::info FLW 998 [format "%d of %d clock leaves split, %d leaf buffers added, sinks up to %.0f um from their leaf buffers (%.0f um before)." \
    $leaf_splits $leaf_count $leaf_added [expr {double($reach_after) / $dbu}] [expr {double($reach_before) / $dbu}]]

# -----------------------------------------------------------------------------
# Upper levels of the clock trees
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/clock_upper.tcl

# -----------------------------------------------------------------------------
# Long clock nets
# -----------------------------------------------------------------------------

# Every net of a tree that drives no register gets repeaters until no load
# lies more than clock_wire from its driver. With the upper levels rebuilt,
# the port net ran from the west edge to the root of the gates' branch at
# x = 1,494 um (0.72 pF, 1.1 ns of slew at the slow corner on the global
# routes), and a spoke of 1,000 um had 0.68 ns there, against a limit of
# 0.75 ns that sign-off extraction had raised such nets by about twice. Leaf
# nets are left alone, so that no SRAM clock pin lags its leaf's registers.
set clock_wire      500
set clock_repeaters 0
set clock_buffer    [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach clock [all_clocks] {
    set root [get_nets [[[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet] getName]]
    foreach entry [clock_tree_nets $root 1] {
        lassign $entry net branch registers
        if {![llength $registers]} {
            incr clock_repeaters [split_clock_net [sta::sta_to_db_net $net] [expr {$clock_wire * $dbu}] $clock_buffer]
        }
    }
}
source $::env(FLOW_DIR)/pre_legalize.tcl
detailed_placement
estimate_parasitics -placement

set clock_slew 0
foreach clock [all_clocks] {
    set root [get_nets [[[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet] getName]]
    foreach entry [clock_tree_nets $root 1] {
        lassign $entry net branch registers
        if {![llength $registers]} {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
            }
        }
    }
}
utl::info FLW 966 [format "%d clock repeaters, worst slew on nets above the leaves %.3f ns." $clock_repeaters $clock_slew]

# -----------------------------------------------------------------------------
# Ungated branch against the gated ones
# -----------------------------------------------------------------------------

# The tree builder pads the registers ahead of the gates with a chain of
# delay buffers and overshoots (their median came 0.25 ns after the gated
# one). Buffers of that chain are taken out one at a time while the median
# register there is more than 0.15 ns later than the later gated median, and
# delay cells go in while it is more than 0.15 ns earlier.
foreach clock [all_clocks] {
    set root [get_nets [[[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet] getName]]
    for {set round 0} {$round < 8} {incr round} {
        set branches {}
        set gate_pins {}
        foreach entry [clock_tree_nets $root 1] {
            lassign $entry net branch registers
            if {[llength $registers]} {
                dict lappend branches $branch {*}$registers
            }
            foreach pin [get_pins -quiet -of_objects $net -filter "lib_pin_name == CLK"] {
                if {[llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == GCLK"]]} {
                    lappend gate_pins $pin
                }
            }
        }
        if {![dict exists $branches ""] || [dict size $branches] < 2} {
            break
        }
        set ungated [median_arrival [dict get $branches ""]]
        set gated   [tcl::mathfunc::max {*}[lmap branch [dict keys $branches] {
            expr {$branch eq "" ? -1e9 : [median_arrival [dict get $branches $branch]]}}]]
        if {abs($ungated - $gated) < 0.15} {
            break
        }

        # Buffers ahead of a gate are shared and stay.
        set shared {}
        foreach pin $gate_pins {
            set cell [driver_cell [get_nets -of_objects $pin]]
            while {$cell ne "" && [is_buffer $cell]} {
                dict set shared [get_full_name $cell] 1
                set cell [driver_cell [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]]
            }
        }
        set chain {}
        set cell [driver_cell [get_nets -of_objects [lindex [dict get $branches ""] 0]]]
        while {$cell ne "" && [is_buffer $cell]} {
            set loads [get_pins -of_objects [output_net $cell] -filter "direction == input"]
            if {![dict exists $shared [get_full_name $cell]] && [llength $loads] == 1} {
                lappend chain $cell
            }
            set cell [driver_cell [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]]
        }
        if {![llength $chain]} {
            break
        }

        # With the gated trees rebuilt, the ungated median came 1.3 ns
        # before the gated one, more than one delay cell per leaf group can
        # make up. A delay cell then goes ahead of the chain's top, which
        # every ungated register shares.
        if {$ungated < $gated} {
            set head [get_full_name [lindex $chain end]]
            insert_delay_cell $head [expr {$gated - $ungated}] $::delay_ladder $::delay_ladder_delays clock_ungated_delay
            utl::info FLW 967 [format "Delay cell ahead of %s, ungated median %.3f ns against %.3f ns gated." $head $ungated $gated]
            estimate_parasitics -placement
            continue
        }

        # The buffer that goes is the one whose removal leaves the shortest
        # net, and none goes that would leave a load more than clock_wire
        # from its driver. Taking the one nearest the port first had left the
        # port net 1,500 um long.
        set inst ""
        foreach cell $chain {
            set candidate [sta::sta_to_db_inst $cell]
            foreach iterm [$candidate getITerms] {
                if {[$iterm isInputSignal]} {
                    set input [$iterm getNet]
                } elseif {[$iterm isOutputSignal]} {
                    set output [$iterm getNet]
                }
            }
            if {[$input getFirstOutput] eq "NULL"} {
                continue
            }
            lassign [inst_centre [[$input getFirstOutput] getInst]] driver_x driver_y
            set length 0
            foreach iterm [concat [$input getITerms] [$output getITerms]] {
                if {[$iterm isInputSignal] && [$iterm getInst] ne $candidate} {
                    lassign [inst_centre [$iterm getInst]] x y
                    set length [expr {max($length, abs($x - $driver_x) + abs($y - $driver_y))}]
                }
            }
            if {$length <= $clock_wire * $dbu && ($inst eq "" || $length < $shortest)} {
                lassign [list $candidate $length] inst shortest
            }
        }
        if {$inst eq ""} {
            break
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        utl::info FLW 963 [format "Removed %s, ungated median %.3f ns against %.3f ns gated." [$inst getName] $ungated $gated]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        estimate_parasitics -placement
    }
}

# -----------------------------------------------------------------------------
# Regions balanced at their drop buffers
# -----------------------------------------------------------------------------

# The trunk reaches the west regions about 2 ns before the east ones, more
# than the leaf delay cells below can make up. Each region whose latest
# register is more than 0.10 ns ahead of the latest region gets delay cells
# ahead of its drop buffer. The target stays that of the first pass, and a
# cell that overshoots it is stepped down, since a region pushed past the
# others would raise the target for all of them.
set region_ladder {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
                   sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
set region_ladder_delays {0.20 0.45 0.55 0.65 1.00}
set region_tolerance     0.10

set drops [lmap name $::clock_drop_buffers {get_cells $name}]
if {[llength $drops] > 1} {
    set region_registers {}
    foreach drop $drops {
        set registers {}
        foreach entry [clock_tree_nets [output_net $drop] 1] {
            lappend registers {*}[lindex $entry 2]
        }
        if {[llength $registers]} {
            dict set region_registers [get_full_name $drop] $registers
        }
    }
    set target [tcl::mathfunc::max {*}[lmap registers [dict values $region_registers] {latest_arrival $registers}]]
    set added {}
    for {set pass 0} {$pass < 6} {incr pass} {
        set changed 0
        dict for {drop registers} $region_registers {
            set gap  [expr {$target - [latest_arrival $registers]}]
            set last [expr {[dict exists $added $drop] ? [lindex [dict get $added $drop] end] : ""}]
            if {$gap < -0.05 && $last ne ""} {
                lassign $last cell step
                if {$step == 0} {
                    continue
                }
                incr step -1
                replace_cell $cell [lindex $region_ladder $step]
                dict set added $drop [lreplace [dict get $added $drop] end end [list $cell $step]]
                incr changed
            } elseif {$gap > $region_tolerance} {
                dict lappend added $drop [insert_delay_cell $drop $gap $region_ladder $region_ladder_delays clock_region_delay]
                incr changed
            }
        }
        estimate_parasitics -placement
        if {!$changed} {
            break
        }
    }
    set latest [lmap registers [dict values $region_registers] {latest_arrival $registers}]
    utl::info FLW 965 [format "%d delay cells on %d regions, latest register of each %.3f to %.3f ns." \
        [llength [concat {*}[dict values $added]]] [dict size $region_registers] \
        [tcl::mathfunc::min {*}$latest] [tcl::mathfunc::max {*}$latest]]
}

# -----------------------------------------------------------------------------
# Leaf groups balanced with delay cells
# -----------------------------------------------------------------------------

# Registers behind one gate spread by up to 0.76 ns at the slow corner, and
# nearly all of it comes from the last levels above the leaf buffers, whose
# wires differ in length. Each group of leaves gets a delay cell ahead of
# its buffer until its latest register is within 0.08 ns of the clock's
# latest. A group is the parent net when it drives only leaf buffers, else
# the single leaf. A clock on a trunk is left out: its region trees spread
# by 0.36 ns at most, and the cells overshot there, to 0.49 ns of skew.
set ladder        $::delay_ladder
set ladder_delays $::delay_ladder_delays
set tolerance     0.08

foreach clock [all_clocks] {
    if {[get_full_name $clock] in $::clock_trunk_clocks} {
        continue
    }
    set groups [leaf_groups $clock]
    if {[dict size $groups] < 2} {
        continue
    }
    set target [tcl::mathfunc::max {*}[lmap head [dict keys $groups] {latest_arrival [dict get $groups $head]}]]

    set added {}
    dict for {head registers} $groups {
        set gap [expr {$target - [latest_arrival $registers]}]
        if {$gap <= $tolerance} {
            continue
        }
        dict set added $head [concat [insert_delay_cell $head $gap $ladder $ladder_delays clock_delay] 0]
    }

    # Each cell moves a step at a time toward the target, and once it has
    # overshot and stepped back it stays, so that no cell swings between two.
    for {set pass 0} {$pass < 6} {incr pass} {
        estimate_parasitics -placement
        set changed 0
        dict for {head entry} $added {
            lassign $entry cell step settled
            set arrival [latest_arrival [dict get $groups $head]]
            if {$arrival > $target + 0.03 && $step > 0} {
                incr step -1
                set settled 1
            } elseif {!$settled && $target - $arrival > $tolerance && $step < [llength $ladder] - 1} {
                incr step
            } else {
                continue
            }
            replace_cell $cell [lindex $ladder $step]
            dict set added $head [list $cell $step $settled]
            incr changed
        }
        if {!$changed} {
            break
        }
    }
    estimate_parasitics -placement
    set arrivals [lmap head [dict keys $groups] {latest_arrival [dict get $groups $head]}]
    utl::info FLW 964 [format "%s: %d delay cells on %d leaf groups, latest register of each %.3f to %.3f ns." \
        [get_full_name $clock] [dict size $added] [dict size $groups] [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals]]
}
source $::env(FLOW_DIR)/pre_legalize.tcl
detailed_placement

# -----------------------------------------------------------------------------
# Port budgets and repair
# -----------------------------------------------------------------------------

# at_mean_arrival adds each port's reference pin only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

repair_timing_helper
source $::env(FLOW_DIR)/pre_legalize.tcl
detailed_placement
check_placement -verbose
global_connect

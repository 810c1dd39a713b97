# -----------------------------------------------------------------------------
# clock_procs.tcl : clock tree walks, sink groups and delay cells
# -----------------------------------------------------------------------------

proc is_buffer {cell} {
    set library [get_lib_cells -quiet -of_objects $cell]
    return [expr {$library ni {"" NULL} && [get_property $library is_buffer]}]
}

proc output_net {cell} {
    return [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# Dummy loads of the tree builder are buffers with the output left open.
proc feeds_buffer {pin} {
    set cell [get_cells -of_objects $pin]
    return [expr {[is_buffer $cell] && [output_net $cell] ni {"" NULL}}]
}

proc driver_cell {net} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $driver] ? [get_cells -of_objects $driver] : ""}]
}

# Nets of the tree below a net, each with the register clock pins on it.
# With gates set, the walk goes through clock gates and records each
# branch under the gate's name ("" ahead of every gate).
proc clock_tree_nets {net {through_gates 0} {branch ""}} {
    set result {}
    set queue  [list [list $net $branch]]
    set seen   {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net branch
        set queue [lrange $queue 1 end]
        set name  [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set registers {}
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell  [get_cells -of_objects $pin]
            set gated [get_pins -quiet -of_objects $cell -filter "lib_pin_name == GCLK"]
            if {[is_buffer $cell]} {
                set next [output_net $cell]
                if {$next ni {"" NULL}} {
                    lappend queue [list $next $branch]
                }
            } elseif {$through_gates && [llength $gated]} {
                lappend queue [list [get_nets -of_objects $gated] [get_full_name $cell]]
            } elseif {[get_property $pin is_register_clock]} {
                lappend registers $pin
            }
        }
        lappend result [list $net $branch $registers]
    }
    return $result
}

proc latest_arrival {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

proc median_arrival {pins} {
    set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Puts the ladder's cell for a gap ahead of a buffer, on the buffer's own
# place, and returns the new cell and its step: the last step whose delay the
# gap reaches, counted from the second.
proc insert_delay_cell {head gap ladder delays name} {
    set step 0
    foreach delay [lrange $delays 1 end] {
        if {$gap >= $delay} {
            incr step
        }
    }
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set input [get_pins -of_objects [get_cells $head] -filter "direction == input"]
    lassign [[sta::sta_to_db_inst [get_cells $head]] getLocation] x y
    insert_buffer -load_pins $input -buffer_cell [lindex $ladder $step] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name
    return [list [driver_cell [get_nets -of_objects $input]] $step]
}

# Delay cells for a gap ahead of a tree buffer, with their delays at the
# slow corner.
set ::delay_ladder {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
                    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
                    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
set ::delay_ladder_delays {0.20 0.25 0.30 0.35 0.50 0.60 0.75 1.00}

# Leaf nets of a clock, each with the register clock pins on it: nets with
# registers whose driver is a buffer.
proc clock_leaves {clock} {
    set block [ord::get_db_block]
    set root [get_nets [[[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet] getName]]
    set leaves {}
    foreach entry [clock_tree_nets $root 1] {
        lassign $entry net branch registers
        set driver [driver_cell $net]
        if {[llength $registers] && $driver ne "" && [is_buffer $driver]} {
            dict set leaves [get_full_name $net] $registers
        }
    }
    return $leaves
}

# Leaf groups of a clock: the head buffer of each group, with the register
# clock pins behind it. A group is the parent net when it drives only leaf
# buffers, else the single leaf.
proc leaf_groups {clock} {
    set leaves [clock_leaves $clock]
    set groups {}
    dict for {name registers} $leaves {
        set leaf_buffer   [driver_cell [get_nets $name]]
        set parent        [get_nets -of_objects [get_pins -of_objects $leaf_buffer -filter "direction == input"]]
        set parent_buffer [driver_cell $parent]
        set whole [expr {$parent_buffer ne "" && [is_buffer $parent_buffer]}]
        foreach pin [get_pins -quiet -of_objects $parent -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[is_buffer $cell] && [output_net $cell] ni {"" NULL}
                && ![dict exists $leaves [get_full_name [output_net $cell]]]} {
                set whole 0
            }
        }
        set head [expr {$whole ? $parent_buffer : $leaf_buffer}]
        dict lappend groups [get_full_name $head] {*}$registers
    }
    return $groups
}

# -----------------------------------------------------------------------------
# Placement of new clock buffers
# -----------------------------------------------------------------------------

# Macro boxes, in database units
proc clock_macro_boxes {} {
    if {![info exists ::clock_macro_boxes]} {
        set ::clock_macro_boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend ::clock_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $::clock_macro_boxes
}

# A point inside a macro, widened by margin, moves to the nearest side, and
# every point is kept margin inside the core.
proc clear_of_macros {x y margin} {
    foreach box [clock_macro_boxes] {
        lassign $box left bottom right top
        lassign [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] \
                      [expr {$top + $margin}]] left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                            [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    return [list $x $y]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cuts nodes {x y iterm} in two until each group holds at most fanout nodes
# within span. With separate set, nodes on two sides of a macro are parted
# first, since no wire below met5 crosses one. Otherwise the cut is at the
# middle of the longer side of their box.
proc node_groups {nodes fanout span separate} {
    set xs     [lmap node $nodes {lindex $node 0}]
    set ys     [lmap node $nodes {lindex $node 1}]
    set left   [tcl::mathfunc::min {*}$xs]
    set right  [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top    [tcl::mathfunc::max {*}$ys]
    if {[llength $nodes] == 1} {
        return [list $nodes]
    }
    set axis ""
    if {$separate} {
        foreach box [clock_macro_boxes] {
            lassign $box macro_left macro_bottom macro_right macro_top
            if {$bottom < $macro_bottom && $top > $macro_top && $left < $macro_right && $right > $macro_left} {
                lassign [list 1 $macro_bottom] axis cut
                break
            }
            if {$left < $macro_left && $right > $macro_right && $bottom < $macro_top && $top > $macro_bottom} {
                lassign [list 0 $macro_left] axis cut
                break
            }
        }
    }
    if {$axis eq ""} {
        if {[llength $nodes] <= $fanout && max($right - $left, $top - $bottom) <= $span} {
            return [list $nodes]
        }
        set axis [expr {$right - $left >= $top - $bottom ? 0 : 1}]
        set cut  [expr {$axis ? ($bottom + $top) / 2 : ($left + $right) / 2}]
    }
    set low  {}
    set high {}
    foreach node $nodes {
        if {[lindex $node $axis] <= $cut} {
            lappend low $node
        } else {
            lappend high $node
        }
    }
    if {![llength $low] || ![llength $high]} {
        set sorted [lsort -integer -index $axis $nodes]
        set half   [expr {[llength $sorted] / 2}]
        set low    [lrange $sorted 0 [expr {$half - 1}]]
        set high   [lrange $sorted $half end]
    }
    return [concat [node_groups $low $fanout $span $separate] [node_groups $high $fanout $span $separate]]
}

# Splits a clock net until no load lies more than reach (database units)
# from its driver. A repeater goes on the line toward the furthest load,
# a whole number of reaches from the driver, and takes every load nearer to
# that load than to the driver. Returns the number of repeaters.
proc split_clock_net {net reach master} {
    set block  [ord::get_db_block]
    set margin [expr {5 * [$block getDbUnitsPerMicron]}]
    set added  0
    set queue  [list $net]
    while {[llength $queue] && $added < 100} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [inst_centre [$driver getInst]] driver_x driver_y
        while {$added < 100} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lassign [inst_centre [$iterm getInst]] x y
                    lappend loads [list $x $y $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
                }
            }
            set furthest [lindex [lsort -integer -decreasing -index 3 $loads] 0]
            if {![llength $loads] || [lindex $furthest 3] <= $reach} {
                break
            }
            lassign $furthest far_x far_y iterm length
            set steps [expr {int(ceil(double($length) / $reach))}]
            set x [expr {$driver_x + ($far_x - $driver_x) / $steps}]
            set y [expr {$driver_y + ($far_y - $driver_y) / $steps}]
            lassign [clear_of_macros $x $y $margin] x y

            set index [incr ::clock_repeater_count]
            while {[$block findInst clkbuf_repeater_$index] ne "NULL" || [$block findNet clknet_repeater_$index] ne "NULL"} {
                set index [incr ::clock_repeater_count]
            }
            set inst [odb::dbInst_create $block $master clkbuf_repeater_$index]
            set next [odb::dbNet_create $block clknet_repeater_$index]
            $next setSigType CLOCK
            foreach load $loads {
                lassign $load x_load y_load iterm distance
                if {abs($x_load - $far_x) + abs($y_load - $far_y) < $distance} {
                    $iterm disconnect
                    $iterm connect $next
                }
            }
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $next
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            lappend queue $next
            incr added
        }
    }
    return $added
}

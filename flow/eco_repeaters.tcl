# -----------------------------------------------------------------------------
# eco_repeaters.tcl : repeaters halfway along routed nets over the slew limit
# -----------------------------------------------------------------------------
#
# Sourced by eco.tcl on the routed layout, with its extracted parasitics read,
# before the repair. repair_design sees a slew violation through the SPEF but
# rebuffers the net on a Steiner estimate of its wire, which runs straight
# over the SRAMs. A net from the spine to a channel between macro rows is
# routed round the macro instead: on R29's base layout main_view/bank1/net889
# spans 440 um from its clkbuf_16 wire buffer to one nand2_1, but its route is
# 2,216 um long and carries 0.444 pF, and sign-off read 1.31 ns at the load
# against the limit of 0.75 ns (flow extraction 1.05 ns). The same holds for
# the other slew misses of that sign-off with long routes (1,155 to 2,154 um
# against half-perimeters of 288 to 1,561 um). repair_design left each as it
# was, since the estimate showed no violation to mend.
#
# Each such net gets one repeater at the midpoint, by routed length, of the
# path from its driver to its farthest load, placed on the route itself and
# driving the loads whose routed paths pass that point. A clock net gets a
# clock buffer; its latency change is timed by the repair that follows.
#
# Selection: a slew at a load or at the driver above the limit less
# margin (sign-off's extraction read these nets 20 to 25% above the flow's:
# 1.31 against 1.05 ns on net889), and a routed length of at least
# min_length. A shorter routed net that the repair leaves over the round's
# target has its driver upsized after the repair (eco_repeaters::upsize).

namespace eval eco_repeaters {
    variable limit      0.75
    variable margin     0.12
    variable min_length 300.0
    variable signal_cell sky130_fd_sc_hd__buf_16
    variable clock_cell  sky130_fd_sc_hd__clkbuf_16
    variable serial      0
}

# The routed wire of a net as axis-aligned segments {x1 y1 x2 y2} in DBU
proc eco_repeaters::segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set segments {}
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$itr getNextPath $path]} {
        set point [$path cget -point]
        set x [$point getX]
        set y [$point getY]
        while {[$itr getNextShape $shape]} {
            set point [$shape cget -point]
            set nx [$point getX]
            set ny [$point getY]
            if {$nx != $x || $ny != $y} {
                if {$nx != $x && $ny != $y} {
                    utl::error FLW 1003 "ECO repeaters: a diagonal segment on [$net getName] ($x $y to $nx $ny)."
                }
                lappend segments [list $x $y $nx $ny]
            }
            set x $nx
            set y $ny
        }
    }
    return $segments
}

# A graph of the route: nodes are the segments' ends, and every segment is
# split where another one ends on it, so that T-junctions connect.
proc eco_repeaters::graph {segments} {
    set points {}
    foreach segment $segments {
        lassign $segment x1 y1 x2 y2
        dict set points "$x1 $y1" 1
        dict set points "$x2 $y2" 1
    }
    set edges {}
    foreach segment $segments {
        lassign $segment x1 y1 x2 y2
        set on [list [list $x1 $y1] [list $x2 $y2]]
        foreach point [dict keys $points] {
            lassign $point x y
            if {$x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2)} {
                lappend on [list $x $y]
            } elseif {$y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2)} {
                lappend on [list $x $y]
            }
        }
        if {$x1 == $x2} {
            set on [lsort -integer -index 1 $on]
        } else {
            set on [lsort -integer -index 0 $on]
        }
        for {set i 1} {$i < [llength $on]} {incr i} {
            set a [lindex $on [expr {$i - 1}]]
            set b [lindex $on $i]
            set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
            if {$length > 0} {
                dict lappend edges [join $a " "] [list [join $b " "] $length]
                dict lappend edges [join $b " "] [list [join $a " "] $length]
            }
        }
    }
    return $edges
}

# A pin's node: every route node on the pin's shapes (its box grown by
# 0.1 um) is joined to it at no length, since the pin conducts between the
# points where wires reach it; a pin that no node reaches is joined to the
# nearest node, at the distance between them.
proc eco_repeaters::attach_pin {edges_name iterm} {
    upvar 1 $edges_name edges
    set box [$iterm getBBox]
    set grow 100
    set pin "pin [$iterm getId]"
    set best ""
    set best_distance 0
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set joined 0
    foreach node [dict keys $edges] {
        if {[string match pin* $node]} {
            continue
        }
        lassign $node x y
        if {$x >= [$box xMin] - $grow && $x <= [$box xMax] + $grow && $y >= [$box yMin] - $grow && $y <= [$box yMax] + $grow} {
            dict lappend edges $pin [list $node 0]
            dict lappend edges $node [list $pin 0]
            incr joined
        }
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $node
            set best_distance $distance
        }
    }
    if {!$joined && $best ne ""} {
        dict lappend edges $pin [list $best $best_distance]
        dict lappend edges $best [list $pin $best_distance]
    }
    return $pin
}

# Wires of one net that overlap without sharing an end point (ends within
# 0.3 um of each other, inside the wires' widths) are joined at no length.
proc eco_repeaters::join_close {edges_name} {
    upvar 1 $edges_name edges
    set close 300
    set nodes [lsort -integer -index 0 [dict keys $edges]]
    set count [llength $nodes]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $nodes $i] xi yi
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $nodes $j] xj yj
            if {$xj - $xi > $close} {
                break
            }
            if {abs($yj - $yi) <= $close} {
                set a [lindex $nodes $i]
                set b [lindex $nodes $j]
                dict lappend edges $a [list $b 0]
                dict lappend edges $b [list $a 0]
            }
        }
    }
}

# Shortest routed distances from one node (Dijkstra), with predecessors
proc eco_repeaters::distances {edges source} {
    set distance [dict create $source 0]
    set previous [dict create]
    set open [dict create $source 0]
    set done [dict create]
    while {[dict size $open]} {
        set node ""
        dict for {candidate d} $open {
            if {$node eq "" || $d < $best} {
                set node $candidate
                set best $d
            }
        }
        dict unset open $node
        dict set done $node 1
        foreach edge [dict get $edges $node] {
            lassign $edge next length
            if {[dict exists $done $next]} {
                continue
            }
            set d [expr {$best + $length}]
            if {![dict exists $distance $next] || $d < [dict get $distance $next]} {
                dict set distance $next $d
                dict set previous $next $node
                dict set open $next $d
            }
        }
    }
    return [list $distance $previous]
}

proc eco_repeaters::inside_block {block x y} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

# One repeater for a net: returns the number inserted (0 or 1)
proc eco_repeaters::repair_net {block net} {
    variable signal_cell
    variable clock_cell
    set segments [segments $net]
    set length 0
    foreach segment $segments {
        lassign $segment x1 y1 x2 y2
        set length [expr {$length + abs($x1 - $x2) + abs($y1 - $y2)}]
    }
    set edges [graph $segments]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        utl::warn FLW 1004 "ECO repeaters: [$net getName] has no driver or no load among its cell pins; left as it is."
        return 0
    }
    join_close edges
    set source [attach_pin edges $driver]
    set load_node {}
    foreach iterm $loads {
        dict set load_node $iterm [attach_pin edges $iterm]
    }
    lassign [distances $edges $source] distance previous
    set far_load ""
    set far 0
    foreach iterm $loads {
        set node [dict get $load_node $iterm]
        if {![dict exists $distance $node]} {
            utl::warn FLW 1005 "ECO repeaters: [$net getName] has a load off its driver's connected route; left as it is."
            return 0
        }
        if {[dict get $distance $node] > $far} {
            set far [dict get $distance $node]
            set far_load $iterm
        }
    }
    # Path from the farthest load back to the driver
    set path [list [dict get $load_node $far_load]]
    while {[lindex $path end] ne $source} {
        lappend path [dict get $previous [lindex $path end]]
    }
    set path [lreverse $path]
    # The first point at or beyond half the distance that lies outside the
    # macros, then the loads whose routed paths pass the segment's far end
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set half [expr {$far / 2.0}]
    set location ""
    for {set i 1} {$i < [llength $path]} {incr i} {
        set a [lindex $path [expr {$i - 1}]]
        set b [lindex $path $i]
        set da [dict get $distance $a]
        set db [dict get $distance $b]
        if {$db < $half || [string match pin* $a] || [string match pin* $b]} {
            continue
        }
        lassign $a ax ay
        lassign $b bx by
        set step [expr {$db - $da}]
        for {set t [expr {max(0.0, ($half - $da) / $step)}]} {$t <= 1.0} {set t [expr {$t + 5.0 * $dbu / $step}]} {
            set x [expr {round($ax + ($bx - $ax) * $t)}]
            set y [expr {round($ay + ($by - $ay) * $t)}]
            if {![inside_block $block $x $y]} {
                set location [list $x $y]
                set cut $b
                break
            }
        }
        if {$location ne ""} {
            break
        }
    }
    if {$location eq ""} {
        utl::warn FLW 1006 "ECO repeaters: no point outside the macros on the far half of [$net getName]'s route; left as it is."
        return 0
    }
    set moved {}
    foreach iterm $loads {
        set node [dict get $load_node $iterm]
        while {$node ne $source && $node ne $cut} {
            set node [dict get $previous $node]
        }
        if {$node eq $cut} {
            lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {[$net getSigType] eq "CLOCK"} {
        set cell $clock_cell
    } else {
        set cell $signal_cell
    }
    lassign $location x y
    set name [$net getName]
    variable serial
    incr serial
    insert_buffer -buffer_cell $cell -net $name -load_pins [get_pins $moved] \
        -buffer_name eco_repeater_$serial -net_name eco_repeater_net_$serial -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    utl::info FLW 1007 [format "ECO repeater %s on %s: route %.0f um, driver to farthest load %.0f um, at (%.1f, %.1f), %d of %d loads." \
        $cell $name [expr {$length / double($dbu)}] [expr {$far / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [llength $moved] [llength $loads]]
    return 1
}

# A shorter net over the limit has a driver too weak for it, which the repair
# left alone on R29's base layout: a delay cell of the clock balance
# (clock_ungated_delay2444, clkdlybuf4s50_1) drives 250 um to two clock
# buffers at 0.97 ns at sign-off (the repair does not touch clock nets), and
# an o21ai_0 (main_view/cic_i/_3854_) drives 14.6 fF over 27 um at 0.85 ns
# in both extractions, an o21ai_0 from global route to the end. The driver
# takes the next drive strength of its own cell family, which for a delay
# cell keeps its delay close to the balance's choice.
proc eco_repeaters::upsize_driver {net worst length} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        utl::warn FLW 1011 "ECO repeaters: net [$net getName] has no cell driver; left as it is."
        return 0
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(.*_)([0-9]+)$} $master -> family strength]} {
        utl::warn FLW 1012 "ECO repeaters: driver [$driver getName] ($master) has no drive strength in its name; left as it is."
        return 0
    }
    set stronger ""
    foreach cell [get_lib_cells -quiet ${family}*] {
        set name [get_name $cell]
        if {[regexp "^${family}(\[0-9\]+)\$" $name -> other] && $other > $strength
            && ($stronger eq "" || $other < [lindex $stronger 1])} {
            set stronger [list $name $other]
        }
    }
    if {$stronger eq ""} {
        utl::warn FLW 1013 "ECO repeaters: driver [$driver getName] ($master) has no stronger cell in its family; left as it is."
        return 0
    }
    replace_cell [$driver getName] [lindex $stronger 0]
    utl::info FLW 1014 [format "ECO repeaters: net %s at %.3f ns with a route of %.0f um, driver %s from %s to %s." \
        [$net getName] $worst $length [$driver getName] $master [lindex $stronger 0]]
    return 1
}

# The worst slew at a net's cell pins, macros aside, in ns
proc eco_repeaters::worst_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# A net's routed length in DBU
proc eco_repeaters::route_length {net} {
    set length 0
    foreach segment [segments $net] {
        lassign $segment x1 y1 x2 y2
        set length [expr {$length + abs($x1 - $x2) + abs($y1 - $y2)}]
    }
    return $length
}

# Routed signal and clock nets
proc eco_repeaters::routed_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend nets $net
        }
    }
    return $nets
}

# Repeaters on the nets over the limit less the margin whose routes are at
# least min_length long. Runs ahead of the repair, on the extracted routes.
proc eco_repeaters::insert {} {
    variable limit
    variable margin
    variable min_length
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set threshold [expr {$limit * (1.0 - $margin)}]
    set candidates {}
    foreach net [routed_nets $block] {
        set worst [worst_slew $net]
        if {$worst > $threshold && [route_length $net] >= $min_length * $dbu} {
            lappend candidates [list $net $worst]
        }
    }
    set inserted 0
    foreach candidate $candidates {
        lassign $candidate net worst
        utl::info FLW 1009 [format "ECO repeaters: %s at %.3f ns." [$net getName] $worst]
        incr inserted [repair_net $block $net]
    }
    utl::info FLW 1010 "ECO repeaters: [llength $candidates] nets over [format %.3f $threshold] ns with routes of at least [format %.0f $min_length] um, $inserted repeaters."
    return $inserted
}

# Drivers of the shorter routed nets that are still over the threshold (ns)
# after the repair. Runs after repair_design, so that a driver is upsized
# only where the repair left its net over the round's target: run R30's
# first round upsized 56 drivers ahead of the repair, which itself resizes
# the drivers of the nets that it sees over the target, and routed 412 nets
# again against 127 in R29's first round; its route stood at 854 violations
# after seven rounds. The nets that the repair made or changed have no
# routes yet and are left to it.
proc eco_repeaters::upsize {threshold} {
    variable min_length
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set upsized 0
    set over 0
    foreach net [routed_nets $block] {
        set worst [worst_slew $net]
        if {$worst <= $threshold} {
            continue
        }
        set length [route_length $net]
        if {$length >= $min_length * $dbu} {
            continue
        }
        incr over
        incr upsized [upsize_driver $net $worst [expr {$length / double($dbu)}]]
    }
    utl::info FLW 1015 "ECO repeaters: $over shorter routed nets over [format %.3f $threshold] ns after the repair, $upsized drivers upsized."
    return $upsized
}

# Dummy loads of the tree builder (a cell on a clock net whose output is
# open) that lie more than reach_um from their net's driver are taken out.
# The leaf split of the tree stage (post_cts.tcl) moves registers, not
# dummy loads, so a split leaf can keep its dummy load where its far sinks
# were: on R31's base global routes clkload7 (clkinv_8) hangs 525 um from
# clkbuf_leaf_41_clk_core_regs, whose two registers beside the buffer read
# 0.181 ns of clock slew at tt against sign-off's 0.150 ns, the only clock
# pins over 0.140 ns there (R29's sign-off read 2,154 um of route on that
# net). The net, now smaller, is routed again with the others.
proc eco_repeaters::far_dummy_loads {reach_um} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set removed 0
    foreach inst [$block getInsts] {
        set output ""
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            } elseif {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        if {$output eq "" || $input eq "" || [$output getNet] ne "NULL"} {
            continue
        }
        set net [$input getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        set box [$inst getBBox]
        set other [$driver getBBox]
        set distance [expr {double(abs([$box xMin] - [$other xMin]) + abs([$box yMin] - [$other yMin])) / $dbu}]
        if {$distance <= $reach_um} {
            continue
        }
        utl::info FLW 1016 [format "ECO: dummy load %s (%s) on %s, %.0f um from %s, taken out." [$inst getName] \
            [[$inst getMaster] getName] [$net getName] $distance [$driver getName]]
        $input disconnect
        odb::dbInst_destroy $inst
        incr removed
    }
    return $removed
}

# -----------------------------------------------------------------------------
# clock_upper.tcl : clock tree levels rebuilt above the leaves
# -----------------------------------------------------------------------------

# The tree builder places the upper buffers of clk_core's trees far from
# their loads. On R25's base layout one level-2 buffer of the register tree
# stood at x = 1,504 um and drove 19 leaf buffers at x = 2,544 to 2,976 um,
# and another drove 14 leaves from x = 5 to 1,906 um, over the capacitance
# limit and with 1.0 to 1.1 ns of slew at the leaves at the slow corner on
# the global routes. Behind the main view's gate, one level-5 buffer stood
# under hist_memory0 at (1,564, 544) and drove five leaves in the spine at
# x = 1,071 to 1,229 um. Moving only such buffers to their loads made the
# nets above them long instead. So the leaf buffers stay where they are, and
# every level between them and each tree's root is built anew from their
# locations: the ungated register tree from the clock port, and the tree
# below each clock gate, which keeps its gate and the SRAM clock pins on its
# leaves. Needs clock_procs.tcl.

set upper_clocks  {clk_core}
set upper_buffer  sky130_fd_sc_hd__clkbuf_16
set upper_fanout  8
set upper_span    500
set upper_margin  5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set master [[ord::get_db] findMaster $upper_buffer]

foreach clock_name $upper_clocks {
    set clock [get_clocks -quiet $clock_name]
    if {![llength $clock]} {
        continue
    }
    set port_net [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]

    # -------------------------------------------------------------------------
    # Tree walk
    # -------------------------------------------------------------------------

    # Through buffers only, from the port and from each gate's output, so
    # that each tree stops at the gates below it. Each net records its
    # parent net, its buffers, its dummy loads (an open output) and whether
    # register clock pins or other loads hang on it.
    set parent    {}
    set children  {}
    set dummies   {}
    set registers {}
    set others    {}
    set starts    [list $port_net]
    set queue     [list $port_net]
    dict set parent [$port_net getName] ""
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set name  [$net getName]
        dict set children $name {}
        dict set dummies  $name {}
        foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
            set cell    [get_cells -of_objects $pin]
            set library [get_lib_cells -quiet -of_objects $cell]
            set output  [output_net $cell]
            set gated   [get_pins -quiet -of_objects $cell -filter "lib_pin_name == GCLK"]
            if {$library ni {"" NULL} && ([get_property $library is_buffer] || [get_property $library is_inverter])
                && $output in {"" NULL}} {
                dict lappend dummies $name [sta::sta_to_db_inst $cell]
            } elseif {[is_buffer $cell]} {
                set next [sta::sta_to_db_net $output]
                dict set parent [$next getName] $name
                dict lappend children $name [$next getName]
                lappend queue $next
            } elseif {[llength $gated] && [get_nets -quiet -of_objects $gated] ni {"" NULL}} {
                set next [sta::sta_to_db_net [get_nets -of_objects $gated]]
                dict set parent [$next getName] ""
                lappend starts $next
                lappend queue  $next
                dict set others $name 1
            } elseif {[get_property $pin is_register_clock]} {
                dict set registers $name 1
            } else {
                dict set others $name 1
            }
        }
    }

    foreach start $starts {

        # Leaves below this start and the deepest net above all of them
        set leaves {}
        foreach leaf [dict keys $registers] {
            set name $leaf
            while {[dict get $parent $name] ne ""} {
                set name [dict get $parent $name]
            }
            if {$name eq [$start getName]} {
                lappend leaves $leaf
            }
        }
        set counts {}
        foreach leaf $leaves {
            for {set name [dict get $parent $leaf]} {$name ne ""} {set name [dict get $parent $name]} {
                dict incr counts $name
            }
        }
        set common ""
        if {[llength $leaves] > 1} {
            for {set name [dict get $parent [lindex $leaves 0]]} {$name ne ""} {set name [dict get $parent $name]} {
                if {[dict get $counts $name] == [llength $leaves]} {
                    set common $name
                    break
                }
            }
        }
        if {$common eq ""} {
            utl::warn FLW 980 "[$start getName]: no tree above [llength $leaves] leaves, left as it is."
            continue
        }

        # A leaf's sink is its buffer, or the first of the delay cells ahead
        # of it: buffers with one load that stand on the leaf's place.
        set sinks {}
        set upper {}
        foreach leaf $leaves {
            set name $leaf
            while {[dict get $parent $name] ne $common && [llength [dict get $children [dict get $parent $name]]] == 1} {
                lassign [[[[$block findNet $name] getFirstOutput] getInst] getLocation] x y
                lassign [[[[$block findNet [dict get $parent $name]] getFirstOutput] getInst] getLocation] parent_x parent_y
                if {abs($x - $parent_x) + abs($y - $parent_y) > 20 * $dbu} {
                    break
                }
                set name [dict get $parent $name]
            }
            lappend sinks $name
            for {set name [dict get $parent $name]} {$name ne $common} {set name [dict get $parent $name]} {
                dict set upper $name 1
            }
        }
        set blocked [lmap name [concat [dict keys $upper] $common] {
            expr {[dict exists $others $name] || [dict exists $registers $name] ? $name : [continue]}}]
        if {[llength $blocked]} {
            utl::warn FLW 981 "[$start getName]: other loads on the upper levels ([lindex $blocked 0]), left as they are."
            continue
        }
        set tree_name [regsub {^clknet_[0-9_]+} $common {}]

        # ---------------------------------------------------------------------
        # Old upper levels out
        # ---------------------------------------------------------------------

        set nodes {}
        foreach name $sinks {
            set inst [[[$block findNet $name] getFirstOutput] getInst]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set input $iterm
                }
            }
            $input disconnect
            set box [$inst getBBox]
            lappend nodes [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $input]
        }
        foreach name [dict keys $upper] {
            set net [$block findNet $name]
            odb::dbInst_destroy [[$net getFirstOutput] getInst]
            foreach inst [dict get $dummies $name] {
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $net
        }
        foreach inst [dict get $dummies $common] {
            odb::dbInst_destroy $inst
        }

        # ---------------------------------------------------------------------
        # New levels
        # ---------------------------------------------------------------------

        # A group's buffer stands at its members' mean, moved out of any
        # macro to the nearest side. The span stays at 500 um on every
        # level, since groups of 1,000 um needed repeaters inside them.
        # Nodes that no longer group are parted by count alone, and the long
        # nets that this leaves are split by repeaters in post_cts.tcl. Only
        # the leaves are kept apart across macros: above them, a group left
        # apart stayed apart up to the top.
        set level  1
        set span   [expr {$upper_span * $dbu}]
        set margin [expr {$upper_margin * $dbu}]
        set placed 0
        while {[llength $nodes] > 1} {
            set groups [node_groups $nodes $upper_fanout $span [expr {$level == 1}]]
            if {[llength $groups] == [llength $nodes]} {
                set groups [node_groups $nodes $upper_fanout inf 0]
            }

            # A group of one gets no buffer, since such buffers only added
            # delay on R25's layout. It joins the group with the nearest mean
            # within the span, so that most leaves have the same number of
            # levels above them: a node that went up a level alone reached
            # its registers 2 ns before the rest. Joined from further, the
            # far west leaves were reached by a detour of 2,000 um, so a
            # node without a group in reach goes up a level as it is.
            set merged {}
            set single {}
            foreach group $groups {
                if {[llength $group] == 1} {
                    lappend single [lindex $group 0]
                } else {
                    lappend merged $group
                }
            }
            foreach node $single {
                set best ""
                set index 0
                foreach group $merged {
                    set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group]}]
                    set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
                    set length [expr {abs($x - [lindex $node 0]) + abs($y - [lindex $node 1])}]
                    if {$best eq "" || $length < $shortest} {
                        lassign [list $index $length] best shortest
                    }
                    incr index
                }
                if {$best ne "" && $shortest <= $span} {
                    lset merged $best [concat [lindex $merged $best] [list $node]]
                } else {
                    lappend merged [list $node]
                }
            }
            set groups $merged

            set next  {}
            set index 0
            foreach group $groups {
                if {[llength $group] == 1} {
                    lappend next [lindex $group 0]
                    continue
                }
                set x [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / [llength $group]}]
                set y [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / [llength $group]}]
                lassign [clear_of_macros $x $y $margin] x y

                set inst [odb::dbInst_create $block $master clkbuf_upper_${level}_${index}_$tree_name]
                set net  [odb::dbNet_create $block clknet_upper_${level}_${index}_$tree_name]
                $net setSigType CLOCK
                [$inst findITerm X] connect $net
                foreach node $group {
                    [lindex $node 2] connect $net
                }
                $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
                $inst setPlacementStatus PLACED
                lappend next [list $x $y [$inst findITerm A]]
                incr index
            }
            utl::info FLW 982 [format "%s level %d: %d buffers for %d loads within %.0f um." $tree_name $level \
                $index [llength $nodes] [expr {double($span) / $dbu}]]
            incr placed $index
            set nodes $next
            incr level
        }
        [lindex $nodes 0 2] connect [$block findNet $common]
        utl::info FLW 983 "$tree_name: [dict size $upper] upper buffers replaced by $placed on [expr {$level - 1}] levels for [llength $sinks] leaves."
    }
}

source $::env(FLOW_DIR)/pre_legalize.tcl
detailed_placement
estimate_parasitics -placement

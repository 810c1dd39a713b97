# -----------------------------------------------------------------------------
# pre_cts.tcl : SRAM pins set aside, trunk and regions
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/pre_legalize.tcl
source $::env(FLOW_DIR)/clock_procs.tcl

# The tree builder puts macro clock pins on a shallow tree of their own and
# pads it with delay buffers to meet the registers, which clocked the SRAMs up
# to 0.9 ns after the registers that drive their address pins (run R6). The
# pins are taken off here and hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net  [$iterm getNet]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set pin  [get_pins -quiet $name]
        if {$net eq "NULL" || ![llength $pin] || ![get_property $pin is_register_clock]} {
            continue
        }
        lappend ::sram_clock_pins [list $name [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 960 "Took [llength $::sram_clock_pins] SRAM clock pins off their nets."

# -----------------------------------------------------------------------------
# Clock trunk and regions
# -----------------------------------------------------------------------------

# A gated clock whose sinks span more than trunk_reach gets a trunk of clock
# buffers from its port along the spine, and its sinks are split into regions
# by half macro column and by side of the spine. Every region has a root of
# its own: a copy of the clock gate for gated sinks, a buffer for the rest.
# From one gate in the middle, the tree builder's binary tree took six levels
# of clkbuf_16 and 3.4 ns at the slow corner to cover the die. It now works
# below the roots only.
set ::clock_drop_buffers {}
set ::clock_trunk_clocks {}
if {!$::env(CLOCK_TRUNK)} {
    utl::info FLW 973 "Clock trunk off (CLOCK_TRUNK = 0): the tree builder takes each clock from its port."
    return
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $::env(RESULTS_DIR)/2_0_outline.tcl

set trunk_reach    1000
set trunk_spacing  [expr {$::env(CLOCK_TRUNK_SPACING) * $dbu}]
set trunk_buffer   sky130_fd_sc_hd__clkbuf_16
set region_minimum 16

# Region edges in x: each macro column cut into equal parts
set macro_width 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_width [expr {max($macro_width, [[$inst getMaster] getWidth])}]
    }
}
set region_edges {}
foreach column {column0 column1 column2 column3} {
    for {set part 0} {$part < $::env(CLOCK_REGION_PARTS)} {incr part} {
        lappend region_edges [expr {round($outline($column) * $dbu) + $part * $macro_width / $::env(CLOCK_REGION_PARTS)}]
    }
}
set region_edges [lrange $region_edges 1 end]

proc clock_region {x y} {
    upvar 1 outline outline dbu dbu region_edges region_edges
    set column 0
    foreach edge $region_edges {
        if {$x >= $edge} {
            incr column
        }
    }
    return "c${column}r[expr {$y >= $outline(spine_bottom) * $dbu}]"
}

proc gated_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "GCLK"} {
            return $iterm
        }
    }
    return ""
}

# Sinks of one net by region: register pins on the net, and SRAM pins set
# aside from it.
proc region_sinks {net} {
    upvar 1 outline outline dbu dbu region_edges region_edges
    set regions {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend regions [clock_region {*}[pin_centre $iterm]] [list iterm $iterm]
        }
    }
    set index 0
    foreach entry $::sram_clock_pins {
        if {[lindex $entry 1] eq [$net getName]} {
            set iterm [[ord::get_db_block] findITerm [lindex $entry 0]]
            dict lappend regions [clock_region {*}[pin_centre $iterm]] [list sram $index]
        }
        incr index
    }
    return $regions
}

proc sink_location {sink} {
    lassign $sink kind item
    if {$kind eq "sram"} {
        set item [[ord::get_db_block] findITerm [lindex $::sram_clock_pins $item 0]]
    }
    return [pin_centre $item]
}

# Regions under region_minimum sinks join the region with the nearest centre.
proc merge_small {regions minimum} {
    set centres {}
    dict for {name sinks} $regions {
        set xs [lmap sink $sinks {lindex [sink_location $sink] 0}]
        set ys [lmap sink $sinks {lindex [sink_location $sink] 1}]
        dict set centres $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                     [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    set large [lmap name [dict keys $regions] {expr {[llength [dict get $regions $name]] >= $minimum ? $name : [continue]}}]
    if {![llength $large]} {
        return [dict create all [concat {*}[dict values $regions]]]
    }
    set result {}
    foreach name $large {
        dict set result $name [dict get $regions $name]
    }
    dict for {name sinks} $regions {
        if {$name in $large} {
            continue
        }
        lassign [dict get $centres $name] x y
        set nearest ""
        foreach other $large {
            lassign [dict get $centres $other] ox oy
            set length [expr {abs($x - $ox) + abs($y - $oy)}]
            if {$nearest eq "" || $length < $distance} {
                set nearest $other
                set distance $length
            }
        }
        dict lappend result $nearest {*}$sinks
    }
    return $result
}

# The root stands on the sink nearest the region's centre, which lies in a
# row whatever the macros around it.
proc region_root_location {sinks} {
    set locations [lmap sink $sinks {sink_location $sink}]
    set x [expr {[tcl::mathop::+ {*}[lmap location $locations {lindex $location 0}]] / [llength $locations]}]
    set y [expr {[tcl::mathop::+ {*}[lmap location $locations {lindex $location 1}]] / [llength $locations]}]
    set best ""
    foreach location $locations {
        set length [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$best eq "" || $length < $distance} {
            set best $location
            set distance $length
        }
    }
    return $best
}

proc move_sinks {sinks net} {
    foreach sink $sinks {
        lassign $sink kind item
        if {$kind eq "iterm"} {
            $item disconnect
            $item connect $net
        } else {
            lset ::sram_clock_pins $item 1 [$net getName]
        }
    }
}

proc place_inst {inst location} {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# -----------------------------------------------------------------------------
# Regions and their roots
# -----------------------------------------------------------------------------

set tree_nets {}
set ::clock_drop_buffers {}
set ::clock_trunk_clocks {}
foreach clock [all_clocks] {
    set bterm [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
    set root  [$bterm getNet]
    set gates {}
    foreach iterm [$root getITerms] {
        if {[gated_output [$iterm getInst]] ne ""} {
            lappend gates [$iterm getInst]
        }
    }
    set xs {}
    foreach iterm [$root getITerms] {
        lappend xs [lindex [pin_centre $iterm] 0]
    }
    foreach entry $::sram_clock_pins {
        lappend xs [lindex [pin_centre [$block findITerm [lindex $entry 0]]] 0]
    }
    if {![llength $gates] || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < $trunk_reach * $dbu} {
        lappend tree_nets [$root getName]
        continue
    }

    lappend ::clock_trunk_clocks [get_full_name $clock]
    set roots {}
    foreach gate $gates {
        set gated_net [[gated_output $gate] getNet]
        set regions [merge_small [region_sinks $gated_net] $region_minimum]
        set sizes [lmap name [dict keys $regions] {list [llength [dict get $regions $name]] $name}]
        set names [lmap item [lsort -integer -decreasing -index 0 $sizes] {lindex $item 1}]

        # The gate keeps the largest region, and every other region gets a
        # copy with the same enables.
        foreach name $names {
            set sinks [dict get $regions $name]
            if {$name eq [lindex $names 0]} {
                set inst $gate
                set net  $gated_net
            } else {
                set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$name"]
                set net  [new_clock_net "[$gated_net getName]_$name"]
                foreach iterm [$gate getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    if {$pin eq "GCLK"} {
                        [$inst findITerm $pin] connect $net
                    } elseif {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
                        [$inst findITerm $pin] connect [$iterm getNet]
                    }
                }
                move_sinks $sinks $net
            }
            place_inst $inst [region_root_location $sinks]
            lappend roots [list $inst [$inst findITerm CLK]]
            lappend tree_nets [$net getName]
        }
        utl::info FLW 970 "[$gate getName]: [llength $names] regions, [join [lmap name $names {format "%s %d" $name [llength [dict get $regions $name]]}] {, }] sinks."
    }

    # Sinks ahead of every gate
    set ungated {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && [gated_output [$iterm getInst]] eq ""} {
            dict lappend ungated [clock_region {*}[pin_centre $iterm]] [list iterm $iterm]
        }
    }
    if {[dict size $ungated]} {
        set regions [merge_small $ungated $region_minimum]
        foreach name [dict keys $regions] {
            set sinks  [dict get $regions $name]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] "[$root getName]_region_$name"]
            set net    [new_clock_net "[$root getName]_$name"]
            [$buffer findITerm X] connect $net
            move_sinks $sinks $net
            place_inst $buffer [region_root_location $sinks]
            lappend roots [list $buffer [$buffer findITerm A]]
            lappend tree_nets [$net getName]
        }
        utl::info FLW 971 "[$root getName]: [dict size $regions] regions of ungated sinks."
    }

    # -------------------------------------------------------------------------
    # Trunk
    # -------------------------------------------------------------------------

    # The trunk runs east along the spine at the port's height, one buffer
    # every trunk_spacing.
    lassign [pin_centre [lindex [$bterm getBPins] 0]] pin_x pin_y
    set core  [$block getCoreArea]
    set y     [expr {min(max($pin_y, round(($outline(spine_bottom) + 10) * $dbu)), round(($outline(notch_bottom) - 10) * $dbu))}]
    set start [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 10 * $dbu)}]
    set far   [tcl::mathfunc::max {*}[lmap item $roots {lindex [[lindex $item 0] getLocation] 0}]]
    set count [expr {int(ceil(double($far - $start) / $trunk_spacing))}]
    set input $root
    set taps {}
    for {set k 0} {$k < $count} {incr k} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] "[$root getName]_trunk_$k"]
        set net    [new_clock_net "[$root getName]_trunk_$k"]
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $net
        place_inst $buffer [list [expr {$start + $k * $trunk_spacing}] $y]
        lappend taps $net
        set input $net
    }

    # Every root gets a drop buffer of its own on the trunk, on the segment
    # above it. With the roots on the trunk directly, their wires loaded each
    # trunk buffer to a slew of 0.6 ns at the slow corner.
    foreach item $roots {
        lassign $item inst pin
        set x [lindex [$inst getLocation] 0]
        set k [expr {min(max(int(floor(double($x - $start) / $trunk_spacing)), 0), $count - 1)}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] "[[$pin getInst] getName]_drop"]
        set net    [new_clock_net "[[$pin getInst] getName]_drop"]
        $pin disconnect
        $pin connect $net
        [$buffer findITerm A] connect [lindex $taps $k]
        [$buffer findITerm X] connect $net
        place_inst $buffer [list $x $y]
        lappend ::clock_drop_buffers [$buffer getName]
    }
    utl::info FLW 972 [format "%s: trunk of %d buffers, %.0f um apart, for %d region roots." \
        [$root getName] $count [expr {double($trunk_spacing) / $dbu}] [llength $roots]]
}

# The tree builder builds below the roots only, and leaves the trunk as it is.
set ::env(CTS_ARGS) [concat $::env(CLOCK_REGION_ARGS) [list -clk_nets $tree_nets]]

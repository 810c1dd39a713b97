# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed database against floorplan and scan targets
# -----------------------------------------------------------------------------

# Environment: CHECK_DB (placed database), CHECK_OUTLINE (the outline record
# of the floorplan step), CHECK_CONFIG (flow/config.mk), CHECK_SDC (the mode
# SDC), CHECK_REVISION (base or deep), and the flow's corner library lists.

source [file join [file dirname [info script]] verdict.tcl]

proc overlap {a b} {
    return [expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}]
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# -----------------------------------------------------------------------------
# Load, with every SDC query held to match something
# -----------------------------------------------------------------------------

set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}

define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(CHECK_DB)
source $::env(CHECK_OUTLINE)
read_sdc $::env(CHECK_SDC)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]

# Before legalization cells may still overlap a little, so they are judged by
# their centres, and the grid check skips cells off the rows.
set legalized [expr {![regexp {^(2_|3_[1-3]_)} [file tail $::env(CHECK_DB)]]}]
set revision $::env(CHECK_REVISION)
set width    683.1
set height   416.54

set config [open $::env(CHECK_CONFIG)]
set config_text [read $config]
close $config
proc setting {name} {
    global config_text
    if {[regexp -line "^export\\s+$name\\s*\\??=\\s*(.*)\$" $config_text -> value]} {
        return [string trim $value]
    }
    return ""
}

puts "Floorplan check of $::env(CHECK_DB), revision $revision"
puts ""

# -----------------------------------------------------------------------------
# Outline and starting utilization
# -----------------------------------------------------------------------------

set die  [$block getDieAreaPolygon]
set core [$block getCoreAreaPolygon]
proc corners {polygon} {
    set points [$polygon getPoints]
    set found {}
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        lappend found [list [$point x] [$point y]]
    }
    return [lsort -unique $found]
}
set die_corners [corners $die]
verdict [expr {[llength $die_corners] == 6}] "die is an L" "[llength $die_corners] corners"

set notch_x [expr {round(($outline(notch_left) + $outline(margin_x)) * $dbu)}]
set notch_y [expr {round(($outline(notch_bottom) + $outline(margin_y)) * $dbu)}]
set die_box [$block getDieArea]
verdict [expr {[lsearch $die_corners [list $notch_x $notch_y]] >= 0 && [lsearch $die_corners [list $notch_x [$die_box yMax]]] >= 0
    && [lsearch $die_corners [list [$die_box xMax] $notch_y]] >= 0}] \
    "notch at the north-east corner" [format "inner corner at %.2f %.2f" [um $notch_x] [um $notch_y]]

set expected_notch [expr {$revision eq "deep" ? $outline(deep_notch_bottom) : $outline(base_notch_bottom)}]
set strip [expr {$outline(base_notch_bottom) - $outline(deep_notch_bottom)}]
verdict [expr {abs($outline(notch_bottom) - $expected_notch) < 0.001 && $strip >= 0.04 * $outline(die_height) - 0.001}] \
    "notch depth of the revision" [format "notch edge %.2f um, deep strip %.2f um of %.2f" \
    $outline(notch_bottom) $strip [expr {0.04 * $outline(die_height)}]]

# Starting utilization from the synthesized cell area over this core less the macros.
set polygon_area 0.0
set points [$core getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % [$points size]}]]
    set polygon_area [expr {$polygon_area + [um [$a x]] * [um [$b y]] - [um [$b x]] * [um [$a y]]}]
}
set core_area [expr {abs($polygon_area) / 2.0}]
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
}
set start [expr {100.0 * $outline(cell_area) / ($core_area - $macro_area)}]
if {$revision eq "deep"} {
    verdict [expr {$start <= 48.0}] "starting utilization, deep" [format "%.2f%% (at most 48%%)" $start]
} else {
    verdict [expr {abs($start - 42.0) <= 0.5}] "starting utilization, base" [format "%.2f%% (42%% within 0.5)" $start] \
        starting_utilization
}
verdict [expr {abs($outline(base_utilization) * 100 - 42.0) <= 0.5 && $outline(deep_utilization) * 100 <= 48.0}] \
    "starting utilization, both" [format "base %.2f%%, deep %.2f%%" \
    [expr {100 * $outline(base_utilization)}] [expr {100 * $outline(deep_utilization)}]] starting_utilization

set band1_height [expr {$outline(row2) - $outline(row1) - $height}]
set band2_west   [expr {$outline(row3) - $outline(spine_bottom)}]
set band2_east   [expr {$outline(notch_bottom) - $outline(spine_bottom)}]
set core_width   [expr {$outline(core_right) - $outline(core_left)}]
set west_width   [expr {$outline(notch_left) - $outline(core_left)}]
set band1_start  [expr {100 * $outline(band1_area) / ($band1_height * $core_width)}]
set band2_start  [expr {100 * $outline(band2_area) / ($band2_west * $west_width + $band2_east * ($core_width - $west_width))}]
verdict [expr {$band1_start <= 65.0 && $band2_start <= 65.0}] "starting density of the bands" \
    [format "band 1 %.1f%%, band 2 %.1f%% (65)" $band1_start $band2_start]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set ::env(FLOORPLAN) $floorplan_name
source [file join [file dirname [info script]] .. flow floorplans.tcl]
array set slot $::floorplan(slots)
set macros {}
set misplaced {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {![regexp {^((main|zoom)_view)[./](hist_memory[0-3]|transform_memory)[./]macro$} $name -> view - memory]} {
        lappend misplaced "$name has no slot"
        continue
    }
    lassign $slot($view/$memory) column row orientation
    set top [um [$box yMax]]
    set off_grid [expr {abs($top / 6.9 - round($top / 6.9)) * 6.9}]
    set row_y [expr {$row == 2 && $column >= 2 ? $outline(row2_east) : $outline(row$row)}]
    if {abs([um [$box xMin]] - $outline(column$column)) > 0.001 || abs([um [$box yMin]] - $row_y) > 0.001} {
        lappend misplaced "$name off its slot"
    }
    if {[$inst getOrient] ne $orientation} {
        lappend misplaced "$name is [$inst getOrient], not $orientation"
    }
    if {$off_grid > 0.006} {
        lappend misplaced [format "%s top edge %.3f um off the 6.9 um grid" $name $off_grid]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend misplaced "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend misplaced "$name off the manufacturing grid"
    }
    set inside [expr {[um [$box xMin]] >= $outline(core_left) && [um [$box xMax]] <= $outline(core_right)
        && [um [$box yMin]] >= $outline(core_bottom) && [um [$box yMax]] <= $outline(core_top)}]
    set in_notch [expr {[um [$box xMax]] > $outline(notch_left) && [um [$box yMax]] > $outline(notch_bottom)}]
    if {!$inside || $in_notch} {
        lappend misplaced "$name outside the core"
    }
}
foreach a $macros {
    foreach b $macros {
        if {$a ne $b && [overlap [$a getBBox] [$b getBBox]]} {
            lappend misplaced "[$a getName] overlaps [$b getName]"
        }
    }
}
verdict [expr {[llength $macros] == 10 && ![llength $misplaced]}] "macro slots and orientation" \
    "[llength $macros] SRAMs[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 3] {; }]" : ", R0/MX/MY/R180 in slots, tops on grid"}]"

# Channels: where pins face each other at least 40 um, at an edge at least 14 um or flush.
set gaps {}
foreach row {1 2} {
    lappend gaps [list edge [expr {$outline(column0) - $outline(core_left)}]]
    for {set column 0} {$column < 3} {incr column} {
        lappend gaps [list facing [expr {$outline(column[expr {$column + 1}]) - $outline(column$column) - $width}]]
    }
    lappend gaps [list edge [expr {$outline(core_right) - $outline(column3) - $width}]]
}
lappend gaps [list facing [expr {$outline(row2) - $outline(row1) - $height}]]
lappend gaps [list edge [expr {$outline(row1) - $outline(core_bottom)}]]
lappend gaps [list edge [expr {$outline(core_top) - $outline(row3) - $height}]]
lappend gaps [list edge [expr {$outline(notch_left) - $outline(column1) - $width}]]
set narrow {}
foreach gap $gaps {
    lassign $gap kind size
    if {($kind eq "facing" && $size < 39.9) || ($kind eq "edge" && $size > 0.001 && $size < 14.0)} {
        lappend narrow [format "%s %.2f" $kind $size]
    }
}
verdict [expr {![llength $narrow]}] "macro channels" \
    [expr {[llength $narrow] ? [join $narrow {, }] : "facing pins 40 um or more, edges 14 um or more"}]

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

set notch_cells 0
set over_macros 0
set unplaced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    if {!$legalized} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set box [odb::new_Rect $x $y [expr {$x + 1}] [expr {$y + 1}]]
    }
    if {[um [$box xMax]] > $outline(notch_left) && [um [$box yMax]] > $outline(notch_bottom)} {
        incr notch_cells
    }
    foreach macro $macros {
        if {[overlap [$macro getBBox] $box]} {
            incr over_macros
        }
    }
}
set notch_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMax]] > $outline(notch_left) + 0.001 && [um [$box yMax]] > $outline(notch_bottom) + 0.001} {
        incr notch_rows
    }
}
# Global placement may leave cells in the notch and on macros, which the
# legalization hook moves out, so before legalization only rows count there.
verdict [expr {($notch_cells == 0 || !$legalized) && $notch_rows == 0 && ($over_macros == 0 || !$legalized) && $unplaced == 0}] \
    "notch and macros free of cells" [format "%s%d cells%s and %d rows in the notch, %d cells on macros%s, %d unplaced" \
    [expr {$legalized ? "" : "by centre, "}] $notch_cells [expr {$legalized ? "" : " until legalization"}] \
    $notch_rows $over_macros [expr {$legalized ? "" : " until legalization"}] $unplaced]

set partial 0
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density > 0 && $density < 100.0} {
        incr partial
    }
}
verdict [expr {$partial >= 16}] "channel keep-outs" "$partial partial blockages"

# Every unit's cells lie in its own band, judged by their lower-left corner.
source [file join [file dirname [info script]] .. flow unit_tiles.tcl]
array set stray {}
set unit_cells 0
foreach inst [$block getInsts] {
    set unit [unit_of [$inst getName]]
    if {$unit eq "" || ![$inst isPlaced]} {
        continue
    }
    incr unit_cells
    set band [band_of $unit]
    lassign [$inst getLocation] x y
    set bottom [band_bottom $band [um $x]]
    set top    [expr {$bottom + [band_height $band [um $x]]}]
    if {[um $y] < $bottom - 0.01 || [um $y] > $top + 0.01} {
        incr stray($unit)
    }
}
set strays {}
foreach unit [lsort [array names stray]] {
    lappend strays "$unit $stray($unit)"
}
if {[info exists ::floorplan(seeded)]} {
    verdict [expr {$unit_cells > 0 && ![llength $strays]}] "units in their bands" \
        [expr {[llength $strays] ? "outside: [join [lrange $strays 0 5] {, }]" : "$unit_cells cells of [llength $::unit_pattern] patterns inside"}]
} else {
    puts "Units are not held in their bands in floorplan $floorplan_name: [expr {[llength $strays] ? [join $strays {, }] : "none"}] outside."
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc pin_side {bterm} {
    global outline
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        return "[llength $bpins] pins"
    }
    set boxes [[lindex $bpins 0] getBoxes]
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x1 [um [$box xMin]]
    set x2 [um [$box xMax]]
    set y1 [um [$box yMin]]
    set y2 [um [$box yMax]]
    set notch_edge [expr {$outline(notch_bottom) + $outline(margin_y)}]
    if {$x1 < 0.001} {
        return "west $layer"
    }
    if {abs($x2 - $outline(die_width)) < 0.001} {
        if {$y1 >= $outline(spine_bottom) && $y2 <= $outline(deep_notch_bottom)} {
            return "east $layer"
        }
        return "east off band $layer"
    }
    if {$y1 < 0.001} {
        return "south $layer"
    }
    if {abs($y2 - $notch_edge) < 0.001 && $x1 >= $outline(notch_left) + $outline(margin_x)} {
        return "notch $layer"
    }
    return "inside $layer"
}

set sides {
    {^(rec_t.*|clk_core|rst_core_n)$}                                   {west met3}
    {^plane_t.*$}                                                       {east met3}
    {^(paddr|psel|penable|pwrite|pwdata|pstrb|pprot|prdata|pready|pslverr|irq|pclk|presetn)} {notch met2}
    {^(scan_en|test_mode|scan_in|scan_out)}                             {south met2}
}
set wrong {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_ports
    set side [pin_side $bterm]
    set expected ""
    foreach {pattern place} $sides {
        if {[regexp $pattern [$bterm getName]]} {
            set expected $place
            break
        }
    }
    if {$side ne $expected} {
        lappend wrong "[$bterm getName] $side, not $expected"
    }
}
verdict [expr {![llength $wrong]}] "pin sides and layers" \
    "$signal_ports ports[expr {[llength $wrong] ? ": [join [lrange $wrong 0 3] {; }]" : ", all on their edge and layer"}]"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set top_layer [setting MAX_ROUTING_LAYER]
set above {}
set met4_level [[[ord::get_db_tech] findLayer met4] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $met4_level} {
                lappend above "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" && [$box isVia]} {
                continue
            }
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $met4_level} {
                lappend above "supply [$net getName] on [$layer getName]"
            }
        }
    }
}
set supply_pins 0
foreach name {VPWR VGND} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "met4"} {
                    incr supply_pins
                }
            }
        }
    }
}
verdict [expr {$top_layer eq "met4" && [setting MIN_ROUTING_LAYER] eq "met1" && ![llength $above] && $supply_pins > 0}] \
    "routing layers met1 to met4" "flow top layer $top_layer, [llength $above] shapes above met4, $supply_pins met4 supply pins"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow grid_check.tcl]
set faults {}
foreach net {VPWR VGND} {
    lappend faults {*}[supply_faults $net [file rootname $::env(CHECK_DB)]_$net.grid.rpt \
        [expr {$legalized ? "" : "-floorplanning"}]]
}
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
verdict [expr {![llength $faults] && $loose == 0}] "supplies connected" \
    "[llength $faults] grid faults[expr {[llength $faults] ? " ([lindex $faults 0])" : ""}], $loose supply pins on no net"

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

verdict [expr {![llength $::unmatched]}] "SDC names match" \
    [expr {[llength $::unmatched] ? [join [lrange $::unmatched 0 2] {; }] : "every query of [file tail $::env(CHECK_SDC)] found objects"}]
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
verdict $clean "constrained endpoints" [expr {$clean ? "check_setup clean" : "check_setup found faults (listed above)"}]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

proc is_scan_flop {inst} {
    return [regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [regexp {^sky130_fd_sc_hd__(s)?(e)?df} [[$inst getMaster] getName]]
}

# The loads of a net, seen through buffers and delay cells.
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads_through_buffers [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}

set domain_of {}
foreach clock {clk_core pclk} {
    foreach cell [all_registers -rise_clock $clock -cells] {
        dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}

set plain_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        if {[is_scan_flop $inst]} {
            incr scan_flops
        } else {
            incr plain_flops
        }
    }
}

set chained {}
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [expr {$chain < 7 ? "clk_core" : "pclk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next ""
        foreach load [loads_through_buffers $net] {
            if {[string match *dbBTerm $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} {
                    set ended 1
                }
            } elseif {[[$load getMTerm] getName] eq "SCD" && [is_scan_flop [$load getInst]]} {
                set next [$load getInst]
            }
        }
        if {$ended || $next eq ""} {
            break
        }
        set name [$next getName]
        if {[dict exists $chained $name]} {
            lappend chain_faults "$name on chains [dict get $chained $name] and $chain"
            break
        }
        dict set chained $name $chain
        if {![dict exists $domain_of $name] || [dict get $domain_of $name] ne $clock} {
            lappend chain_faults "$name in chain $chain is not on rising $clock"
        }
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    if {!$ended} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [regexp {(^|/)first_stage[^/]*$} [$last getName]]} {
        lappend chain_faults "chain $chain ends on [$last getName]"
    }
    lappend lengths $length
}

# A synchronizer's first stage feeds nothing but its second stage.
foreach inst [$block getInsts] {
    if {![is_flop $inst] || ![regexp {(^|/)first_stage[^/]*$} [$inst getName]]} {
        continue
    }
    set targets {}
    foreach load [loads_through_buffers [[$inst findITerm Q] getNet]] {
        if {[string match *dbBTerm $load]} {
            lappend targets [$load getName]
        } else {
            lappend targets [[$load getInst] getName]
        }
    }
    if {[llength [lsort -unique $targets]] != 1} {
        lappend chain_faults "[$inst getName] feeds [llength [lsort -unique $targets]] instances"
    }
}

set enable_net [[$block findBTerm scan_en] getNet]
set enabled 0
foreach load [loads_through_buffers $enable_net] {
    if {![string match *dbBTerm $load] && [[$load getMTerm] getName] eq "SCE"} {
        incr enabled
    }
}
verdict [expr {![llength $chain_faults] && [dict size $chained] == $scan_flops && $plain_flops == 0 && $enabled >= $scan_flops}] \
    "eight scan chains" [format "lengths %s, %d of %d scan flops chained, %d plain flops, %d scan enables%s" \
    [join $lengths /] [dict size $chained] $scan_flops $plain_flops $enabled \
    [expr {[llength $chain_faults] ? ": [join [lrange $chain_faults 0 2] {; }]" : ""}]]

# -----------------------------------------------------------------------------
# Cell density by region
# -----------------------------------------------------------------------------

set regions [list \
    spine        $outline(core_left) $outline(spine_bottom) $outline(core_right) $outline(notch_bottom) 80.0 \
    main_cluster $outline(core_left) [expr {$outline(row1) + $height}] [expr {$outline(column1) + $width + 30.0}] $outline(row2) 80.0 \
    zoom_cluster [expr {$outline(column2) - 30.0}] [expr {$outline(row1) + $height}] $outline(core_right) $outline(row2) 80.0 \
    south        $outline(core_left) $outline(core_bottom) $outline(core_right) $outline(row1) 50.0 \
    north        $outline(core_left) [expr {$outline(row3) + $height}] $outline(notch_left) $outline(core_top) 50.0 \
]
foreach row {1 2} {
    lappend regions column_$row $outline(core_left) $outline(row$row) $outline(core_right) [expr {$outline(row$row) + $height}] 50.0
}
lappend regions column_3 $outline(core_left) $outline(row3) $outline(notch_left) [expr {$outline(row3) + $height}] 50.0

set report {}
set dense {}
foreach {name x1 y1 x2 y2 limit} $regions {
    set free [expr {($x2 - $x1) * ($y2 - $y1)}]
    foreach macro $macros {
        set box [$macro getBBox]
        set dx [expr {min($x2, [um [$box xMax]]) - max($x1, [um [$box xMin]])}]
        set dy [expr {min($y2, [um [$box yMax]]) - max($y1, [um [$box yMin]])}]
        if {$dx > 0 && $dy > 0} {
            set free [expr {$free - $dx * $dy}]
        }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set density [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
    lappend report [format "%s %.1f%%" $name $density]
    if {$density > $limit} {
        lappend dense [format "%s %.1f%% over %.0f%%" $name $density $limit]
    }
}
verdict [expr {![llength $dense]}] "placed density by region" [join $report {, }]

finish check_floorplan

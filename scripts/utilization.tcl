# -----------------------------------------------------------------------------
# utilization.tcl : starting and final utilization of the L-shaped core
# -----------------------------------------------------------------------------

# Environment: CHECK_DB (the layout), CHECK_OUTLINE (the outline record of the
# floorplan step), CHECK_REVISION (base or deep), FINAL_UTILIZATION_LIMIT (%).

source [file join [file dirname [info script]] verdict.tcl]

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set revision    [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : ""}]
set final_limit [expr {[info exists ::env(FINAL_UTILIZATION_LIMIT)] ? $::env(FINAL_UTILIZATION_LIMIT) : 70.0}]
set database    [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
set record      [expr {[info exists ::env(CHECK_OUTLINE)] ? $::env(CHECK_OUTLINE) : ""}]

puts "Utilization check of $database, revision $revision"
puts ""

set read_fault ""
if {![file readable $database]} {
    set read_fault "no database"
} elseif {[catch {read_db $database} message]} {
    set read_fault "database not read: $message"
} elseif {[ord::get_db_block] eq "NULL"} {
    set read_fault "database holds no block"
}
verdict [expr {$read_fault eq ""}] "layout database" [expr {$read_fault eq "" ? [file tail $database] : $read_fault}]

set keys {core_left core_right core_bottom core_top notch_left notch_bottom cell_area}
set outline_fault ""
if {![file readable $record]} {
    set outline_fault "no outline record"
} elseif {[catch {source $record} message]} {
    set outline_fault "outline record not read: $message"
} else {
    foreach key $keys {
        if {![info exists outline($key)] || ![string is double -strict $outline($key)]} {
            lappend outline_fault "no $key"
        }
    }
    set outline_fault [join $outline_fault {, }]
}
verdict [expr {$outline_fault eq ""}] "outline record" [expr {$outline_fault eq "" ? [file tail $record] : $outline_fault}]

if {$revision ni {base deep}} {
    verdict 0 "revision" "'$revision' is neither base nor deep"
}
if {$failures} {
    finish utilization
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# -----------------------------------------------------------------------------
# Free area: the L less the macros
# -----------------------------------------------------------------------------

# The core is the record's box less the notch at its north-east corner.
set core_box   [list $outline(core_left) $outline(core_bottom) $outline(core_right) $outline(core_top)]
set notch_box  [list $outline(notch_left) $outline(notch_bottom) $outline(core_right) $outline(core_top)]

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
    return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

proc box_area {box} {
    return [overlap $box $box]
}

set core_area [expr {[box_area $core_box] - [overlap $core_box $notch_box]}]

# The database's own core must be the same L, so a record of the other
# revision cannot pass unnoticed.
set polygon_area 0.0
set points [[$block getCoreAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % [$points size]}]]
    set polygon_area [expr {$polygon_area + [um [$a x]] * [um [$b y]] - [um [$b x]] * [um [$a y]]}]
}
set polygon_area [expr {abs($polygon_area) / 2.0}]
verdict [expr {abs($polygon_area - $core_area) <= 1e-4 * $core_area}] "outline record matches the core" \
    [format "record %.0f um2, database %.0f um2" $core_area $polygon_area]

set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set box [$inst getBBox]
    set footprint [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set macro_area [expr {$macro_area + [overlap $footprint $core_box] - [overlap $footprint $notch_box]}]
}
set free_area [expr {$core_area - $macro_area}]
verdict [expr {$macros == 10 && $free_area > 0}] "SRAMs in the core" \
    [format "%d macros, %.0f um2 of %.0f um2 core, %.0f um2 free" $macros $macro_area $core_area $free_area]
if {$macros != 10 || $free_area <= 0} {
    finish utilization
}

# -----------------------------------------------------------------------------
# Starting utilization
# -----------------------------------------------------------------------------

set start [expr {100.0 * $outline(cell_area) / $free_area}]
if {$revision eq "deep"} {
    verdict [expr {$start <= 48.0}] "starting utilization, deep" [format "%.2f%% (at most 48%%)" $start] \
        starting_utilization
} else {
    verdict [expr {abs($start - 42.0) <= 0.5}] "starting utilization, base" [format "%.2f%% (42%% within 0.5)" $start] \
        starting_utilization
}

# -----------------------------------------------------------------------------
# Final utilization
# -----------------------------------------------------------------------------

# Filler, decap, tap and well-tie cells are excluded by name and by LEF class,
# since the flow's fill step uses both decap and filler masters.
proc cell_class {master} {
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER" || [regexp {fill} $name]} {
        return fill
    }
    if {[$master getType] eq "CORE_WELLTAP" || [regexp {decap|__tap} $name]} {
        return tap
    }
    return logic
}

set area(logic) 0.0
set area(tap)   0.0
set area(fill)  0.0
set count(logic) 0
set count(tap)   0
set count(fill)  0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set class [cell_class $master]
    set area($class) [expr {$area($class) + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr count($class)
}
set final       [expr {100.0 * $area(logic) / $free_area}]
set final_total [expr {100.0 * ($area(logic) + $area(tap)) / $free_area}]

verdict [expr {$count(logic) > 0 && $unplaced == 0}] "standard cells placed" \
    [format "%d cells, %d tap and decap, %d fill, %d unplaced" $count(logic) $count(tap) $count(fill) $unplaced]
verdict [expr {$count(logic) > 0 && $final <= $final_limit}] "final utilization" \
    [format "%.2f%% (at most %.0f%%), %.0f um2 of cells" $final $final_limit $area(logic)]
puts [format "%-4s %-34s %.2f%%, %.0f um2" INFO "with taps and decaps" $final_total [expr {$area(logic) + $area(tap)}]]

finish utilization

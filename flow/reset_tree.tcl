# -----------------------------------------------------------------------------
# reset_tree.tcl : buffer tree for each synchronized reset
# -----------------------------------------------------------------------------

# Repair buffers a reset net as a chain (ten buffers deep on the core reset
# of run R6, recovery -1.29 ns at ss on the deep revision). Each reset with
# many flops gets a tree instead. Its buffers are taken out, the flops are
# cut into groups across the longer side until each group fits one buffer,
# and every buffer stands at the middle of what it drives.

set block [ord::get_db_block]

# Groups stay small because the flops of one reset cover the whole die.
# With 24 flops to a buf_4 the leaf nets spanned 400 um and slewed 1.5 ns.
set leaf_fanout    10
# A leaf of the core reset with ten flops over 300 by 470 um drove 922 fF,
# reached its flops with 5.6 ns of slew at ss and missed recovery by 1.5 ns
# (run R15, base revision), so a leaf group also spans at most 200 um of
# width plus height.
set leaf_span      200
set branch_fanout  6
set least_sinks    32
set leaf_master    [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set branch_master  [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]

proc is_buffer_inst {inst} {
    set library [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$library ni {"" NULL} && [get_property $library is_buffer]}]
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Groups of at most limit entries {iterm x y}, each spanning at most span
# dbu of width plus height (0: no bound), cut across the longer side in
# proportion to the groups that each part needs.
proc split_groups {entries limit {span 0}} {
    set count [llength $entries]
    set xs [lsort -integer [lmap entry $entries {lindex $entry 1}]]
    set ys [lsort -integer [lmap entry $entries {lindex $entry 2}]]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$count <= $limit && ($span == 0 || $count == 1 || $width + $height <= $span)} {
        return [list $entries]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $entries]
    set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
    set half   [expr {max(1, round(double($count) * ($groups / 2) / $groups))}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                   [split_groups [lrange $sorted $half end] $limit $span]]
}

# A buffer at x y driving the given pins, its input left open.
proc place_buffer {master name x y iterms} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [output_iterm $buffer] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    return $buffer
}

proc iterm_entry {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list $iterm $x $y]
}

# -----------------------------------------------------------------------------
# Reset pins by the net that drives them ahead of any buffer
# -----------------------------------------------------------------------------

set sinks_of {}
set buffers  {}
foreach pin [concat [get_pins -quiet -hierarchical */RESET_B] [get_pins -quiet -hierarchical */SET_B]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set net [$iterm getNet]
    set driver [driver_iterm $net]
    while {$driver ne "NULL" && [is_buffer_inst [$driver getInst]]} {
        dict set buffers [[$driver getInst] getName] 1
        set net    [[input_iterm [$driver getInst]] getNet]
        set driver [driver_iterm $net]
    }
    if {$driver ne "NULL"} {
        dict lappend sinks_of [$net getName] $iterm
    }
}

# -----------------------------------------------------------------------------
# One tree for each reset
# -----------------------------------------------------------------------------

set tree 0
dict for {root_name sinks} $sinks_of {
    if {[llength $sinks] < $least_sinks} {
        continue
    }
    set root [$block findNet $root_name]
    foreach iterm $sinks {
        $iterm disconnect
    }

    # Buffers left without loads go, from the leaves upward.
    set removed 1
    set deleted 0
    while {$removed} {
        set removed 0
        foreach name [dict keys $buffers] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                dict unset buffers $name
                continue
            }
            set output [[output_iterm $inst] getNet]
            if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
                odb::dbNet_destroy $output
            }
            dict unset buffers $name
            set removed 1
            incr deleted
        }
    }

    # Levels from the flops upward
    set entries [lmap iterm $sinks {iterm_entry $iterm}]
    set limit   $leaf_fanout
    set span    [expr {round($leaf_span * [$block getDbUnitsPerMicron])}]
    set master  $leaf_master
    set level   0
    set count   0
    while {[llength $entries] > $branch_fanout || $level == 0} {
        set next {}
        foreach group [split_groups $entries $limit $span] {
            set xs [lmap entry $group {lindex $entry 1}]
            set ys [lmap entry $group {lindex $entry 2}]
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            set buffer [place_buffer $master reset_tree_${tree}_${level}_$count $x $y \
                [lmap entry $group {lindex $entry 0}]]
            lappend next [iterm_entry [input_iterm $buffer]]
            incr count
        }
        set entries $next
        set limit   $branch_fanout
        set span    0
        set master  $branch_master
        incr level
    }

    # The reset's own gate drives one buffer beside it.
    lassign [[[driver_iterm $root] getInst] getLocation] x y
    set buffer [place_buffer $branch_master reset_tree_${tree}_${level}_$count $x $y \
        [lmap entry $entries {lindex $entry 0}]]
    [input_iterm $buffer] connect $root
    incr count
    incr level
    utl::info FLW 970 "Reset $root_name: [llength $sinks] pins, $deleted buffers removed, $count placed in $level levels."
    incr tree
}

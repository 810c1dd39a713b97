# -----------------------------------------------------------------------------
# scan_stitch.tcl : port registers placed, scan chains stitched
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/notch.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_chains 7
set band [expr {20 * $dbu}]

# -----------------------------------------------------------------------------
# Record and readout port registers beside their pins
# -----------------------------------------------------------------------------

# Global placement left the record and readout port registers up to 1,900 um
# from their pins (run R18), which spends the port budgets on wire. Each
# register whose D comes from a record or readout input, or whose Q drives
# such an output, is moved beside its pin with the port buffers between
# them, so that the wire lies on the register's internal side, which has the
# whole cycle. Legalization puts them on the rows from there. The logic
# around each register stays where global placement left it.

# Port buffering takes a delay cell (clkdlybuf4s15_1) as often as a buffer.
proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)[0-9a-z]*_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_distance {inst bterm} {
    lassign [box_centre [$inst getBBox]] x y
    lassign [box_centre [$bterm getBBox]] pin_x pin_y
    return [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
}

# Registers and buffers on the way from an input pin to a D pin.
proc input_cells {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_buffer $inst]} {
            set below [input_cells [[$inst findITerm X] getNet]]
            if {[llength $below]} {
                lappend found $inst {*}$below
            }
        } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        }
    }
    return $found
}

# The register and buffers on the way from a Q pin to an output pin.
proc output_cells {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set above [output_cells [[$inst findITerm A] getNet]]
            return [expr {[llength $above] ? [list {*}$above $inst] : {}}]
        }
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "Q"} {
            return [list $inst]
        }
    }
    return {}
}

set core [$block getCoreArea]
set port_report [open $::env(REPORTS_DIR)/3_3_port_registers.txt w]
set moved 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(rec|plane)_t} $name] || [$bterm getNet] eq "NULL"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set cells [input_cells [$bterm getNet]]
    } else {
        set cells [output_cells [$bterm getNet]]
    }
    set before {}
    foreach inst $cells {
        dict set before $inst [pin_distance $inst $bterm]
    }
    lassign [box_centre [$bterm getBBox]] pin_x pin_y
    foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {min(max($pin_x - [$box getDX] / 2, [$core xMin]), [$core xMax] - [$box getDX])}]
        set y [expr {min(max($pin_y - [$box getDY] / 2, [$core yMin]), [$core yMax] - [$box getDY])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    foreach inst $cells {
        if {[is_flop $inst]} {
            puts $port_report [format "%-16s %-50s %8.1f um to %6.1f um" $name [$inst getName] \
                [expr {double([dict get $before $inst]) / $dbu}] [expr {double([pin_distance $inst $bterm]) / $dbu}]]
            incr moved
        }
    }
}
close $port_report
utl::info FLW 945 "Moved $moved record and readout port registers beside their pins."

# -----------------------------------------------------------------------------
# Scan flops by clock
# -----------------------------------------------------------------------------

# execute_dft_plan mixes clocks without lockup latches and may end a chain on
# a synchronizer's first stage, so the chains are built here. Chains 0 to 6
# shift on clk_core, split by x into seven parts of equal length, and chain 7
# on pclk. Each chain runs north through the west half of its part and back
# south through the east half, between its pins on the south edge.

set domain_of {}
foreach clock {clk_core pclk} {
    foreach cell [all_registers -rise_clock $clock -cells] {
        dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}

set flops(clk_core) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $domain_of $name]} {
        utl::error FLW 941 "Scan flop $name is clocked by neither rising clk_core nor rising pclk."
    }
    set box [$inst getBBox]
    lappend flops([dict get $domain_of $name]) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Order
# -----------------------------------------------------------------------------

# Serpentine through bands of 20 um, north or south.
proc serpentine {entries band north} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 == ($north ? 0 : 1) ? $x : -$x}]
        lappend keyed [list [expr {$north ? $row : -$row}] $along $inst]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend sorted [lindex $entry 2]
    }
    return $sorted
}

proc chain_order {entries band} {
    set by_x [lsort -integer -index 1 $entries]
    set half [expr {[llength $by_x] / 2}]
    return [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] $band 1] \
                   [serpentine [lrange $by_x $half end] $band 0]]
}

set by_x [lsort -integer -index 1 $flops(clk_core)]
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    set order($chain) [chain_order [lrange $by_x $first $last] $band]
}
set order($core_chains) [chain_order $flops(pclk) $band]

# -----------------------------------------------------------------------------
# Synchronizers
# -----------------------------------------------------------------------------

# A first stage may feed nothing but its second stage, so the second stage is
# moved to follow it, and no chain ends on a first stage.
proc flop_loads {inst} {
    set net [[$inst findITerm Q] getNet]
    set loads {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
                lappend loads [$iterm getInst]
            }
        }
    }
    return [lsort -unique $loads]
}

set pairs {}
foreach clock {clk_core pclk} {
    foreach entry $flops($clock) {
        set inst [lindex $entry 0]
        if {![regexp {(^|/)first_stage[^/]*$} [$inst getName]]} {
            continue
        }
        set loads [flop_loads $inst]
        if {[llength $loads] != 1} {
            utl::error FLW 942 "Synchronizer stage [$inst getName] feeds [llength $loads] flops."
        }
        lappend pairs $inst [lindex $loads 0]
    }
}
foreach {first second} $pairs {
    for {set chain 0} {$chain <= $core_chains} {incr chain} {
        set order($chain) [lsearch -all -inline -not -exact $order($chain) $second]
    }
}
foreach {first second} $pairs {
    for {set chain 0} {$chain <= $core_chains} {incr chain} {
        set position [lsearch -exact $order($chain) $first]
        if {$position >= 0} {
            set order($chain) [linsert $order($chain) [expr {$position + 1}] $second]
        }
    }
}

# -----------------------------------------------------------------------------
# Chain ends beside the scan pins
# -----------------------------------------------------------------------------

# Sign-off holds the end flops of each chain to the mean clock arrival as
# port registers, and the serpentine left them 400 to 1,260 um from their
# scan pins (run R18). Each chain now ends on its flop nearest to scan_out
# and starts on the one nearest to scan_in. A synchronizer pair moves as
# one, so that no chain ends on a first stage. The SRAMs of row r1 line the
# south edge, so even the nearest flops stand about 400 um from the pins.
set partner {}
foreach {first second} $pairs {
    dict set partner $first  [list $first $second]
    dict set partner $second [list $first $second]
}

proc nearest_flops {insts bterm partner} {
    set nearest ""
    foreach inst $insts {
        set distance [pin_distance $inst $bterm]
        if {$nearest eq "" || $distance < $shortest} {
            set nearest  $inst
            set shortest $distance
        }
    }
    return [expr {[dict exists $partner $nearest] ? [dict get $partner $nearest] : [list $nearest]}]
}

for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set tail [nearest_flops $order($chain) [$block findBTerm "scan_out\[$chain\]"] $partner]
    set rest [lmap inst $order($chain) {if {$inst in $tail} continue; set inst}]
    set head [nearest_flops $rest [$block findBTerm "scan_in\[$chain\]"] $partner]
    set rest [lmap inst $rest {if {$inst in $head} continue; set inst}]
    set order($chain) [concat $head $rest $tail]
}

# -----------------------------------------------------------------------------
# Port and flop nets
# -----------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# One buffer at the centre of a group, driving the given pin of each member.
proc drive_group {master name members pin} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block [regsub {_buffer} $name ""]]
    [$buffer findITerm X] connect $net
    foreach inst $members {
        [$inst findITerm $pin] connect $net
    }
    $buffer setLocation {*}[centre $members]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# scan_en is held constant in both of the flow's modes, and repair passes
# over constant nets, so the enable tree is built here (1,083 enables on one
# buffer had a slew of 33 ns in run R6). Leaves take 20 flops of one chain in
# chain order, and each level above joins four buffers, up to a single root.
# The sizes are set by the wire resistance at the slow corner more than by
# the loads.
proc enable_tree {chains} {
    set index 0
    set level {}
    foreach chain $chains {
        for {set first 0} {$first < [llength $chain]} {incr first 20} {
            set members [lrange $chain $first [expr {$first + 19}]]
            lappend level [drive_group sky130_fd_sc_hd__buf_8 scan_enable_buffer_[incr index] $members SCE]
        }
    }
    while {[llength $level] > 1} {
        set upper {}
        for {set first 0} {$first < [llength $level]} {incr first 4} {
            set members [lrange $level $first [expr {$first + 3}]]
            lappend upper [drive_group sky130_fd_sc_hd__buf_16 scan_enable_buffer_[incr index] $members A]
        }
        set level $upper
    }
    return [lindex $level 0]
}

set chains {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    lappend chains $order($chain)
}
set enable_root [enable_tree $chains]

# Port buffering passes over scan_en, which is under case analysis, so its
# buffer is placed here. It drives the tree's root and the test enables of
# the clock gates, which were the port's only loads.
set port_enable [port_net scan_en]
set enable_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16] scan_enable_buffer]
set enable [odb::dbNet_create $block scan_enable]
foreach iterm [$port_enable getITerms] {
    $iterm disconnect
    $iterm connect $enable
}
[$enable_root findITerm A] connect $enable
[$enable_buffer findITerm A] connect $port_enable
[$enable_buffer findITerm X] connect $enable
set enable_pin [[$block findBTerm scan_en] getBBox]
$enable_buffer setLocation [expr {([$enable_pin xMin] + [$enable_pin xMax]) / 2}] [[$block getCoreArea] yMin]
$enable_buffer setPlacementStatus PLACED

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set report [open $::env(REPORTS_DIR)/3_3_scan_chains.txt w]
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    # Each scan input gets a buffer beside its pin, as the flow gives every
    # other input. The ports were unconnected when the flow buffered them,
    # and sign-off found scan_in[5] meeting its chain head's SCD pin directly
    # once no hold buffer stood between them (run R27).
    set input  [$block findBTerm "scan_in\[$chain\]"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] scan_input_buffer_$chain]
    [$buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block scan_input_$chain]
    [$buffer findITerm X] connect $previous
    set pin_box [$input getBBox]
    $buffer setLocation [expr {max([$pin_box xMin], round(10 * $dbu))}] [expr {max([$pin_box yMin], round(10 * $dbu))}]
    $buffer setPlacementStatus PLACED
    foreach inst $order($chain) {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # The port was tied low in the RTL, and the flow buffered the tie. Each
    # cell of that cone goes once it drives nothing, or the netlist written
    # from the database keeps a second driver on the port's name.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$bterm getNet]
    $bterm disconnect
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        if {![regexp {__(buf|conb)_[0-9]+$} [[$driver getMaster] getName]]} {
            break
        }
        set input [$driver findITerm A]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
        set tied $upstream
    }

    # Port buffer at the south edge, so that the port has a driver of its own
    # and the last flop's functional loads stay off the port's wire.
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    set port_wire [$block findNet "scan_out\[$chain\]"]
    if {$port_wire eq "NULL"} {
        set port_wire [odb::dbNet_create $block "scan_out\[$chain\]"]
    } elseif {[llength [$port_wire getITerms]] > 0} {
        utl::error FLW 944 "Net [$port_wire getName] still has a driver after the tie was removed."
    }
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_wire
    $bterm connect $port_wire
    set pin [$bterm getBBox]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED

    set clock [expr {$chain < $core_chains ? "clk_core" : "pclk"}]
    set first [lindex $order($chain) 0]
    set last  [lindex $order($chain) end]
    puts $report [format "chain %d  %-8s %6d flops  %s (%.1f um from scan_in) .. %s (%.1f um from scan_out)" \
        $chain $clock [llength $order($chain)] \
        [$first getName] [expr {double([pin_distance $first [$block findBTerm "scan_in\[$chain\]"]]) / $dbu}] \
        [$last getName] [expr {double([pin_distance $last $bterm]) / $dbu}]]
    utl::info FLW 943 [format "Scan chain %d on %s: %d flops." $chain $clock [llength $order($chain)]]
}
close $report

# -----------------------------------------------------------------------------
# Supplies of the cells that timing-driven placement added
# -----------------------------------------------------------------------------

global_connect

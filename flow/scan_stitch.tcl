# -----------------------------------------------------------------------------
# scan_stitch.tcl : eight scan chains stitched by placed location
# -----------------------------------------------------------------------------

# execute_dft_plan mixes clocks without lockup latches and may end a chain on
# a synchronizer's first stage, so the chains are built here. Chains 0 to 6
# shift on clk_core, split by x into seven parts of equal length, and chain 7
# on pclk. Each chain runs north through the west half of its part and back
# south through the east half, between its pins on the south edge.

source $::env(FLOW_DIR)/notch.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_chains 7
set band [expr {20 * $dbu}]

# -----------------------------------------------------------------------------
# Scan flops by clock
# -----------------------------------------------------------------------------

set domain_of {}
foreach clock {clk_core pclk} {
    foreach cell [all_registers -rise_clock $clock -cells] {
        dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}

set flops(clk_core) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]} {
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
            if {[$iterm isInputSignal] && [regexp {^sky130_fd_sc_hd__s(e)?df} [[[$iterm getInst] getMaster] getName]]} {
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
# Stitch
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

# Each chain takes scan_en through a buffer of its own at its centre, so that
# repair builds eight trees of about 1,200 loads rather than one of 8,500,
# whose parasitics it would estimate again after every buffer.
proc enable_buffer {chain insts enable} {
    set block [ord::get_db_block]
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $insts]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] "scan_enable_buffer_$chain"]
    set net [odb::dbNet_create $block "scan_enable_$chain"]
    [$buffer findITerm A] connect $enable
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    return $net
}

set port_enable [port_net scan_en]
set report [open $::env(REPORTS_DIR)/3_3_scan_chains.txt w]
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set enable [enable_buffer $chain $order($chain) $port_enable]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order($chain) {
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # The port was tied low in the RTL, and the flow buffered the tie. Each
    # cell of that cone goes once it drives nothing, or the netlist written
    # from the database keeps a second driver on the port's name.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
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

    set clock [expr {$chain < $core_chains ? "clk_core" : "pclk"}]
    puts $report [format "chain %d  %-8s %6d flops  %s .. %s" $chain $clock [llength $order($chain)] \
        [[lindex $order($chain) 0] getName] [[lindex $order($chain) end] getName]]
    utl::info FLW 943 [format "Scan chain %d on %s: %d flops." $chain $clock [llength $order($chain)]]
}
close $report

# -----------------------------------------------------------------------------
# Supplies of the cells that timing-driven placement added
# -----------------------------------------------------------------------------

global_connect

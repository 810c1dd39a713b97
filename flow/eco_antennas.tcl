# -----------------------------------------------------------------------------
# eco_antennas.tcl : buffers beside SRAM input pins over the antenna rule
# -----------------------------------------------------------------------------
#
# Sourced by post_grt.tcl on the global routes and by eco.tcl on the routed
# layout, each time before the diode repair. Each SRAM input pin carries a
# gate area of 0.06 um2 in the flow's view of the macro (flow.mk), so a long
# met3 or met4 run into it has a side-area ratio far above the rule. The
# rule for a metal with a diode rises only to 11,600 at 22.5 um2 of
# diffusion, and on R31's base layout 30 of the 110 pin and layer entries
# over the rule after detailed routing, at 29 pins, were SRAM inputs, at
# ratios of 1,850 to 12,966, seven of them above 11,600. No number of
# diodes can mend those: the global-route repair had already stacked up
# to eleven diodes beside such pins, and the ECO's antenna rounds added more
# to main_view/hist_memory3/net2093 (addr0[0], 11,745 against 9,407 after
# the second round) while their detailed routes stalled between 160 and 400
# violations around the stacks.
#
# Each such pin gets a buffer of its own beside the macro's edge, driving
# that pin alone. The long wire then ends at the buffer's input, whose gate
# area (0.74 um2 for buf_8) is twelve times the pin's, and the diodes that
# stand beside the pin stay on that wire. Both nets are routed again with
# the ECO's other changes; the buffer's delay is timed by the repair that
# follows.

namespace eval eco_antennas {
    variable cell   sky130_fd_sc_hd__buf_8
    # Distance of the buffer's requested location from the macro's edge, in
    # um, beyond the placement halo of 2 um; the legalizer takes the nearest
    # free site from there.
    variable offset 4.0
    variable serial 0
}

# Pins over the rule in a check_antennas report, as {net instance/pin} pairs,
# in the order of the report. A violation that follows no pin line is an
# error, so that a changed report format cannot pass unread.
proc eco_antennas::violations {report} {
    if {![file exists $report]} {
        utl::error FLW 1017 "ECO antennas: no antenna report $report."
    }
    set stream [open $report]
    set lines [split [read $stream] "\n"]
    close $stream
    set net ""
    set pin ""
    set found {}
    foreach line $lines {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            set net $name
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[string match *VIOLATED* $line]} {
            if {$net eq "" || $pin eq ""} {
                utl::error FLW 1018 "ECO antennas: a violation in $report without its net and pin: $line"
            }
            if {[list $net $pin] ni $found} {
                lappend found [list $net $pin]
            }
        }
    }
    return $found
}

# The requested location of a pin's buffer: beyond the macro edge nearest to
# the pin, level with the pin's centre, in um.
proc eco_antennas::location {iterm} {
    variable offset
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set pin [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    set away [expr {(2.0 + $offset) * $dbu}]
    set edges [list \
        [list [expr {$py - [$macro yMin]}] $px [expr {[$macro yMin] - $away}]] \
        [list [expr {[$macro yMax] - $py}] $px [expr {[$macro yMax] + $away}]] \
        [list [expr {$px - [$macro xMin]}] [expr {[$macro xMin] - $away}] $py] \
        [list [expr {[$macro xMax] - $px}] [expr {[$macro xMax] + $away}] $py]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
    return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# A buffer for every macro input pin over the rule in the report, named
# prefix_N with its output net prefix_net_N. On a detailed route the old net
# loses its wires, so that the diode repair that follows takes it for a net
# without a route and leaves it to the new route and the antenna rounds.
# Returns the number of buffers.
proc eco_antennas::macro_pin_buffers {report {prefix eco_antenna_buffer}} {
    variable cell
    variable serial
    set block [ord::get_db_block]
    set buffered 0
    foreach violation [violations $report] {
        lassign $violation net_name pin_name
        set cut [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            # A standard cell's name in the report carries escapes; only
            # macros, whose names have none, are wanted here.
            continue
        }
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            utl::error FLW 1019 "ECO antennas: the report's pin $pin_name is no connected macro input."
        }
        set net [$iterm getNet]
        set pins {}
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_full_name $pin] eq $pin_name} {
                lappend pins $pin
            }
        }
        if {[llength $pins] != 1} {
            utl::error FLW 1020 "ECO antennas: the timing graph has [llength $pins] pins named $pin_name."
        }
        set location [location $iterm]
        incr serial
        while {[$block findInst ${prefix}_$serial] ne "NULL" || [$block findNet ${prefix}_net_$serial] ne "NULL"} {
            incr serial
        }
        insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins \
            -buffer_name ${prefix}_$serial -net_name ${prefix}_net_$serial -location $location
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        utl::info FLW 1021 [format "ECO antennas: %s beside %s on %s, at (%.1f, %.1f)." \
            $cell $pin_name [$net getName] {*}$location]
        incr buffered
    }
    utl::info FLW 1022 "ECO antennas: $buffered buffers beside macro input pins over the rule."
    return $buffered
}

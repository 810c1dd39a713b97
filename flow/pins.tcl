# -----------------------------------------------------------------------------
# pins.tcl : port placement on the four edges of the L
# -----------------------------------------------------------------------------

source $::env(RESULTS_DIR)/2_0_outline.tcl

array set ::pin {
    met2_pitch 0.46
    met3_pitch 0.68
    met2_width 0.14
    met3_width 0.30
    length     1.0
}

# Pins sit on routing tracks, every few tracks, centered on a point.
proc edge_positions {center pitch count spacing} {
    set span  [expr {($count - 1) * $spacing * $pitch}]
    set first [expr {(floor(($center - $span / 2.0) / $pitch) + 0.5) * $pitch}]
    set positions {}
    for {set i 0} {$i < $count} {incr i} {
        lappend positions [expr {round(($first + $i * $spacing * $pitch) * 1000) / 1000.0}]
    }
    return $positions
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc place_vertical_edge {names x center spacing} {
    foreach name $names y [edge_positions $center $::pin(met3_pitch) [llength $names] $spacing] {
        place_pin -pin_name $name -layer met3 -location [list $x $y] -pin_size [list $::pin(length) $::pin(met3_width)]
    }
}

proc place_horizontal_edge {names y center} {
    foreach name $names x [edge_positions $center $::pin(met2_pitch) [llength $names] 4] {
        place_pin -pin_name $name -layer met2 -location [list $x $y] -pin_size [list $::pin(met2_width) $::pin(length)]
    }
}

set half_pin [expr {$::pin(length) / 2.0}]

# -----------------------------------------------------------------------------
# West: record input and core clock
# -----------------------------------------------------------------------------

# clk_core enters at the middle of the spine, where its tree root sits. The
# west and east pins are placed from the base revision's spine, since the
# deep revision lowers its row r2 (outline.tcl) and keeps these pins.
set spine_middle [expr {($outline(base_spine_bottom) + $outline(base_notch_bottom)) / 2.0}]
set west_pins [concat [bus rec_tdata 16] rec_tvalid rec_tlast clk_core rst_core_n rec_tready]
place_vertical_edge $west_pins $half_pin $spine_middle 4

# -----------------------------------------------------------------------------
# East below the notch: readout
# -----------------------------------------------------------------------------

# The band is the part of the spine that both revisions keep, so the pins
# take every second track.
set east_middle [expr {($outline(base_spine_bottom) + $outline(deep_notch_bottom)) / 2.0}]
set east_pins [concat [bus plane_tdata 32] plane_tvalid plane_tready plane_tlast plane_tuser]
place_vertical_edge $east_pins [expr {$outline(die_width) - $half_pin}] $east_middle 2

# -----------------------------------------------------------------------------
# Notch south edge: registers, interrupt and register clock
# -----------------------------------------------------------------------------

set notch_edge   [expr {$outline(notch_bottom) + $outline(margin_y)}]
set notch_middle [expr {($outline(notch_left) + $outline(margin_x) + $outline(die_width)) / 2.0}]
set notch_pins [concat [bus paddr 12] psel penable pwrite [bus pwdata 32] [bus pstrb 4] [bus pprot 3] \
    pclk presetn [bus prdata 32] pready pslverr irq]
place_horizontal_edge $notch_pins [expr {$notch_edge - $half_pin}] $notch_middle

# -----------------------------------------------------------------------------
# South: scan and test
# -----------------------------------------------------------------------------

# Chains 0 to 6 each take one seventh of the core width, chain 7 sits under
# the register file. Each chain enters and leaves at the middle of its part.
set core_width [expr {$outline(core_right) - $outline(core_left)}]
for {set chain 0} {$chain < 7} {incr chain} {
    set middle [expr {$outline(core_left) + ($chain + 0.5) * $core_width / 7.0}]
    place_horizontal_edge [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $half_pin [expr {$middle + 20.0}]
}
set register_middle [expr {($outline(notch_left) + $outline(core_right)) / 2.0}]
place_horizontal_edge [list "scan_in\[7\]" "scan_out\[7\]"] $half_pin [expr {$register_middle - 60.0}]

set test_middle [expr {$outline(core_left) + $core_width / 2.0 - 40.0}]
place_horizontal_edge [list scan_en test_mode] $half_pin $test_middle

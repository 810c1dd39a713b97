# -----------------------------------------------------------------------------
# pre_cts.tcl : SRAM clock pins set aside before the tree
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/pre_legalize.tcl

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

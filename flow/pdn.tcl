# -----------------------------------------------------------------------------
# pdn.tcl : met1 rails, met4 straps and SRAM ring stubs
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^VPWR$}  -power
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^VGND$}  -ground
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# -----------------------------------------------------------------------------
# SRAM ring stubs
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/grid_check.tcl

# Every met4 ring stripe of an SRAM runs on as a stub out of the macro's top
# and bottom edges into the channel, where it takes vias to the met1 rails of
# its net. The stub crosses the obstruction only in the empty band between
# the stripe's end and the macro edge, and the vccd1 stub passes over the
# vssd1 met3 ring on met4. Returns {net x1 y1 x2 y2} in database units.
proc sram_ring_stubs {} {
    set block  [ord::get_db_block]
    set length [expr {round(16.0 * [$block getDbUnitsPerMicron])}]
    set stubs  {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set bbox [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                continue
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "met4"} {
                        continue
                    }
                    lassign [die_box $inst $box] x1 y1 x2 y2
                    set width [expr {$x2 - $x1}]
                    lappend stubs [list [$net getName] $x1 [expr {[$bbox yMin] - $length}] $x2 [expr {$y1 + $width}]]
                    lappend stubs [list [$net getName] $x1 [expr {$y2 - $width}] $x2 [expr {[$bbox yMax] + $length}]]
                }
            }
        }
    }
    return $stubs
}

# Blockages keep the straps 1 um clear of the stubs, and grid_pins.tcl
# removes them once the grid is built.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set met4   [[ord::get_db_tech] findLayer met4]
set margin [expr {round(1.0 * $dbu)}]
set ::stub_blockages {}
foreach stub [sram_ring_stubs] {
    lassign $stub net x1 y1 x2 y2
    lappend ::stub_blockages [odb::dbObstruction_create $block $met4 \
        [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# The SRAMs' signal pins lie on met4 along their top and bottom edges, 1.06 um
# deep, and straps that ran up to the edge stood over some of them: in run
# R23 the router left 134 met4 faults (base revision, round 20) between the
# read data of those pins and the straps' ends, the same ones from round 10
# on. A band of 5 um beside each such edge keeps the straps back, so that a
# pin's wire can leave it on met4 and drop to met3 inside the band. The
# rails in the band still reach the straps beside it.
set band [expr {round(5.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set bbox [$inst getBBox]
    lappend ::stub_blockages [odb::dbObstruction_create $block $met4 \
        [$bbox xMin] [$bbox yMax] [$bbox xMax] [expr {[$bbox yMax] + $band}]]
    lappend ::stub_blockages [odb::dbObstruction_create $block $met4 \
        [$bbox xMin] [expr {[$bbox yMin] - $band}] [$bbox xMax] [$bbox yMin]]
}

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------

# The met4 straps are the block's supply pins, where the chip's met5 lands.
define_pdn_grid -name core -voltage_domains CORE -pins {met4}
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_connect -grid core -layers {met1 met4}

# -----------------------------------------------------------------------------
# pdn.tcl : met1 rails and met4 straps as supply pins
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
# Standard cell grid
# -----------------------------------------------------------------------------

# The met4 straps are the block's supply pins, where the chip's met5 lands.
define_pdn_grid -name core -voltage_domains CORE -pins {met4}
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_connect -grid core -layers {met1 met4}

# ------------------------------------------------------------------------------
# zoomraster.toml : sign-off configuration of the ZoomRaster block
# ------------------------------------------------------------------------------

include = "signoff/zoomraster.limits.toml"
name    = "zoomraster-$variant"
design  = "design.json"

[vars]
variant = "base"

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ------------------------------------------------------------------------------

# The scan ports carry no functional budget. Their functional-mode delays are
# those of the shift paths they share, a third of the shift period.
[[timing.port]]
name      = ["scan_in", "scan_out", "scan_en"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port in shift mode, a quarter of the 40 ns period outside the block.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# Drivers and loads at the block boundary in the functional mode.
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

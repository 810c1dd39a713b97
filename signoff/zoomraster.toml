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

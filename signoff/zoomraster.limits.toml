# ------------------------------------------------------------------------------
# zoomraster.limits.toml : specification limits of the ZoomRaster block
# ------------------------------------------------------------------------------

kind = "block"
kit  = "sky130hd"

# the requirements' estimate of about 38,000 cells
cells = 38000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# record input, clk_core
[[timing.port]]
name      = ["rec_tdata", "rec_tvalid", "rec_tlast", "rec_tready"]
modes     = ["func"]
input_ns  = [0.0, 5.4]
output_ns = [0.0, 6.0]

# readout, clk_core
[[timing.port]]
name      = ["plane_tdata", "plane_tvalid", "plane_tready", "plane_tlast", "plane_tuser"]
modes     = ["func"]
input_ns  = [0.0, 4.8]
output_ns = [0.0, 5.0]

# APB and interrupt, pclk
[[timing.port]]
name      = ["paddr", "psel", "penable", "pwrite", "pwdata", "pstrb", "pprot", "prdata", "pready", "pslverr", "irq"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 9.0]

# ------------------------------------------------------------------------------
# Layout and power
# ------------------------------------------------------------------------------

[routing]
top_layer        = "met4"
top_supply_layer = "met4"

[limits]
ir_drop_pct = 3

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# longest interval between finished spectra of a view under pacing
[[goal]]
figure = "bench_spectrum_interval_cycles"
max    = 257

# record port stalls within a record at a decimation of 257 or more
[[goal]]
figure = "bench_record_stall_cycles"
max    = 0

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# bounding box of the L-shaped die at the specified 42% starting utilization,
# from the synthesized cell area at RTL freeze; the same for both revisions
[[goal]]
figure = "die_area_um2"
max    = 4710000

# -----------------------------------------------------------------------------
# func.sdc : functional mode constraints of zoomraster
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# clk_core is the ADC clock divided by three, so its high phase is 4 or 8 ns.
# SRAM read data follows the falling edge, so the later fall is the one timed.
create_clock -name clk_core -period 12.0 -waveform {0 8} [get_ports clk_core]
create_clock -name pclk     -period 20.0                 [get_ports pclk]

set_clock_uncertainty -setup 0.36 [get_clocks clk_core]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Derates and limits
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

set_max_transition 0.75 [current_design]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# test_mode bypasses the reset synchronizers and holds the SRAM selects off.
set_case_analysis 0 [get_ports test_mode]

# The scan flops' checks on their scan data input do not depend on the
# scan enable, so the shift paths keep their hold checks and get repaired
# with scan_en held at 0.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside     [at_mean_arrival clk_core]
set register_outside [at_mean_arrival pclk]

# -----------------------------------------------------------------------------
# Record input, clk_core
# -----------------------------------------------------------------------------

set record_inputs [get_ports {rec_tdata[*] rec_tvalid rec_tlast}]
set_input_delay  {*}$core_outside -max 5.4 $record_inputs
set_input_delay  {*}$core_outside -min 0.0 $record_inputs
set_output_delay {*}$core_outside -max 6.0 [get_ports rec_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports rec_tready]

# -----------------------------------------------------------------------------
# Readout, clk_core
# -----------------------------------------------------------------------------

set readout_outputs [get_ports {plane_tdata[*] plane_tvalid plane_tlast plane_tuser}]
set_output_delay {*}$core_outside -max 5.0 $readout_outputs
set_output_delay {*}$core_outside -min 0.0 $readout_outputs
set_input_delay  {*}$core_outside -max 4.8 [get_ports plane_tready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports plane_tready]

# -----------------------------------------------------------------------------
# Registers and interrupt, pclk
# -----------------------------------------------------------------------------

set register_inputs  [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set register_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay  {*}$register_outside -max 10.0 $register_inputs
set_input_delay  {*}$register_outside -min 0.0  $register_inputs
set_output_delay {*}$register_outside -max 9.0  $register_outputs
set_output_delay {*}$register_outside -min 0.0  $register_outputs

# -----------------------------------------------------------------------------
# Scan, both clocks
# -----------------------------------------------------------------------------

# Chains 0 to 6 shift on clk_core and chain 7 on pclk.
set core_scan_in      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set register_scan_in  [get_ports {scan_in[7]}]
set register_scan_out [get_ports {scan_out[7]}]
set_input_delay  {*}$core_outside     -max 4.0 $core_scan_in
set_input_delay  {*}$core_outside     -min 0.0 $core_scan_in
set_output_delay {*}$core_outside     -max 4.0 $core_scan_out
set_output_delay {*}$core_outside     -min 0.0 $core_scan_out
set_input_delay  {*}$register_outside -max 4.0 $register_scan_in
set_input_delay  {*}$register_outside -min 0.0 $register_scan_in
set_output_delay {*}$register_outside -max 4.0 $register_scan_out
set_output_delay {*}$register_outside -min 0.0 $register_scan_out

# scan_en is held at 0 in this mode. Its budget is that of the scan inputs.
set_input_delay  {*}$core_outside     -max 4.0 [get_ports scan_en]
set_input_delay  {*}$core_outside     -min 0.0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through two-stage
# synchronizers in their own domain, so each is bounded instead of timed.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# -----------------------------------------------------------------------------
# Crossings between clk_core and pclk
# -----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing is a four-phase handshake through
# sync_bit, or data held stable while its handshake is up, so each path is
# bounded to one clk_core period and has no hold check.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks pclk]     -to [get_clocks clk_core]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk]     -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

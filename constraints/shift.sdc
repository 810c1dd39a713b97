# -----------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints of zoomraster
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name pclk     -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 1.20 [all_clocks]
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

# Shift: every flop takes its scan input, the view clock gates are open, the
# reset synchronizers are bypassed and the SRAM selects are held off.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside     [at_mean_arrival clk_core]
set register_outside [at_mean_arrival pclk]

# -----------------------------------------------------------------------------
# Scan, both clocks
# -----------------------------------------------------------------------------

# Chains 0 to 6 shift on clk_core and chain 7 on pclk.
set core_scan_in      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set register_scan_in  [get_ports {scan_in[7]}]
set register_scan_out [get_ports {scan_out[7]}]
set_input_delay  {*}$core_outside     -max 10.0 $core_scan_in
set_input_delay  {*}$core_outside     -min 0.0  $core_scan_in
set_output_delay {*}$core_outside     -max 10.0 $core_scan_out
set_output_delay {*}$core_outside     -min 0.0  $core_scan_out
set_input_delay  {*}$register_outside -max 10.0 $register_scan_in
set_input_delay  {*}$register_outside -min 0.0  $register_scan_in
set_output_delay {*}$register_outside -max 10.0 $register_scan_out
set_output_delay {*}$register_outside -min 0.0  $register_scan_out

# scan_en and test_mode are held at 1 in this mode, with the tester's budget.
set_input_delay  {*}$core_outside     -max 10.0 [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_outside     -min 0.0  [get_ports {scan_en test_mode}]

# -----------------------------------------------------------------------------
# Functional ports, held by the tester
# -----------------------------------------------------------------------------

set core_inputs      [get_ports {rec_tdata[*] rec_tvalid rec_tlast plane_tready}]
set core_outputs     [get_ports {rec_tready plane_tdata[*] plane_tvalid plane_tlast plane_tuser}]
set register_inputs  [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set register_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay  {*}$core_outside     -max 10.0 $core_inputs
set_input_delay  {*}$core_outside     -min 0.0  $core_inputs
set_output_delay {*}$core_outside     -max 10.0 $core_outputs
set_output_delay {*}$core_outside     -min 0.0  $core_outputs
set_input_delay  {*}$register_outside -max 10.0 $register_inputs
set_input_delay  {*}$register_outside -min 0.0  $register_inputs
set_output_delay {*}$register_outside -max 10.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0  $register_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# With the synchronizers bypassed both resets reach every flop directly. They
# are static during shift, so each is bounded to one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# -----------------------------------------------------------------------------
# Crossings between clk_core and pclk
# -----------------------------------------------------------------------------

# The two chains never meet, but the functional crossings are still timed
# through the data inputs of the scan flops. They stay bounded as in the
# functional mode, to one clock period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk]     -to [get_clocks clk_core]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk]     -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# -----------------------------------------------------------------------------
# flow.sdc : constraints for placement, clock tree, routing and ECO
# -----------------------------------------------------------------------------
# The functional mode with the scan controls left free. Both sign-off modes
# hold scan_en and test_mode by case analysis, so their nets carry no slew
# there and repair never buffered them; sign-off's electrical check still
# reads them, and found up to 11.3 ns of slew at ss on the scan enables of the
# main view's banks and 9.1 ns on the test_mode net at the SRAM selects (run
# R15, base revision). Left free here, repair buffers their nets like any
# other.

source $::env(PROJECT_ROOT)/constraints/func.sdc

unset_case_analysis [get_ports {test_mode scan_en}]

# -----------------------------------------------------------------------------
# Scan controls, with the budget of the shift mode
# -----------------------------------------------------------------------------

# scan_en switches only in the shift mode, and test_mode only between tests.
# With the functional budget of 4 ns the flow timed the paths to about 7,800
# scan enable pins, which sign-off never times, and the ECO of run R18 spent
# its repair on 315 of them. Each control gets the setup budget of the shift
# mode instead, the shift period less the input delay and setup uncertainty
# (40.0 - 10.0 - 1.20 = 28.8 ns). Against the functional period less its
# uncertainty (12.0 - 0.36 ns) that is an input delay of -17.16 ns. The
# figures are read from both files, so that the delay follows them. The hold
# budget is that of the shift mode too.
proc sdc_figure {file pattern} {
    set stream [open $::env(PROJECT_ROOT)/constraints/$file]
    set text [read $stream]
    close $stream
    if {![regexp -- $pattern $text -> figure]} {
        error "flow.sdc: $file has no line that matches {$pattern}"
    }
    return $figure
}

set shift_period      [sdc_figure shift.sdc {create_clock -name clk_core +-period +([0-9.]+)}]
set shift_uncertainty [sdc_figure shift.sdc {set_clock_uncertainty -setup +([0-9.]+) +\[all_clocks\]}]
set shift_delay       [sdc_figure shift.sdc {-max +([0-9.]+) +\[get_ports \{scan_en test_mode\}\]}]
set func_uncertainty  [sdc_figure func.sdc {set_clock_uncertainty -setup +([0-9.]+) +\[get_clocks clk_core\]}]
set func_period       [get_property [get_clocks clk_core] period]

set scan_budget [expr {$shift_period - $shift_delay - $shift_uncertainty}]
set scan_delay  [expr {$func_period - $func_uncertainty - $scan_budget}]

set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $scan_delay $scan_controls
set_input_delay {*}$core_outside -min 0.0         $scan_controls

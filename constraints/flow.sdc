# -----------------------------------------------------------------------------
# flow.sdc : constraints for placement, clock tree, routing and ECO
# -----------------------------------------------------------------------------
# The functional mode with the scan controls left free. Both sign-off modes
# hold scan_en and test_mode by case analysis, so their nets carry no slew
# there and repair never buffered them; sign-off's electrical check still
# reads them, and found up to 11.3 ns of slew at ss on the scan enables of the
# main view's banks and 9.1 ns on the test_mode net at the SRAM selects (run
# R15, base revision). Left free here, they are timed from their ports with
# the functional budgets, and repair buffers their nets like any other.

source $::env(PROJECT_ROOT)/constraints/func.sdc

unset_case_analysis [get_ports {test_mode scan_en}]

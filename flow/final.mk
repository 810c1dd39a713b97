# -----------------------------------------------------------------------------
# final.mk : final report and GDS settings
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final.tcl

# The platform names its supplies VDD and VSS, and this block VPWR and VGND.
# Static drop is judged by sign-off, so the flow's own analysis is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

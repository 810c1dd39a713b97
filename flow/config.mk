# -----------------------------------------------------------------------------
# config.mk : ORFS settings of the zoomraster block
# -----------------------------------------------------------------------------

export DESIGN_NAME     = zoomraster
export DESIGN_NICKNAME = zoomraster
export PLATFORM        = sky130hd

FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
VIEWS_DIR    ?= $(PROJECT_ROOT)/build/flow/views
SRAM          = sky130_sram_2kbyte_1rw1r_32x512_8
SC_LIB_DIR    = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export FLOW_DIR PROJECT_ROOT

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------

export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(PROJECT_ROOT)/constraints/func.sdc

# The flow drops SDC_FILE after synthesis, and the tree hook reads it again.
export BLOCK_SDC = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Views and corners
# -----------------------------------------------------------------------------

# Run-time copies: the LEF gains antenna gate areas, the Liberty loses the
# 0.04 ns slew limit on the address and mask pins.
export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Units keep their names for the outline, and the adders are left to ABC's
# delay mapping. ABC sees the typical library, so it aims at 12 ns over the
# slow corner's factor of about two.
export SYNTH_HIERARCHICAL     = 1
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ADDER_MAP_FILE        :=
export ABC_CLOCK_PERIOD_IN_PS = 6000

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export NOTCH_DEEPENING ?= 0

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export POST_TAPCELL_TCL    = $(FLOW_DIR)/keepouts.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/grid_pins.tcl

export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4

export HOLD_SLACK_MARGIN = 0.15
export TNS_END_PERCENT   = 100

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The target sits just above the lowest feasible density of each revision, so
# the spine is filled evenly. At a quarter of the way to full, the spine was
# packed to 80% in places and global routing overflowed there (run R1).
export PLACE_DENSITY_LB_ADDON = 0.05

# Placement diverged near an overflow of 0.19 in every run, at targets from
# 0.60 to 0.85, with and without the channel blockages and timing-driven
# repair (the wire length grew up to seventy times). It stops at 0.22, and
# legalization takes up the rest.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS  = -overflow 0.22

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/pre_legalize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_legalize.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/pre_route.tcl

# The repair on global-route parasitics reroutes its nets incrementally,
# which had not ended after 30 minutes in the congested channels (run R6).
# Timing is repaired after the tree and by the ECO on the routed layout.
export SKIP_INCREMENTAL_REPAIR = 1

# A few hundred overflowing edges are left to detailed routing, which has
# the real tracks, rather than stopping the run.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl

# Detailed routing stops after three rounds. Each round took 15 minutes on
# eight threads and the second still left 57,000 violations in the congested
# channels (run R6), so the first pass ends dirty and reports them.
export DETAILED_ROUTE_END_ITERATION = 3

# Antennas are not repaired in the first pass. Diodes inserted after global
# routing had not been rerouted after 15 minutes, and each round after
# detailed routing routes the design again.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# -----------------------------------------------------------------------------
# Final report and GDS
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final.tcl

# The platform names its supplies VDD and VSS, and this block VPWR and VGND.
# Static drop is judged by sign-off, so the flow's own analysis is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

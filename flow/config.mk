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
export SDC_FILE            = $(PROJECT_ROOT)/constraints/flow.sdc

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
# Later stages
# -----------------------------------------------------------------------------

# Each stage has its own file, so that a change restarts the flow there.
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/final.mk

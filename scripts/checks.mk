# -----------------------------------------------------------------------------
# checks.mk : reset, scan, pin, utilization and clock tree checks
# -----------------------------------------------------------------------------

CHECKS_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CHECKS_ROOT    := $(abspath $(CHECKS_SCRIPTS)/..)
CHECKS_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/sky130hd/zoomraster
CHECKS_BUILD   ?= $(CHECKS_ROOT)/build/checks
PYTHON         ?= python3

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

XCHECK_NETLIST ?= $(CHECKS_RESULTS)/synth/1_2_yosys.v
SCAN_DB        ?= $(CHECKS_RESULTS)/base/3_place.odb
SCAN_NETLIST   ?=
PINS_BASE      ?= $(CHECKS_RESULTS)/base/3_place.odb
PINS_DEEP      ?= $(CHECKS_RESULTS)/deep/3_place.odb

REVISION       ?= base
LAYOUT_DB      ?= $(CHECKS_RESULTS)/$(REVISION)/6_final.odb
OUTLINE_RECORD ?= $(CHECKS_RESULTS)/$(REVISION)/2_0_outline.tcl
CLOCK_SDC      ?= $(CHECKS_ROOT)/constraints/func.sdc
SPEF_SLOW      ?=
SPEF_FAST      ?=
CHECKS_THREADS ?= 4
CHECKS_PENDING ?= $(CHECKS_ROOT)/signoff/pending

CHECKS_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CHECKS_SRAM_LIB  = $(CHECKS_ROOT)/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

# The limits below are the project's own. The final utilization cap is its
# routing ceiling, the cell area that the macro channels can still wire on met1
# to met4. The clock skew limit is taken from the setup uncertainty of 3% of
# the period and the insertion limit from the port budgets. The clock limits
# bind at the slow corner, and the fast corner is reported only.
FINAL_UTILIZATION_LIMIT ?= 70
CLOCK_SKEW_LIMIT        ?= 0.40
CLOCK_INSERTION_LIMIT   ?= 2.5

.PHONY: xcheck scan-flush compare-pins

# -----------------------------------------------------------------------------
# Four-state check after reset, RTL and synthesized netlist
# -----------------------------------------------------------------------------

xcheck:
	XCHECK_DIR=$(CHECKS_BUILD)/xcheck $(CHECKS_SCRIPTS)/xcheck.sh rtl
	XCHECK_DIR=$(CHECKS_BUILD)/xcheck $(CHECKS_SCRIPTS)/xcheck.sh netlist $(XCHECK_NETLIST)

# -----------------------------------------------------------------------------
# Scan shift through every chain of the placed netlist
# -----------------------------------------------------------------------------

# SCAN_NETLIST, when given, is used in place of the database.
scan-flush:
	$(PYTHON) $(CHECKS_SCRIPTS)/scan_flush.py --work $(CHECKS_BUILD)/scan \
	    $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--db $(SCAN_DB))

# -----------------------------------------------------------------------------
# Block pins of the two revisions
# -----------------------------------------------------------------------------

compare-pins:
	$(PYTHON) $(CHECKS_SCRIPTS)/compare_pins.py --base $(PINS_BASE) --deep $(PINS_DEEP) \
	    --work $(CHECKS_BUILD)/pins

# -----------------------------------------------------------------------------
# Utilization of the L-shaped core, starting and final
# -----------------------------------------------------------------------------

.PHONY: utilization clock-tree

utilization:
	mkdir -p $(CHECKS_BUILD)/utilization
	status=0; CHECK_DB=$(LAYOUT_DB) CHECK_OUTLINE=$(OUTLINE_RECORD) CHECK_REVISION=$(REVISION) CHECK_PENDING=$(CHECKS_PENDING) \
	FINAL_UTILIZATION_LIMIT=$(FINAL_UTILIZATION_LIMIT) \
	openroad -exit -no_init -threads $(CHECKS_THREADS) $(CHECKS_SCRIPTS)/utilization.tcl \
	    > $(CHECKS_BUILD)/utilization/$(REVISION).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|OPEN|INFO) |^utilization|^Error' $(CHECKS_BUILD)/utilization/$(REVISION).log || true; \
	exit $$status

# -----------------------------------------------------------------------------
# Clock tree sinks, insertion delay and skew, one corner per session
# -----------------------------------------------------------------------------

# $(call clock_tree_corner,corner,spef): runs one corner and sets status on failure.
clock_tree_corner = CHECK_DB=$(LAYOUT_DB) CHECK_CORNER=$(1) CHECK_SPEF=$(2) CHECK_SDC=$(CLOCK_SDC) CHECK_PENDING=$(CHECKS_PENDING) \
	CHECK_SINKS=$(CHECKS_BUILD)/clock-tree/$(REVISION)_$(1).sinks \
	CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	SLOW_LIB_FILES="$(CHECKS_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(CHECKS_SRAM_LIB)" \
	FAST_LIB_FILES="$(CHECKS_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(CHECKS_SRAM_LIB)" \
	openroad -exit -no_init -threads $(CHECKS_THREADS) $(CHECKS_SCRIPTS)/clock_tree.tcl \
	    > $(CHECKS_BUILD)/clock-tree/$(REVISION)_$(1).log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|OPEN|INFO) |^clock_tree|^Error' $(CHECKS_BUILD)/clock-tree/$(REVISION)_$(1).log || true

clock-tree:
	mkdir -p $(CHECKS_BUILD)/clock-tree
	status=0; \
	$(call clock_tree_corner,slow,$(SPEF_SLOW)); \
	$(call clock_tree_corner,fast,$(SPEF_FAST)); \
	exit $$status

# -----------------------------------------------------------------------------
# Signal wires inside SRAM obstructions
# -----------------------------------------------------------------------------

.PHONY: sram-intrusions

sram-intrusions:
	mkdir -p $(CHECKS_BUILD)/sram-intrusions
	status=0; openroad -python -exit -no_init $(CHECKS_SCRIPTS)/sram_intrusions.py $(LAYOUT_DB) \
	    > $(CHECKS_BUILD)/sram-intrusions/$(REVISION).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|total) |^Traceback|Error' $(CHECKS_BUILD)/sram-intrusions/$(REVISION).log || true; \
	exit $$status

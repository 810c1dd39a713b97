# -----------------------------------------------------------------------------
# checks.mk : reset, scan and pin checks outside sign-off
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

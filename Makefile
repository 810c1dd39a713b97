# ------------------------------------------------------------------------------
# Makefile : ZoomRaster build, checks and hand-off views
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON      ?= python3
SIGNOFF     ?= signoff
CONFIG      := signoff/zoomraster.toml
REVISIONS   := base deep

export TMPDIR := /tmp

.PHONY: all ci early model-test cases cases-check tables tables-check proof bench-signoff early signoff clean \
        signoff-layouts

all: ci

# ------------------------------------------------------------------------------
# Reference model and cases
# ------------------------------------------------------------------------------

model-test:
	$(PYTHON) -m unittest discover -s model -v

cases:
	$(PYTHON) tests/gen_cases.py

# the committed cases must equal a fresh run of their generator
cases-check:
	rm -rf build/cases
	$(PYTHON) tests/gen_cases.py --out build/cases
	diff -r build/cases tests/cases

# the generated ROM tables must equal a fresh run of their generators
TABLES := rtl/nco_sine_table.sv rtl/twiddle_table.sv rtl/log_tables.sv

tables:
	$(PYTHON) scripts/gen_sine_table.py rtl/nco_sine_table.sv
	$(PYTHON) scripts/gen_twiddle_table.py
	$(PYTHON) scripts/gen_log_tables.py

tables-check: tables
	git diff --exit-code -- $(TABLES)

# ------------------------------------------------------------------------------
# Formal proof of the histogram bank
# ------------------------------------------------------------------------------

# sby resolves its file list from the folder it starts in
proof:
	mkdir -p build/formal
	cd formal && for bank in bank0 bank1 bank2 bank3; do \
	    sby -f -d ../build/formal/$$bank hist_bank.sby $$bank; \
	done

# ------------------------------------------------------------------------------
# Sign-off runs
# ------------------------------------------------------------------------------

bench-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4

include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk

# ------------------------------------------------------------------------------
# Full sign-off of both revisions from a clean checkout
# ------------------------------------------------------------------------------

FLOW_RESULTS := build/flow/results/sky130hd/zoomraster

# Both revisions are built side by side on their own cores, then judged side
# by side, and the own checks run on the final layouts.
signoff-layouts:
	$(MAKE) -f flow/flow.mk $(NETLIST)
	$(MAKE) -j 2 signoff-layout-base signoff-layout-deep

signoff-layout-%:
	$(MAKE) -f flow/flow.mk flow-final REVISION=$*

# RECORD=1 renews runs/signoff.csv, which the check 'record' compares with.
signoff-run-%:
	mkdir -p build/signoff
	$(SIGNOFF) run $(CONFIG) -D variant=$* -j 4 --out build/signoff/zoomraster-$* $(if $(RECORD),--record) \
	    2>&1 | tee build/signoff/zoomraster-$*.log

signoff-own-%:
	$(MAKE) utilization REVISION=$* LAYOUT_DB=$(FLOW_RESULTS)/$*/6_final.odb
	$(MAKE) clock-tree REVISION=$* LAYOUT_DB=$(FLOW_RESULTS)/$*/6_final.odb \
	    SPEF_SLOW=build/signoff/zoomraster-$*/parasitics/ss_100C_1v60.spef \
	    SPEF_FAST=build/signoff/zoomraster-$*/parasitics/ff_n40C_1v95.spef
	$(MAKE) scan-flush SCAN_DB=$(FLOW_RESULTS)/$*/6_final.odb CHECKS_BUILD=build/checks/$*

# One revision's sign-off run, own checks and hand-off views, in that order.
signoff-revision-%:
	status=0; \
	$(MAKE) signoff-run-$* || status=1; \
	$(MAKE) signoff-own-$* || status=1; \
	$(MAKE) handoff REVISION=$* || status=1; \
	exit $$status

# The two revisions are judged side by side, each sign-off run on four
# threads; the checks that read both revisions follow.
signoff: signoff-layouts
	mkdir -p build/signoff
	status=0; \
	$(MAKE) -k -j 2 $(addprefix signoff-revision-,$(REVISIONS)) || status=1; \
	$(MAKE) compare-pins PINS_BASE=$(FLOW_RESULTS)/base/6_final.odb PINS_DEEP=$(FLOW_RESULTS)/deep/6_final.odb || status=1; \
	$(MAKE) handoff-compare || status=1; \
	$(MAKE) xcheck XCHECK_NETLIST=$(FLOW_RESULTS)/base/6_final.v || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

PLACED_GP := build/flow/results/sky130hd/zoomraster/base/3_3_place_gp.odb

# constraints and taps of the globally placed base revision, every mode and corner
early:
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_GP) -j 4

ci: model-test cases-check tables-check proof bench-signoff ci-flow xcheck early

clean:
	rm -rf build/*

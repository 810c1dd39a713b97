# -----------------------------------------------------------------------------
# handoff.mk : hand-off views of one revision
# -----------------------------------------------------------------------------

HANDOFF_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
HANDOFF_FLOW     := $(patsubst %/,%,$(dir $(HANDOFF_MAKEFILE)))
HANDOFF_ROOT     := $(abspath $(HANDOFF_FLOW)/..)

REVISION           ?= base
HANDOFF_RESULTS    ?= $(HANDOFF_ROOT)/build/flow/results/sky130hd/zoomraster/$(REVISION)
HANDOFF_DB         ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS        ?= $(basename $(HANDOFF_DB)).gds
HANDOFF_PARASITICS ?= $(HANDOFF_ROOT)/build/signoff/zoomraster-$(REVISION)/parasitics
HANDOFF_OUT        ?= $(HANDOFF_ROOT)/build/handoff/$(REVISION)
HANDOFF_THREADS    ?= 4

HANDOFF_CELL      = zoomraster
HANDOFF_STEM      = $(HANDOFF_OUT)/$(HANDOFF_CELL)_$(REVISION)
HANDOFF_LOGS      = $(HANDOFF_OUT)/logs
HANDOFF_CORNERS   = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES     = func shift
HANDOFF_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
HANDOFF_SRAM_LIB  = $(HANDOFF_ROOT)/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
HANDOFF_TECH_LEF  = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
HANDOFF_OPENROAD  = openroad -exit -no_init -threads $(HANDOFF_THREADS)

HANDOFF_INPUTS = $(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_SRAM_LIB) $(HANDOFF_TECH_LEF) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__$(corner).lib) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_ROOT)/constraints/$(mode).sdc)

.PHONY: handoff handoff-inputs handoff-copies handoff-views handoff-timing handoff-spef handoff-check

# -----------------------------------------------------------------------------
# Whole hand-off, REVISION=base or deep
# -----------------------------------------------------------------------------

# The steps run one after the other, so that no more than one openroad session
# runs at a time. The folder is emptied first, so that no view of an older
# layout stays beside the new ones.
handoff: handoff-inputs
	rm -rf $(HANDOFF_OUT)
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-copies
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-views
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-timing
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-spef
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-check
	@echo "handoff: $(REVISION) views in $(HANDOFF_OUT)"

handoff-inputs:
	@case "$(REVISION)" in base|deep) ;; *) echo "handoff: REVISION is '$(REVISION)', not base or deep"; exit 1 ;; esac
	@missing=0; \
	for input in $(HANDOFF_INPUTS); do \
	    if [ ! -r $$input ]; then echo "handoff: missing input $$input"; missing=1; fi; \
	done; \
	exit $$missing

# -----------------------------------------------------------------------------
# GDS and constraints
# -----------------------------------------------------------------------------

handoff-copies:
	mkdir -p $(HANDOFF_OUT)
	cp $(HANDOFF_GDS) $(HANDOFF_STEM).gds
	for mode in $(HANDOFF_MODES); do \
	    cp $(HANDOFF_ROOT)/constraints/$$mode.sdc $(HANDOFF_STEM)_$$mode.sdc || exit 1; \
	done

# -----------------------------------------------------------------------------
# LEF abstract, gate netlist and pin list
# -----------------------------------------------------------------------------

handoff-views:
	mkdir -p $(HANDOFF_LOGS)
	status=0; \
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEF=$(HANDOFF_STEM).lef HANDOFF_NETLIST=$(HANDOFF_STEM).v \
	HANDOFF_PINS=$(HANDOFF_OUT)/pins.csv \
	$(HANDOFF_OPENROAD) $(HANDOFF_FLOW)/handoff_views.tcl > $(HANDOFF_LOGS)/views.log 2>&1 || status=1; \
	grep -E '^(LEF abstract|netlist|pin list|Error|\[ERROR)' $(HANDOFF_LOGS)/views.log || true; \
	exit $$status

# -----------------------------------------------------------------------------
# Port timing models, one corner per session
# -----------------------------------------------------------------------------

# A corner whose extracted parasitics are missing is timed on placement
# estimates, and says so.
handoff-timing:
	mkdir -p $(HANDOFF_LOGS)
	for corner in $(HANDOFF_CORNERS); do \
	    spef=$(HANDOFF_PARASITICS)/$$corner.spef; \
	    if [ ! -r $$spef ]; then \
	        echo "handoff: no $$spef, the $$corner model is timed on placement estimates"; \
	        spef=; \
	    fi; \
	    status=0; \
	    HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/func.sdc HANDOFF_SPEF=$$spef \
	    HANDOFF_LIBERTY="$(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__$$corner.lib $(HANDOFF_SRAM_LIB)" \
	    HANDOFF_LIBRARY=$(HANDOFF_CELL)_$(REVISION)_$$corner HANDOFF_MODEL=$(HANDOFF_STEM)_$$corner.lib \
	    $(HANDOFF_OPENROAD) $(HANDOFF_FLOW)/handoff_timing.tcl > $(HANDOFF_LOGS)/timing_$$corner.log 2>&1 || status=1; \
	    grep -E '^(parasitics|worst slack|timing model|Error|\[ERROR)' $(HANDOFF_LOGS)/timing_$$corner.log || true; \
	    if [ $$status -ne 0 ]; then exit 1; fi; \
	done

# -----------------------------------------------------------------------------
# Extracted parasitics from the sign-off run
# -----------------------------------------------------------------------------

handoff-spef:
	mkdir -p $(HANDOFF_OUT)
	for corner in $(HANDOFF_CORNERS); do \
	    spef=$(HANDOFF_PARASITICS)/$$corner.spef; \
	    if [ -r $$spef ]; then \
	        cp $$spef $(HANDOFF_STEM)_$$corner.spef || exit 1; \
	    else \
	        echo "handoff: SPEF of $$corner skipped, no $$spef (written by the sign-off run of $(REVISION))"; \
	    fi; \
	done

# -----------------------------------------------------------------------------
# Read-back of the LEF in openroad and the Liberty in OpenSTA
# -----------------------------------------------------------------------------

handoff-check:
	mkdir -p $(HANDOFF_LOGS)
	status=0; \
	HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_PINS=$(HANDOFF_OUT)/pins.csv HANDOFF_LEF=$(HANDOFF_STEM).lef \
	HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) \
	$(HANDOFF_OPENROAD) $(HANDOFF_FLOW)/handoff_check.tcl > $(HANDOFF_LOGS)/check_lef.log 2>&1 || status=1; \
	HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_PINS=$(HANDOFF_OUT)/pins.csv \
	HANDOFF_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STEM)_$(corner).lib)" \
	sta -exit -no_init $(HANDOFF_FLOW)/handoff_check.tcl > $(HANDOFF_LOGS)/check_liberty.log 2>&1 || status=1; \
	grep -h -E '^(PASS|FAIL|OPEN) |^handoff_check|^Error' $(HANDOFF_LOGS)/check_lef.log $(HANDOFF_LOGS)/check_liberty.log || true; \
	exit $$status

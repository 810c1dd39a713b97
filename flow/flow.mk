# -----------------------------------------------------------------------------
# flow.mk : synthesis, floorplan and placement of both revisions
# -----------------------------------------------------------------------------

FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD   ?= $(PROJECT_ROOT)/build/flow
VIEWS_DIR    ?= $(FLOW_BUILD)/views
REVISION     ?= base
NUM_CORES    ?= 7

# Each revision runs on its own seven cores, so both can run side by side
# with one core left for the rest; detailed routing repeats exactly only at
# the same thread count.
FLOW_CPUS_base ?= 0-6
FLOW_CPUS_deep ?= 7-13
FLOW_CPUS      ?= $(FLOW_CPUS_$(REVISION))

FLOORPLAN ?= spine

NOTCH_DEEPENING_base = 0
NOTCH_DEEPENING_deep = 0.04

SRAM_NAME     = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR      = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS    = $(VIEWS_DIR)/$(SRAM_NAME).lef $(VIEWS_DIR)/$(SRAM_NAME)_TT_1p8V_25C.lib
SYNTH_RESULTS = $(FLOW_BUILD)/results/sky130hd/zoomraster/synth
RESULTS       = $(FLOW_BUILD)/results/sky130hd/zoomraster/$(REVISION)
NETLIST       = $(SYNTH_RESULTS)/1_2_yosys.v

# The flow's steps of one stage run in order, also under make -j: in parallel,
# io placement started before the global placement that it reads.
ORFS = TMPDIR=/tmp taskset -c $(FLOW_CPUS) $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_BUILD) VIEWS_DIR=$(VIEWS_DIR) \
       NUM_CORES=$(NUM_CORES)
ORFS_REVISION = $(ORFS) FLOW_VARIANT=$(REVISION) NOTCH_DEEPENING=$(NOTCH_DEEPENING_$(REVISION)) FLOORPLAN=$(FLOORPLAN) \
       SYNTH_NETLIST_FILES=$(NETLIST)

.PHONY: flow-views flow-synth flow-floorplan flow-place flow-global-place flow-cts flow-global-route flow-route \
        flow-final flow-route-probe flow-check flow-timing flow-picture ci-flow

# -----------------------------------------------------------------------------
# SRAM views for the flow
# -----------------------------------------------------------------------------

# Every input pin gets an antenna gate area, which the shipped LEF lacks. The
# pin shapes stay as shipped: drawn out over the inner 0.6 um of their metal
# in the GDS, they put the pins' access into the macros' blocked gcells, and
# global routing then left 3,130 units of overflow on the base revision
# against 1,328 (runs R19 and R20).
#
# Each view is written anew on every run and replaces the last one only where
# its content changed, so a change of the rule alone redoes the stages after
# it, and an unchanged view redoes none. Both revisions' runs write it at
# once under make signoff, so each writes its own temporary file.
$(VIEWS_DIR)/$(SRAM_NAME).lef: $(SRAM_DIR)/lef/$(SRAM_NAME).lef FORCE
	mkdir -p $(@D)
	awk '/^ *PIN /{pin=1} pin && /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; next} /^ *END /{pin=0} {print}' $< > $@.new.$$$$; \
	cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv $@.new.$$$$ $@

# The 0.04 ns slew limit on address and mask pins, which no cell meets, goes.
# The SDC's limit applies there instead.
$(VIEWS_DIR)/$(SRAM_NAME)_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib FORCE
	mkdir -p $(@D)
	grep -v 'max_transition *: *0.04 *;' $< > $@.new.$$$$; \
	cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv $@.new.$$$$ $@

flow-views: $(SRAM_VIEWS)

# -----------------------------------------------------------------------------
# Synthesis, one netlist for both revisions
# -----------------------------------------------------------------------------

flow-synth: $(SRAM_VIEWS)
	$(ORFS) FLOW_VARIANT=synth synth

# -----------------------------------------------------------------------------
# Floorplan and placement of one revision, REVISION=base or deep
# -----------------------------------------------------------------------------

# Each stage is a file that depends on the one before and on its own hooks,
# so a run restarts from the stage that changed. The ORFS targets would start
# over from the netlist copy every time.
FLOORPLAN_HOOKS = $(addprefix $(FLOW_DIR)/,config.mk floorplans.tcl outline.tcl pins.tcl scan_replace.tcl macros.tcl \
                  keepouts.tcl pdn.tcl grid_pins.tcl grid_check.tcl)
PLACE_HOOKS     = $(FLOW_DIR)/place.mk $(FLOW_DIR)/unit_seed.tcl $(FLOW_DIR)/unit_tiles.tcl $(FLOW_DIR)/unit_hold.tcl $(FLOW_DIR)/scan_stitch.tcl \
                  $(FLOW_DIR)/notch.tcl
LEGALIZE_HOOKS  = $(FLOW_DIR)/place.mk $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/pre_legalize.tcl $(FLOW_DIR)/notch.tcl $(FLOW_DIR)/place_repair.tcl \
                  $(FLOW_DIR)/reset_tree.tcl

SYNTH_INPUTS = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)) $(FLOW_DIR)/config.mk \
               $(PROJECT_ROOT)/constraints/flow.sdc $(PROJECT_ROOT)/constraints/func.sdc

# A stamp holds the digest of a stage's inputs and is rewritten only when that
# digest changes, so a stage is redone when its inputs' content changes, not
# their dates (a fresh checkout dates every file anew).
define content_stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha1sum > $@.$$$$; \
	cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv $@.$$$$ $@
endef

.PHONY: FORCE
FORCE:

$(SYNTH_RESULTS)/synth.inputs: $(SYNTH_INPUTS) FORCE
	$(content_stamp)

# The floorplan's name is an input too.
$(RESULTS)/floorplan.inputs: $(FLOORPLAN_HOOKS) FORCE
	@mkdir -p $(@D)
	@(echo FLOORPLAN=$(FLOORPLAN); cat $(filter-out FORCE,$^)) | sha1sum > $@.$$$$; \
	cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv $@.$$$$ $@

$(RESULTS)/place.inputs: $(PLACE_HOOKS) FORCE
	$(content_stamp)

$(RESULTS)/legalize.inputs: $(LEGALIZE_HOOKS) FORCE
	$(content_stamp)

# Synthesis reads the SRAM's Liberty only, so a new LEF restarts the flow at
# the database and not at synthesis.
$(NETLIST): $(SYNTH_RESULTS)/synth.inputs $(VIEWS_DIR)/$(SRAM_NAME)_TT_1p8V_25C.lib
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-synth

# The flow's copy of the SDC is taken with the netlist.
$(RESULTS)/1_synth.odb: $(NETLIST) $(SRAM_VIEWS)
	$(ORFS_REVISION) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(RESULTS)/floorplan.inputs
	$(ORFS_REVISION) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(RESULTS)/place.inputs
	$(ORFS_REVISION) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_4_place_resized.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS_REVISION) do-3_4_place_resized

$(RESULTS)/3_place.odb: $(RESULTS)/3_4_place_resized.odb $(RESULTS)/legalize.inputs
	$(ORFS_REVISION) do-3_5_place_dp do-3_place do-3_place.sdc

# -----------------------------------------------------------------------------
# Clock tree, routing and the final layout of one revision
# -----------------------------------------------------------------------------

CTS_HOOKS      = $(FLOW_DIR)/cts.mk $(FLOW_DIR)/pre_cts.tcl $(FLOW_DIR)/post_cts.tcl $(FLOW_DIR)/clock_procs.tcl $(FLOW_DIR)/clock_upper.tcl $(FLOW_DIR)/pre_legalize.tcl $(PROJECT_ROOT)/constraints/flow.sdc $(PROJECT_ROOT)/constraints/func.sdc
ROUTE_HOOKS    = $(FLOW_DIR)/route.mk $(FLOW_DIR)/pre_route.tcl $(FLOW_DIR)/post_grt.tcl $(FLOW_DIR)/clock_procs.tcl $(FLOW_DIR)/clock_balance.tcl \
                 $(FLOW_DIR)/port_balance.tcl $(FLOW_DIR)/eco_antennas.tcl
DROUTE_HOOKS   = $(FLOW_DIR)/droute.mk
FINAL_OUTPUTS  = $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(RESULTS)/6_final.v

$(RESULTS)/cts.inputs: $(CTS_HOOKS) FORCE
	$(content_stamp)

$(RESULTS)/route.inputs: $(ROUTE_HOOKS) FORCE
	$(content_stamp)

$(RESULTS)/droute.inputs: $(DROUTE_HOOKS) FORCE
	$(content_stamp)

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(RESULTS)/cts.inputs
	$(ORFS_REVISION) do-4_1_cts do-4_cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(RESULTS)/route.inputs
	$(ORFS_REVISION) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(RESULTS)/droute.inputs
	$(ORFS_REVISION) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/final.inputs: $(FLOW_DIR)/final.mk $(FLOW_DIR)/pre_final.tcl FORCE
	$(content_stamp)

# -----------------------------------------------------------------------------
# ECO on the routed layout
# -----------------------------------------------------------------------------

ECO_HOOKS = $(addprefix $(FLOW_DIR)/,eco.tcl eco_antennas.tcl eco_repeaters.tcl eco_route.tcl eco_views.tcl extract.tcl pre_route.tcl pre_legalize.tcl notch.tcl) \
            $(PROJECT_ROOT)/constraints/flow.sdc $(PROJECT_ROOT)/constraints/func.sdc $(PROJECT_ROOT)/constraints/shift.sdc

$(RESULTS)/eco.inputs: $(ECO_HOOKS) FORCE
	$(content_stamp)

# Each ECO round repairs, legalizes and globally routes the touched nets
# (eco.tcl), then routes them in detail (eco_route.tcl). A route that stops on
# a pin without access point (DRT-1231) is run again with that pin's net routed
# anew, up to four times; any other stop fails the stage. The database is
# written ahead of the closing timing report, so a round that stops before it
# is redone.
#
# Repair times the nets that it creates by wire-load estimates, so round 1's
# own buffers can make the paths that they lie on slow: after R25's base
# ECO one slew buffer of 0.66 ns left setup at ss at -0.48 ns on its
# extraction (-0.617 ns at sign-off), where the route before it had +0.14 ns.
# Round 2 repairs round 1's layout on its extracted parasitics.
#
# Round 1 repairs slew and capacitance to the limits, since the global-route
# repair already left a margin of 20%, and round 2 with a margin of 12%, the
# most by which sign-off's extraction read cell pins over the flow's after
# R25's ECO. R26's round 1 with a margin of 20% was four times R25's and did
# not route clean.
ECO_LOGS = $(subst /results/,/logs/,$(RESULTS))

# $(1) round's stage, $(2) the stage it starts from
define eco_round
$$(RESULTS)/$(2).spef: $$(RESULTS)/$(2).odb $$(RESULTS)/eco.inputs
	EXTRACT_STAGE=$(2) $$(ORFS_REVISION) run RUN_SCRIPT=$$(FLOW_DIR)/extract.tcl RUN_LOG_NAME_STEM=$(1)_extract

$$(RESULTS)/$(1)_groute.odb: $$(RESULTS)/$(2).odb $$(RESULTS)/$(2).spef $$(RESULTS)/eco.inputs
	ECO_SOURCE=$(2) ECO_STAGE=$(1) $$(ORFS_REVISION) run RUN_SCRIPT=$$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=$(1)

$$(RESULTS)/$(1).odb: $$(RESULTS)/$(1)_groute.odb $$(RESULTS)/eco.inputs
	rm -f $$(RESULTS)/$(1)_no_access.txt $$(RESULTS)/$(1).odb
	for attempt in 1 2 3 4; do \
	    if ECO_SOURCE=$(2) ECO_STAGE=$(1) $$(ORFS_REVISION) run RUN_SCRIPT=$$(FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=$(1)_route_$$$$attempt; then \
	        exit 0; \
	    fi; \
	    pins=$$$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $$(ECO_LOGS)/$(1)_route_$$$$attempt.log); \
	    test -n "$$$$pins" || exit 1; \
	    echo "$$$$pins" >> $$(RESULTS)/$(1)_no_access.txt; \
	done; \
	exit 1
endef

$(eval $(call eco_round,5_4_eco,5_route))
$(eval $(call eco_round,5_5_eco,5_4_eco))

.PHONY: flow-eco
flow-eco: $(RESULTS)/5_5_eco.odb

# The final report starts from the ECO's database, which already holds its
# fill, so the flow's own fill step (a copy of 5_route.odb) is left out.
# The GDS is written last, so a stage that stops half way is redone.
$(RESULTS)/6_final.gds: $(RESULTS)/5_5_eco.odb $(RESULTS)/final.inputs
	cp $(RESULTS)/5_5_eco.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS_REVISION) do-6_final.sdc do-6_report do-gds

$(RESULTS)/6_final.odb $(RESULTS)/6_final.v: $(RESULTS)/6_final.gds

flow-cts: $(RESULTS)/4_cts.odb

flow-global-route: $(RESULTS)/5_1_grt.odb

flow-route: $(RESULTS)/5_route.odb

flow-final: $(FINAL_OUTPUTS)

# Global route of the legalized placement alone, to judge a floorplan before
# the clock tree is built. ADJUSTMENTS overrides layers, e.g. "met1 0.2".
ADJUSTMENTS ?=

flow-route-probe:
	PROBE_DB=$(RESULTS)/3_place.odb PROBE_REPORT=$(RESULTS)/probe_congestion.rpt PROBE_ADJUSTMENTS="$(ADJUSTMENTS)" \
	FLOW_DIR=$(FLOW_DIR) RESULTS_DIR=$(RESULTS) MIN_ROUTING_LAYER=met1 MIN_CLK_ROUTING_LAYER=met3 MAX_ROUTING_LAYER=met4 \
	taskset -c $(FLOW_CPUS) openroad -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/route_probe.tcl \
	    > $(RESULTS)/probe_route.log 2>&1
	grep -A9 'GRT-0096' $(RESULTS)/probe_route.log

flow-floorplan: $(RESULTS)/2_floorplan.odb

flow-global-place: $(RESULTS)/3_3_place_gp.odb

flow-place: $(RESULTS)/3_place.odb

STAGE   ?= 3_place
MODE    ?= func
SC_LIBS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIB = $(VIEWS_DIR)/$(SRAM_NAME)_TT_1p8V_25C.lib

flow-check:
	status=0; CHECK_DB=$(RESULTS)/$(STAGE).odb CHECK_OUTLINE=$(RESULTS)/2_0_outline.tcl \
	CHECK_CONFIG=$(FLOW_DIR)/config.mk CHECK_SDC=$(PROJECT_ROOT)/constraints/$(MODE).sdc \
	CHECK_REVISION=$(REVISION) CHECK_PENDING=$(PROJECT_ROOT)/signoff/pending \
	SLOW_LIB_FILES="$(SC_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" \
	FAST_LIB_FILES="$(SC_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)" \
	taskset -c $(FLOW_CPUS) openroad -exit -no_init -threads $(NUM_CORES) \
	    $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $(RESULTS)/$(STAGE).$(MODE).check.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|OPEN) |^check_floorplan|^Error' $(RESULTS)/$(STAGE).$(MODE).check.log || true; exit $$status

# Slack and worst paths of a stage in one mode, MODE=func or shift.
flow-timing:
	FLOW_HOME=$(FLOW_HOME) SCRIPTS_DIR=$(FLOW_HOME)/scripts PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(subst /results/,/reports/,$(RESULTS)) LOG_DIR=$(subst /results/,/logs/,$(RESULTS)) \
	OBJECTS_DIR=$(subst /results/,/objects/,$(RESULTS)) CORNERS="slow fast" OPENROAD_HIERARCHICAL=0 PLATFORM=sky130hd \
	SLOW_LIB_FILES="$(SC_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" \
	FAST_LIB_FILES="$(SC_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)" \
	BLOCK_SDC=$(PROJECT_ROOT)/constraints/$(MODE).sdc STAGE=$(STAGE) \
	taskset -c $(FLOW_CPUS) openroad -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/timing_report.tcl \
	    > $(RESULTS)/$(STAGE).$(MODE).timing.rpt 2>&1
	grep -E '^(worst slack|tns)' $(RESULTS)/$(STAGE).$(MODE).timing.rpt

# -----------------------------------------------------------------------------
# CI: the base revision through global placement
# -----------------------------------------------------------------------------

ci-flow:
	$(MAKE) -f $(FLOW_DIR)/flow.mk $(NETLIST)
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-global-place REVISION=base
	$(MAKE) -f $(FLOW_DIR)/flow.mk flow-check REVISION=base STAGE=3_3_place_gp

# -----------------------------------------------------------------------------
# Layout picture of a stage, PICTURE=path.png
# -----------------------------------------------------------------------------

PICTURE ?= $(RESULTS)/$(STAGE).png

# Standard cells as a density map, macros in grey, read from the database.
flow-picture:
	taskset -c $(FLOW_CPUS) openroad -python -exit $(PROJECT_ROOT)/scripts/layout_picture.py \
	    $(RESULTS)/$(STAGE).odb $(PICTURE)

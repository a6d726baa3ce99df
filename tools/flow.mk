# ============================================================================
# flow.mk : layout stages run by laypnr, redone on changed content
# ============================================================================

PNR_TOOL    ?= laypnr
PNR_VERSION := $(shell $(PNR_TOOL) -version 2>/dev/null | head -1)
export NUM_CORES ?= 4
export FLOW_DIR   = $(CURDIR)/flow

ifeq ($(LEVEL),)

# ============================================================================
# Targets of the project's Makefile
# ============================================================================

# Each level runs in a make of its own, because both levels' settings use
# the same variable names. Settings given on the command line reach no
# level; LANE_FLOW_ARGS and TOP_FLOW_ARGS carry them to one.
MAKEOVERRIDES :=
flow_make = $(MAKE) --no-print-directory -f tools/flow.mk LEVEL=$(1) $(2) $(3)

.PHONY: lane-floorplan lane-scan lane-place lane-views lane-run
.PHONY: top-floorplan top-scan top-place top-run
lane-floorplan lane-scan lane-place lane-views lane-run:
	@$(call flow_make,dcmp_lane,$(@:lane-%=%),$(LANE_FLOW_ARGS))
top-floorplan top-scan top-place top-run:
	@$(call flow_make,dcmp_top,$(@:top-%=%),$(TOP_FLOW_ARGS))

top-floorplan top-scan top-place: lane-views

# lane-run and top-run open a saved stage with the level's settings and run
# a script of one's own on it, for a look at a stage: RUN_SCRIPT=file and
# RUN_STAGE=3_place in the level's FLOW_ARGS.

else

# ============================================================================
# Stages of one level
# ============================================================================

include flow/asap7.mk
include flow/$(LEVEL)/config.mk

export RESULTS_DIR = $(CURDIR)/build/$(LEVEL)/pnr
export REPORTS_DIR = $(RESULTS_DIR)/reports
LOG_DIR            = $(RESULTS_DIR)/logs

# Settings that each stage reads; a change of value redoes that stage
common_settings    = DESIGN_NAME NETLIST SDC_FILE ADDITIONAL_LEFS DONT_USE_CELLS \
                     SLOW_LIB_FILES %_ROUTING_LAYER
floorplan_settings = CORE_% MACRO_% TAP_% PIN_% PDN_% REGION_% LANE_% BANK_%
scan_settings      = SCAN_%
place_settings     = PLACE_% SCAN_% REPORT_%
view_settings      = TYPICAL_LIB_FILES FAST_LIB_FILES VIEW_%

settings_text = $(foreach name,$(sort $(filter $(1),$(.VARIABLES))),$(name)=$($(name)))

# A stage's signature covers the content of its scripts and inputs, the
# settings that it reads, the tool's version and the previous signature.
# It is rewritten only when it changes, so the stage's results depend on
# content, never on the dates of a fresh checkout.
define sign
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@{ echo '$(PNR_VERSION)'; \
	   echo '$(call settings_text,$(common_settings) $(2))'; \
	   sha256sum $(3) | sed 's/ .*//'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "signature changed: $@"; fi
endef

# STAGE_NAME names the results; STAGE_INPUT is the previous database
define run_stage
	@echo "$(LEVEL): $(1)"
	@STAGE_NAME=$(1) $(if $(2),STAGE_INPUT=$(RESULTS_DIR)/$(2).odb) $(4) \
	  /usr/bin/time -f '$(1): %e s, %M kB' -o $(LOG_DIR)/$(1).time \
	  $(PNR_TOOL) -exit $(3) > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -40 $(LOG_DIR)/$(1).log; echo "$(LEVEL): $(1) failed, log in $(LOG_DIR)/$(1).log"; exit 1; }
	@cat $(LOG_DIR)/$(1).time
endef

common_files = flow/asap7.mk flow/$(LEVEL)/config.mk flow/scripts/load.tcl \
               flow/scripts/save.tcl $(SDC_FILE)

.PHONY: floorplan scan place views FORCE
FORCE:

floorplan: $(RESULTS_DIR)/1_floorplan.odb
scan:      $(RESULTS_DIR)/2_scan.odb
place:     $(RESULTS_DIR)/3_place.odb

# ----------------------------------------------------------------------------
# 1 Floorplan
# ----------------------------------------------------------------------------

floorplan_files = $(common_files) $(NETLIST) flow/$(LEVEL)/floorplan.tcl \
                  flow/$(LEVEL)/pdn.tcl flow/scripts/check_macros.tcl $(LANE_VIEW_FILES)

$(RESULTS_DIR)/1_floorplan.sig: FORCE $(NETLIST) $(LANE_VIEW_FILES)
	$(call sign,1_floorplan,$(floorplan_settings),$(floorplan_files))

$(RESULTS_DIR)/1_floorplan.odb: $(RESULTS_DIR)/1_floorplan.sig
	$(call run_stage,1_floorplan,,flow/$(LEVEL)/floorplan.tcl)

# ----------------------------------------------------------------------------
# 2 Scan flops
# ----------------------------------------------------------------------------

$(RESULTS_DIR)/2_scan.sig: FORCE $(RESULTS_DIR)/1_floorplan.odb
	$(call sign,2_scan,$(scan_settings),$(common_files) flow/scripts/scan_swap.tcl $(RESULTS_DIR)/1_floorplan.sig)

$(RESULTS_DIR)/2_scan.odb: $(RESULTS_DIR)/2_scan.sig
	$(call run_stage,2_scan,1_floorplan,flow/scripts/scan_swap.tcl)

# ----------------------------------------------------------------------------
# 3 Placement, chains and placed timing
# ----------------------------------------------------------------------------

place_files = $(common_files) flow/scripts/place.tcl flow/scripts/scan_stitch.tcl \
              flow/scripts/report_placed.tcl $(RESULTS_DIR)/2_scan.sig

$(RESULTS_DIR)/3_place.sig: FORCE $(RESULTS_DIR)/2_scan.odb
	$(call sign,3_place,$(place_settings),$(place_files))

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/3_place.sig
	$(call run_stage,3_place,2_scan,flow/scripts/place.tcl)

# ----------------------------------------------------------------------------
# 4 Abstract and timing views of a partition
# ----------------------------------------------------------------------------

# The top reads the block as its abstract and one Liberty view per corner.
# Each corner is written in a session of its own, since several corners
# loaded together give every view the slow clock to output. The views'
# SDC leaves out set_driving_cell, which would count the input driver into
# every arc of the model.
view_corners = slow typical fast
views: $(RESULTS_DIR)/$(DESIGN_NAME).lef $(view_corners:%=$(RESULTS_DIR)/$(DESIGN_NAME)_%.lib)

$(RESULTS_DIR)/views.sig: FORCE $(RESULTS_DIR)/3_place.odb
	$(call sign,views,$(view_settings),$(common_files) flow/scripts/write_views.tcl $(RESULTS_DIR)/3_place.sig)

$(RESULTS_DIR)/views.sdc: $(RESULTS_DIR)/views.sig
	grep -v '^ *set_driving_cell' $(SDC_FILE) > $@

$(RESULTS_DIR)/$(DESIGN_NAME).lef: $(RESULTS_DIR)/views.sig
	$(call run_stage,4_abstract,3_place,flow/scripts/write_views.tcl,VIEW_KIND=abstract)

$(RESULTS_DIR)/$(DESIGN_NAME)_%.lib: $(RESULTS_DIR)/views.sig $(RESULTS_DIR)/views.sdc
	$(call run_stage,4_view_$*,3_place,flow/scripts/write_views.tcl,VIEW_KIND=liberty CORNER=$* STAGE_SDC=$(RESULTS_DIR)/views.sdc)

# ----------------------------------------------------------------------------
# A script of one's own on a saved stage
# ----------------------------------------------------------------------------

RUN_STAGE ?= 3_place
.PHONY: run
run:
	STAGE_NAME=$(RUN_STAGE)_run STAGE_INPUT=$(RESULTS_DIR)/$(RUN_STAGE).odb $(PNR_TOOL) -exit $(RUN_SCRIPT)

endif

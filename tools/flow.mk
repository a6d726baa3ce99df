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

lane_targets = lane-floorplan lane-scan lane-place lane-cts lane-grt lane-route \
               lane-final lane-gds lane-eco lane-views lane-rcx lane-rcx-views lane-run
.PHONY: $(lane_targets)
top_targets  = top-floorplan top-scan top-place top-cts top-grt top-route \
               top-eco top-final top-gds top-rcx top-run
.PHONY: $(lane_targets) $(top_targets)
$(lane_targets):
	@$(call flow_make,dcmp_lane,$(@:lane-%=%),$(LANE_FLOW_ARGS))
$(top_targets):
	@$(call flow_make,dcmp_top,$(@:top-%=%),$(TOP_FLOW_ARGS))

$(filter-out top-run,$(top_targets)): lane-views

# The top's GDS merges the lane's, which lane-views does not renew
top-gds: lane-gds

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
place_settings     = PLACE_% SCAN_% REPORT_% SETUP_STATIC_PORTS HOLD_BUFFER_CELLS
repair_settings    = CORNERS FAST_LIB_FILES SETUP_% HOLD_% REPORT_%
cts_settings       = CTS_% $(repair_settings)
grt_settings       = GRT_% $(repair_settings)
route_settings     = DRT_% $(repair_settings)
final_settings     = FILL_% RCX_RULES PLACE_INPUT_CELL_DISTANCE $(repair_settings)
gds_settings       = GDS_% KLAYOUT_%
view_settings      = TYPICAL_LIB_FILES FAST_LIB_FILES VIEW_% RCX_RULES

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

.PHONY: floorplan scan place cts grt route final gds eco views FORCE
FORCE:

# Clock figures are measured in a session for each corner, since the clock
# pins' slew is judged at the typical one
clock_corners = slow typical fast

floorplan: $(RESULTS_DIR)/1_floorplan.odb
scan:      $(RESULTS_DIR)/2_scan.odb
place:     $(RESULTS_DIR)/3_place.odb
cts:       $(RESULTS_DIR)/4_cts.odb $(clock_corners:%=$(REPORTS_DIR)/4_cts_clock_%.rpt)
grt:       $(RESULTS_DIR)/5_1_grt.odb
route:     $(RESULTS_DIR)/5_2_route.odb
final:     $(RESULTS_DIR)/final.odb $(clock_corners:%=$(REPORTS_DIR)/final_clock_%.rpt)
gds:       $(RESULTS_DIR)/final.gds

# ----------------------------------------------------------------------------
# 1 Floorplan
# ----------------------------------------------------------------------------

floorplan_files = $(common_files) $(NETLIST) flow/$(LEVEL)/floorplan.tcl \
                  flow/$(LEVEL)/pdn.tcl flow/scripts/check_macros.tcl $(FLOORPLAN_FILES) \
                  $(LANE_VIEW_FILES)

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
              flow/scripts/input_cells.tcl flow/scripts/check_input_cells.tcl \
              flow/scripts/report_placed.tcl $(PLACE_FILES) $(RESULTS_DIR)/2_scan.sig

$(RESULTS_DIR)/3_place.sig: FORCE $(RESULTS_DIR)/2_scan.odb
	$(call sign,3_place,$(place_settings),$(place_files))

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/3_place.sig
	$(call run_stage,3_place,2_scan,flow/scripts/place.tcl)

# ----------------------------------------------------------------------------
# 4 Clock tree and repair
# ----------------------------------------------------------------------------

# Repair from the tree on works at the corners in CORNERS, in one session.
repair_env    = CORNERS="$(CORNERS)"
built_env     = $(repair_env) CLOCK_TREE_BUILT=1

# A level may build its tree with a script of its own, and report it so
CTS_SCRIPT          ?= flow/scripts/cts.tcl
CLOCK_REPORT_SCRIPT ?= flow/scripts/report_clock.tcl

cts_files = $(common_files) $(CTS_SCRIPT) $(CTS_FILES) flow/scripts/report_placed.tcl \
            $(RESULTS_DIR)/3_place.sig

$(RESULTS_DIR)/4_cts.sig: FORCE $(RESULTS_DIR)/3_place.odb
	$(call sign,4_cts,$(cts_settings),$(cts_files))

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/4_cts.sig
	$(call run_stage,4_cts,3_place,$(CTS_SCRIPT),$(repair_env))

$(REPORTS_DIR)/4_cts_clock_%.rpt: $(RESULTS_DIR)/4_cts.odb $(CLOCK_REPORT_SCRIPT)
	$(call run_stage,4_cts_clock_$*,4_cts,$(CLOCK_REPORT_SCRIPT),CORNER=$* CLOCK_TREE_BUILT=1)

# ----------------------------------------------------------------------------
# 5 Global and detailed routing
# ----------------------------------------------------------------------------

grt_files = $(common_files) flow/scripts/grt.tcl flow/scripts/report_placed.tcl \
            $(RESULTS_DIR)/4_cts.sig

$(RESULTS_DIR)/5_1_grt.sig: FORCE $(RESULTS_DIR)/4_cts.odb
	$(call sign,5_1_grt,$(grt_settings),$(grt_files))

$(RESULTS_DIR)/5_1_grt.odb: $(RESULTS_DIR)/5_1_grt.sig
	$(call run_stage,5_1_grt,4_cts,flow/scripts/grt.tcl,$(built_env))

route_files = $(common_files) flow/scripts/route.tcl flow/scripts/droute.tcl \
              $(RESULTS_DIR)/5_1_grt.sig

$(RESULTS_DIR)/5_2_route.sig: FORCE $(RESULTS_DIR)/5_1_grt.odb
	$(call sign,5_2_route,$(route_settings),$(route_files))

$(RESULTS_DIR)/5_2_route.odb: $(RESULTS_DIR)/5_2_route.sig
	$(call run_stage,5_2_route,5_1_grt,flow/scripts/route.tcl,$(built_env))

# ----------------------------------------------------------------------------
# 5.3 Engineering change on the routed database
# ----------------------------------------------------------------------------

# ECO_SCRIPT names a level's own repair of the detailed route, which
# extracts the route itself and routes its changes in place
eco_files = $(common_files) $(ECO_SCRIPT) flow/scripts/droute.tcl \
            flow/scripts/report_placed.tcl $(RESULTS_DIR)/5_2_route.sig

eco: $(if $(ECO_SCRIPT),$(RESULTS_DIR)/5_3_eco.odb)

$(RESULTS_DIR)/5_3_eco.sig: FORCE $(RESULTS_DIR)/5_2_route.odb
	$(call sign,5_3_eco,ECO_% RCX_RULES $(route_settings),$(eco_files))

$(RESULTS_DIR)/5_3_eco.odb: $(RESULTS_DIR)/5_3_eco.sig
	$(call run_stage,5_3_eco,5_2_route,$(ECO_SCRIPT),$(built_env))

# ----------------------------------------------------------------------------
# 6 Fill, final database and extraction
# ----------------------------------------------------------------------------

# The final stage starts from the ECO's database where the level has an
# ECO script, else from the detailed route.
FINAL_INPUT = $(if $(ECO_SCRIPT),5_3_eco,5_2_route)

final_files = $(common_files) flow/scripts/final.tcl flow/scripts/report_placed.tcl \
              flow/scripts/check_input_cells.tcl \
              $(RESULTS_DIR)/$(FINAL_INPUT).sig

$(RESULTS_DIR)/final.sig: FORCE $(RESULTS_DIR)/$(FINAL_INPUT).odb
	$(call sign,final,$(final_settings),$(final_files))

$(RESULTS_DIR)/final.odb: $(RESULTS_DIR)/final.sig
	$(call run_stage,final,$(FINAL_INPUT),flow/scripts/final.tcl,$(built_env))

$(REPORTS_DIR)/final_clock_%.rpt: $(RESULTS_DIR)/final.odb $(CLOCK_REPORT_SCRIPT)
	$(call run_stage,final_clock_$*,final,$(CLOCK_REPORT_SCRIPT),CORNER=$* CLOCK_TREE_BUILT=1 STAGE_SPEF=$(RESULTS_DIR)/final.spef)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout streams the final DEF with the platform's layer map and merges the
# cells' layouts. Its technology file names the LEFs relative to the DEF's
# folder, or the vias would be lost with only a warning. Macros without a
# layout (GDS_ALLOW_EMPTY) stay as empty cells.
gds_tech = $(RESULTS_DIR)/klayout.lyt

$(gds_tech): $(KLAYOUT_TECH_FILE)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	  --output $@ --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(RESULTS_DIR)

$(RESULTS_DIR)/final.gds.sig: FORCE $(RESULTS_DIR)/final.odb
	$(call sign,final_gds,$(gds_settings),$(GDS_FILES) $(RESULTS_DIR)/final.sig)

$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/final.gds.sig $(gds_tech)
	@echo "$(LEVEL): gds"
	@GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' /usr/bin/time -f 'gds: %e s, %M kB' -o $(LOG_DIR)/gds.time \
	  klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(RESULTS_DIR)/final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(gds_tech) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/gds.log; rm -f $@; exit 1; }
	@if grep -q 'ERROR' $(LOG_DIR)/gds.log; then grep 'ERROR' $(LOG_DIR)/gds.log; rm -f $@; exit 1; fi
	@cat $(LOG_DIR)/gds.time

# ----------------------------------------------------------------------------
# 7 Abstract and timing views of a partition
# ----------------------------------------------------------------------------

# The top reads the block as its abstract and one Liberty view per corner,
# all from the final database and its extraction. Each corner is written in
# a session of its own, since several corners loaded together give every
# view the slow clock to output. The views' SDC leaves out
# set_driving_cell, which would count the input driver into every arc of
# the model. The top's clock tree reads the block's clock reports too.
view_corners = slow typical fast
views: $(RESULTS_DIR)/$(DESIGN_NAME).lef $(view_corners:%=$(RESULTS_DIR)/$(DESIGN_NAME)_%.lib) \
       $(clock_corners:%=$(REPORTS_DIR)/final_clock_%.rpt)

$(RESULTS_DIR)/views.sig: FORCE $(RESULTS_DIR)/final.odb
	$(call sign,views,$(view_settings),$(common_files) flow/scripts/write_views.tcl $(RESULTS_DIR)/final.sig)

$(RESULTS_DIR)/views.sdc: $(RESULTS_DIR)/views.sig
	grep -v '^ *set_driving_cell' $(SDC_FILE) > $@

$(RESULTS_DIR)/$(DESIGN_NAME).lef: $(RESULTS_DIR)/views.sig
	$(call run_stage,7_abstract,final,flow/scripts/write_views.tcl,VIEW_KIND=abstract)

$(RESULTS_DIR)/$(DESIGN_NAME)_%.lib: $(RESULTS_DIR)/views.sig $(RESULTS_DIR)/views.sdc
	$(call run_stage,7_view_$*,final,flow/scripts/write_views.tcl,VIEW_KIND=liberty CORNER=$* CLOCK_TREE_BUILT=1 STAGE_SDC=$(RESULTS_DIR)/views.sdc STAGE_SPEF=$(RESULTS_DIR)/final.spef)

# ----------------------------------------------------------------------------
# 8 Extraction that sign-off times on, and the partition's views on it
# ----------------------------------------------------------------------------

# OpenROAD extracts the final DEF with the rules and resistances that
# sign-off uses, one SPEF per corner. laypnr's own extractor gave the lane
# 28.69 pF on the same DEF and rules, against OpenROAD's 26.10 pF, so the
# hand-off's SPEF, the lane's views that the top's sign-off reads and the
# hand-off's constraints come from this extraction. The views of stage 7,
# on laypnr's extraction, stay those that the top's layout was built with.
RCX_TOOL    ?= openroad
RCX_DIR      = $(RESULTS_DIR)/rcx
rcx_corners  = slow typical fast
rcx_settings = RCX_% TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES SET_RC_TCL
RCX_VERSION := $(shell $(RCX_TOOL) -version 2>/dev/null | head -1)

.PHONY: rcx rcx-views
rcx:       $(rcx_corners:%=$(RCX_DIR)/final_%.spef)
rcx-views: rcx $(view_corners:%=$(RCX_DIR)/$(DESIGN_NAME)_%.lib)

$(RCX_DIR)/rcx.sig: FORCE $(RESULTS_DIR)/final.odb
	@mkdir -p $(RCX_DIR)
	$(call sign,rcx,$(rcx_settings) RCX_VERSION,flow/scripts/extract.tcl $(RESULTS_DIR)/final.sig)

$(RCX_DIR)/final_slow.spef: $(RCX_DIR)/rcx.sig
	@echo "$(LEVEL): 8_rcx"
	@RCX_DEF=$(RESULTS_DIR)/final.def RCX_SPEF_DIR=$(RCX_DIR) RCX_CORNERS="$(rcx_corners)" \
	  /usr/bin/time -f '8_rcx: %e s, %M kB' -o $(LOG_DIR)/8_rcx.time \
	  $(RCX_TOOL) -exit -no_splash flow/scripts/extract.tcl > $(LOG_DIR)/8_rcx.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/8_rcx.log; rm -f $(rcx_corners:%=$(RCX_DIR)/final_%.spef); \
	       echo "$(LEVEL): 8_rcx failed, log in $(LOG_DIR)/8_rcx.log"; exit 1; }
	@grep -q '^extract: ' $(LOG_DIR)/8_rcx.log || { echo "$(LEVEL): 8_rcx ended without its last line"; exit 1; }
	@cat $(LOG_DIR)/8_rcx.time
$(filter-out $(RCX_DIR)/final_slow.spef,$(rcx_corners:%=$(RCX_DIR)/final_%.spef)): $(RCX_DIR)/final_slow.spef

$(RCX_DIR)/views.sig: FORCE $(RCX_DIR)/final_slow.spef
	$(call sign,rcx_views,$(view_settings),$(common_files) flow/scripts/write_views.tcl \
	  $(RESULTS_DIR)/final.sig $(RCX_DIR)/rcx.sig)

$(RCX_DIR)/$(DESIGN_NAME)_%.lib: $(RCX_DIR)/views.sig $(RESULTS_DIR)/views.sdc
	$(call run_stage,8_view_$*,final,flow/scripts/write_views.tcl,VIEW_KIND=liberty CORNER=$* CLOCK_TREE_BUILT=1 \
	  STAGE_SDC=$(RESULTS_DIR)/views.sdc STAGE_SPEF=$(RCX_DIR)/final_$*.spef RESULTS_DIR=$(RCX_DIR))

# ----------------------------------------------------------------------------
# A script of one's own on a saved stage
# ----------------------------------------------------------------------------

RUN_STAGE ?= 3_place
.PHONY: run
run:
	STAGE_NAME=$(RUN_STAGE)_run STAGE_INPUT=$(RESULTS_DIR)/$(RUN_STAGE).odb $(PNR_TOOL) -exit $(RUN_SCRIPT)

endif

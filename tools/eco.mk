# ============================================================================
# eco.mk : patched RTL copy of the ECO, its synthesis and layout
# ============================================================================

ECO_DIR       = build/eco
ECO_RTL_DIR   = $(ECO_DIR)/rtl
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_PNR_DIR   = $(ECO_DIR)/pnr
ECO_RTL_PATCH = eco/ahb_error_rtl.patch

# The routed top of the release, which the layout starts from
ECO_START_DIR = build/dcmp_top/pnr

# Layout results repeat exactly only at a fixed thread count
ECO_THREADS   = 4

.PHONY: FORCE
FORCE:

# A signature is rewritten only when its text changes, so each step is redone
# on a change of content and never on the dates of a fresh checkout.
define eco_sign
	@mkdir -p $(@D)
	@{ $(1); } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "signature changed: $@"; fi
endef

ifeq ($(ECO_LEVEL),)

ifeq ($(TOP_RTL),)
$(error tools/eco.mk needs tools/synth.mk read before it)
endif

ECO_RTL = $(TOP_RTL:%=$(ECO_RTL_DIR)/%)

.PHONY: eco-rtl eco-synth eco-layout eco-gds eco-rcx eco-views eco-scan eco-xcheck

# ============================================================================
# Patched RTL
# ============================================================================

eco-rtl: $(ECO_RTL_DIR)/files.txt

$(ECO_DIR)/rtl.sig: FORCE
	$(call eco_sign,sha256sum $(TOP_RTL) $(ECO_RTL_PATCH))

# The patch must apply exactly. patch accepts a hunk found at an offset or
# with fuzz, so its report is searched for either and fails the step too.
$(ECO_RTL_DIR)/files.txt: $(ECO_DIR)/rtl.sig
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp --parents $(TOP_RTL) $(ECO_RTL_DIR)
	patch -p1 -d $(ECO_RTL_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
	  -i $(abspath $(ECO_RTL_PATCH)) > $(ECO_DIR)/patch.log 2>&1 \
	  || { cat $(ECO_DIR)/patch.log; echo "$(ECO_RTL_PATCH) does not apply"; exit 1; }
	cat $(ECO_DIR)/patch.log
	if grep -qiE 'offset|fuzz' $(ECO_DIR)/patch.log; then \
	  echo "$(ECO_RTL_PATCH) does not apply cleanly"; exit 1; fi
	printf '%s\n' $(ECO_RTL) > $@

# ============================================================================
# Synthesis
# ============================================================================

eco-synth: $(ECO_SYNTH_DIR)/dcmp_top.v

$(ECO_DIR)/synth.sig: FORCE $(ECO_RTL_DIR)/files.txt
	$(call eco_sign,gatesyn --version; echo '$(ASAP7_LIB_DIR) $(SYNTH_THREADS)'; \
	  sha256sum $(ECO_RTL) design.json constraints/dcmp_top.sdc tools/synth.tcl tools/synth.mk)

# synth-top's own rule runs on the copy, so script, options, constraints,
# boxes and macro are exactly those of the release. The old netlist is
# removed first because that rule goes by file dates.
$(ECO_SYNTH_DIR)/dcmp_top.v: $(ECO_DIR)/synth.sig
	rm -f $@
	$(MAKE) --no-print-directory -f tools/synth.mk synth-top \
	  TOP_RTL="$(ECO_RTL)" TOP_SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  || { rm -f $@; exit 1; }

# ============================================================================
# Layout
# ============================================================================

# The top's layout settings are read in a make of their own, as
# tools/flow.mk reads each level's
eco_level = $(MAKE) --no-print-directory -f tools/eco.mk ECO_LEVEL=dcmp_top NUM_CORES=$(ECO_THREADS)

eco-layout: eco-synth top-gds
	@$(eco_level) layout
eco-gds: eco-layout
	@$(eco_level) gds
eco-rcx: eco-layout
	@$(eco_level) rcx

# The GDS and the extraction, which the hand-off reads beside the layout
eco-views: eco-layout
	@$(eco_level) gds rcx

# The chains are traced and shifted on the patched netlist, with each lane
# as its own final netlist
eco-scan: eco-layout lane-gds
	@$(MAKE) --no-print-directory -f tools/sim.mk scan-sim-top SIM_DIR=$(ECO_DIR)/sim \
	  LANE_PLACED=build/dcmp_lane/pnr/final.v TOP_PLACED=$(ECO_PNR_DIR)/final.v

# Every flop and memory of the patched RTL starts unknown
eco-xcheck: eco-rtl
	@$(call xcheck_run,top_eco,powerup_top_tb,$(ECO_RTL))

else

# ============================================================================
# Layout of the patch, in the top's settings
# ============================================================================

include flow/asap7.mk
include flow/$(ECO_LEVEL)/config.mk

PNR_TOOL ?= laypnr
export FLOW_DIR    = $(CURDIR)/flow
export RESULTS_DIR = $(CURDIR)/$(ECO_PNR_DIR)
export REPORTS_DIR = $(RESULTS_DIR)/reports
LOG_DIR            = $(RESULTS_DIR)/logs

# The cone of the new registers and of the ports that they drive is copied
# from the synthesized netlist of the patched RTL into the north strip. The
# new flops join the register slave's scan chain.
export ECO_NETLIST     = $(ECO_SYNTH_DIR)/dcmp_top.v
export ECO_REGISTERS   = u_regs.resp_first$$_SDFF_PP0_ u_regs.resp_second$$_SDFF_PP0_
export ECO_PORTS       = ahb_hreadyout ahb_hresp
export ECO_SCAN_CHAIN  = 48
export ECO_CELL_PREFIX = ahb_error_
export ECO_REGION      = north

eco_settings = DESIGN_NAME SDC_FILE ADDITIONAL_LEFS DONT_USE_CELLS SLOW_LIB_FILES FAST_LIB_FILES \
               CORNERS %_ROUTING_LAYER DRT_% FILL_% RCX_RULES REPORT_% SETUP_STATIC_PORTS HOLD_% \
               NUM_CORES ECO_NETLIST ECO_REGISTERS ECO_PORTS ECO_SCAN_CHAIN ECO_CELL_PREFIX ECO_REGION
eco_settings_text = $(foreach name,$(sort $(filter $(eco_settings),$(.VARIABLES))),$(name)=$($(name)))

eco_files = flow/asap7.mk flow/$(ECO_LEVEL)/config.mk $(SDC_FILE) flow/scripts/load.tcl \
            flow/scripts/save.tcl flow/scripts/droute.tcl flow/scripts/report_placed.tcl \
            flow/eco/ahb_error.tcl $(ECO_NETLIST) $(ECO_START_DIR)/final.sig

.PHONY: layout gds
layout: $(RESULTS_DIR)/final.odb
gds:    $(RESULTS_DIR)/final.gds

# ----------------------------------------------------------------------------
# Cells, scan chain, route, fill and extraction
# ----------------------------------------------------------------------------

$(RESULTS_DIR)/final.sig: FORCE
	$(call eco_sign,$(PNR_TOOL) -version; echo '$(eco_settings_text)'; sha256sum $(eco_files))

$(RESULTS_DIR)/final.odb: $(RESULTS_DIR)/final.sig
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@echo "eco: layout"
	@STAGE_NAME=final STAGE_INPUT=$(ECO_START_DIR)/final.odb CORNERS="$(CORNERS)" CLOCK_TREE_BUILT=1 \
	  /usr/bin/time -f 'eco layout: %e s, %M kB' -o $(LOG_DIR)/final.time \
	  $(PNR_TOOL) -exit flow/eco/ahb_error.tcl > $(LOG_DIR)/final.log 2>&1 \
	  || { tail -40 $(LOG_DIR)/final.log; echo "eco: layout failed, log in $(LOG_DIR)/final.log"; exit 1; }
	@grep '^eco: ' $(LOG_DIR)/final.log
	@cat $(LOG_DIR)/final.time

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# As the flow streams the top: the technology file names the LEFs relative
# to the DEF's folder, and the lane's own GDS is merged
gds_tech = $(RESULTS_DIR)/klayout.lyt

$(gds_tech): $(KLAYOUT_TECH_FILE)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	  --output $@ --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(RESULTS_DIR)

$(RESULTS_DIR)/final.gds.sig: FORCE $(RESULTS_DIR)/final.odb
	$(call eco_sign,klayout -v; echo '$(GDS_ALLOW_EMPTY)'; \
	  sha256sum $(GDS_FILES) $(RESULTS_DIR)/final.sig | sed 's/ .*//')

$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/final.gds.sig $(gds_tech)
	@echo "eco: gds"
	@GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' /usr/bin/time -f 'eco gds: %e s, %M kB' -o $(LOG_DIR)/gds.time \
	  klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(RESULTS_DIR)/final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(gds_tech) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/gds.log; rm -f $@; exit 1; }
	@if grep -q 'ERROR' $(LOG_DIR)/gds.log; then grep 'ERROR' $(LOG_DIR)/gds.log; rm -f $@; exit 1; fi
	@cat $(LOG_DIR)/gds.time

# ----------------------------------------------------------------------------
# Extraction that sign-off times on
# ----------------------------------------------------------------------------

# As stage 8 of the flow extracts each level, OpenROAD extracts the final
# DEF once and writes it under each corner's name. The hand-off copies
# these files and writes the top's timing views on them.
RCX_TOOL    ?= openroad
RCX_DIR      = $(RESULTS_DIR)/rcx
rcx_corners  = slow typical fast
rcx_settings = RCX_RULES TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES SET_RC_TCL
rcx_settings_text = $(foreach name,$(sort $(filter $(rcx_settings),$(.VARIABLES))),$(name)=$($(name)))

.PHONY: rcx
rcx: $(rcx_corners:%=$(RCX_DIR)/final_%.spef)

$(RCX_DIR)/rcx.sig: FORCE $(RESULTS_DIR)/final.odb
	$(call eco_sign,$(RCX_TOOL) -version; echo '$(rcx_settings_text)'; \
	  sha256sum flow/scripts/extract.tcl $(ECO_PNR_DIR)/final.sig)

$(RCX_DIR)/final_slow.spef: $(RCX_DIR)/rcx.sig
	@echo "eco: rcx"
	@RCX_DEF=$(RESULTS_DIR)/final.def RCX_SPEF_DIR=$(RCX_DIR) RCX_CORNERS="$(rcx_corners)" \
	  /usr/bin/time -f 'eco rcx: %e s, %M kB' -o $(LOG_DIR)/rcx.time \
	  $(RCX_TOOL) -exit -no_splash flow/scripts/extract.tcl > $(LOG_DIR)/rcx.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/rcx.log; rm -f $(rcx_corners:%=$(RCX_DIR)/final_%.spef); \
	       echo "eco: rcx failed, log in $(LOG_DIR)/rcx.log"; exit 1; }
	@grep '^extract: ' $(LOG_DIR)/rcx.log || { echo "eco: rcx ended without its last line"; exit 1; }
	@cat $(LOG_DIR)/rcx.time
$(filter-out $(RCX_DIR)/final_slow.spef,$(rcx_corners:%=$(RCX_DIR)/final_%.spef)): $(RCX_DIR)/final_slow.spef

endif

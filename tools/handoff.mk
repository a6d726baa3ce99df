# ============================================================================
# handoff.mk : release views of both levels, written by laypnr
# ============================================================================

# HANDOFF_SOURCE holds each level's signed-off results in LEVEL/pnr, and
# HANDOFF_SIGNOFF each level's sign-off run
HANDOFF_SOURCE  ?= build
HANDOFF_SIGNOFF ?= $(HANDOFF_SOURCE)/signoff
HANDOFF_DIR     ?= build/handoff
HANDOFF_JOBS    ?= 4
HANDOFF_TOOL    ?= laypnr
CHECK_TOOL      ?= sta
FLOW_HOME       ?= /opt/orfs/flow

handoff_levels  = dcmp_lane dcmp_top
handoff_corners = slow typical fast
handoff_modes   = func shift

ifeq ($(HANDOFF_LEVEL),)

# ============================================================================
# Targets of the project's Makefile
# ============================================================================

# Each level runs in a make of its own, as in the layout flow, with its
# sessions side by side on one thread each
handoff_make = $(MAKE) --no-print-directory -f tools/handoff.mk -j$(HANDOFF_JOBS) \
  HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_DIR=$(HANDOFF_DIR) \
  HANDOFF_TOOL=$(HANDOFF_TOOL) CHECK_TOOL=$(CHECK_TOOL)

.PHONY: handoff handoff-compare handoff-compare-bad handoff-bad
handoff:
	@for level in $(handoff_levels); do \
	  $(handoff_make) HANDOFF_LEVEL=$$level views || exit 1; \
	done
	python3 flow/scripts/handoff_manifest.py --handoff $(HANDOFF_DIR) --source $(HANDOFF_SOURCE) \
	  --levels $(handoff_levels) --corners $(handoff_corners) --modes $(handoff_modes)

# The comparison reads the handed-off files of both levels, and its bad
# input is a copy of the top's model at SS. The bad inputs of handoff-bad
# are copies of the lane's functional constraints at SS and the layout
# tool's extraction of the lane.
handoff-compare handoff-compare-bad:
	@$(handoff_make) HANDOFF_LEVEL=dcmp_top $@
handoff-bad:
	@$(handoff_make) HANDOFF_LEVEL=dcmp_lane $@

else

# ============================================================================
# Views of one level
# ============================================================================

include flow/asap7.mk
include flow/$(HANDOFF_LEVEL)/config.mk

# The top reads the lanes' views from the same source, its timing views
# those written on the extraction that sign-off times on
lane_views  := $(HANDOFF_SOURCE)/dcmp_lane/pnr
lane_timing := $(lane_views)/rcx
SLOW_LIB_FILES    := $(subst $(lane_views)/dcmp_lane_,$(lane_timing)/dcmp_lane_,$(SLOW_LIB_FILES))
TYPICAL_LIB_FILES := $(subst $(lane_views)/dcmp_lane_,$(lane_timing)/dcmp_lane_,$(TYPICAL_LIB_FILES))
FAST_LIB_FILES    := $(subst $(lane_views)/dcmp_lane_,$(lane_timing)/dcmp_lane_,$(FAST_LIB_FILES))
ifeq ($(HANDOFF_LEVEL),dcmp_top)
LANE_VIEW_FILES   := $(lane_views)/dcmp_lane.lef $(handoff_corners:%=$(lane_timing)/dcmp_lane_%.lib)
endif

export FLOW_DIR  = $(CURDIR)/flow
export NUM_CORES = 1

source_dir  = $(HANDOFF_SOURCE)/$(HANDOFF_LEVEL)/pnr
rcx_dir     = $(source_dir)/rcx
signoff_run = $(HANDOFF_LEVEL)
signoff_dir = $(HANDOFF_SIGNOFF)/$(signoff_run)
out_dir     = $(HANDOFF_DIR)/$(HANDOFF_LEVEL)
log_dir     = $(HANDOFF_DIR)/logs/$(HANDOFF_LEVEL)
design      = $(out_dir)/$(DESIGN_NAME)

corner_name = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

# Files that the views are made of
source_files = $(source_dir)/final.odb $(source_dir)/final.sig $(rcx_dir)/rcx.sig \
               $(handoff_corners:%=$(rcx_dir)/final_%.spef) \
               $(source_dir)/final.v $(source_dir)/final.gds $(source_dir)/final.gds.sig \
               $(LANE_VIEW_FILES) $(if $(filter dcmp_lane,$(HANDOFF_LEVEL)), \
                 $(rcx_dir)/views.sig $(source_dir)/$(DESIGN_NAME).lef \
                 $(handoff_corners:%=$(rcx_dir)/$(DESIGN_NAME)_%.lib))
script_files = flow/asap7.mk flow/$(HANDOFF_LEVEL)/config.mk flow/scripts/load.tcl \
               flow/scripts/write_views.tcl flow/scripts/handoff_sdc.tcl $(SDC_FILE) \
               flow/scripts/handoff_resolve.tcl flow/scripts/handoff_ports.tcl flow/scripts/handoff_ports.py \
               flow/check/load_timing.tcl \
               signoff/$(signoff_run).toml

.PHONY: views FORCE
FORCE:

# The signature covers the tool's version, the source folder and the
# content of every file read, so that a view is written again whenever any
# of them changes, whatever the files' dates
$(out_dir)/handoff.sig: FORCE
	@mkdir -p $(out_dir) $(log_dir)
	@for file in $(source_files); do \
	  test -r $$file || { echo "$(HANDOFF_LEVEL): cannot read $$file"; exit 1; }; done
	@{ $(HANDOFF_TOOL) -version 2>/dev/null | head -1; echo 'source $(abspath $(source_dir))'; \
	   sha256sum $(source_files) $(script_files); } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "signature changed: $@"; fi

mode_sdc = $(foreach mode,$(handoff_modes),$(handoff_corners:%=$(design)_$(mode)_%.sdc))
views: $(design).gds $(design).v $(design).lef $(handoff_corners:%=$(design)_%.lib) \
       $(handoff_corners:%=$(design)_%.spef) $(mode_sdc) $(log_dir)/banks.txt

stage = STAGE_INPUT=$(source_dir)/final.odb

# $(1) session, $(2) environment, $(3) script, $(4) files removed on failure
define session
	@echo "$(HANDOFF_LEVEL): $(1)"
	@$(2) /usr/bin/time -f '$(1): %e s, %M kB' -o $(log_dir)/$(1).time \
	  $(HANDOFF_TOOL) -exit $(3) > $(log_dir)/$(1).log 2>&1 \
	  || { tail -20 $(log_dir)/$(1).log; rm -f $(4); \
	       echo "$(HANDOFF_LEVEL): $(1) failed, log in $(log_dir)/$(1).log"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Layout, netlist and extraction
# ----------------------------------------------------------------------------

$(design).gds: $(out_dir)/handoff.sig
	cp $(source_dir)/final.gds $@
$(design).v: $(out_dir)/handoff.sig
	cp $(source_dir)/final.v $@

# Each corner's SPEF is the flow's extraction of that corner, made as
# sign-off extracts. The kit has one set of rules, so the three hold the
# same parasitics.
$(design)_%.spef: $(out_dir)/handoff.sig
	cp $(rcx_dir)/final_$*.spef $@

# ----------------------------------------------------------------------------
# Abstract and timing models
# ----------------------------------------------------------------------------

# The lane's abstract is the one that the top was built with, and its
# timing views those that the top was signed off with, written on the
# extraction that sign-off times on. The top's are written as the lane's
# were, from the final database and that extraction, one corner to a
# session.
ifeq ($(HANDOFF_LEVEL),dcmp_lane)
$(design).lef: $(out_dir)/handoff.sig
	cp $(source_dir)/$(DESIGN_NAME).lef $@
$(design)_%.lib: $(out_dir)/handoff.sig
	cp $(rcx_dir)/$(DESIGN_NAME)_$*.lib $@
else
view_env = $(stage) RESULTS_DIR=$(abspath $(out_dir))

$(log_dir)/views.sdc: $(out_dir)/handoff.sig
	grep -v '^ *set_driving_cell' $(SDC_FILE) > $@

$(design).lef: $(out_dir)/handoff.sig
	$(call session,abstract,$(view_env) VIEW_KIND=abstract,flow/scripts/write_views.tcl,$@)
$(design)_%.lib: $(out_dir)/handoff.sig $(log_dir)/views.sdc
	$(call session,liberty_$*,$(view_env) VIEW_KIND=liberty CORNER=$* CLOCK_TREE_BUILT=1 \
	  STAGE_SDC=$(log_dir)/views.sdc STAGE_SPEF=$(rcx_dir)/final_$*.spef,flow/scripts/write_views.tcl,$@)
endif

# ----------------------------------------------------------------------------
# Constraints of each mode at each corner
# ----------------------------------------------------------------------------

# The variables that sign-off gives each mode
mode_vars = $(shell python3 -c 'import sys, tomllib; \
  mode = [m for m in tomllib.load(open(sys.argv[1], "rb"))["mode"] if m["name"] == sys.argv[2]][0]; \
  print(" ".join(f"{k} {v}" for k, v in mode.get("vars", {}).items()))' signoff/$(signoff_run).toml $(1))

# $(1) mode, $(2) corner
sdc_env = $(stage) CORNER=$(2) HANDOFF_CORNER_NAME=$(call corner_name,$(2)) HANDOFF_MODE=$(1) \
  STAGE_SDC=/dev/null STAGE_SPEF=$(rcx_dir)/final_$(2).spef

# Ports that meet a bank, for the manifest's list of estimates
$(log_dir)/banks.txt: $(out_dir)/handoff.sig
	$(call session,banks,$(call sdc_env,func,typical) HANDOFF_STEP=banks HANDOFF_BANKS=$@,flow/scripts/handoff_sdc.tcl,$@)

# ----------------------------------------------------------------------------
# Check of each mode and corner against sign-off's reading
# ----------------------------------------------------------------------------

# The committed constraints are resolved by sign-off's timer in a session
# of their own, which also writes them as sign-off read them. One session
# then reads sign-off's own netlist and extraction with those constraints,
# the other the handed-off netlist, SPEF and stand-alone file with the
# kit's and macros' views alone. Port slacks must agree within
# HANDOFF_TOLERANCE_PS without the common-path credit, and the worst slacks
# with sign-off's. A file that fails is removed. A new sign-off run, whose
# files are newer, checks every file again.
HANDOFF_TOLERANCE_PS ?= 1.0

mode_query = $(shell python3 -c 'import sys, tomllib; \
  mode = [m for m in tomllib.load(open(sys.argv[1], "rb"))["mode"] if m["name"] == sys.argv[2]][0]; \
  print(" ".join(mode["sdc"]))' signoff/$(signoff_run).toml $(1))

# The kit's clock gates carry a condition on their clock arc under which
# OpenSTA, sign-off's timer, passes no edge once SE is held at 1, which
# leaves every gated register unclocked in shift. The sessions read a
# run-time copy of the kit's sequential views without that condition, as
# sign-off's timer does.
kit_dir         = $(HANDOFF_DIR)/kit
icg_condition   = when : "(ENA) + (!ENA * SE)";
kit_libs        = $(foreach lib,$(call corner_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(kit_dir)/$(notdir $(lib)),$(lib)))

$(kit_dir)/%.lib: $(lib_dir)/%.lib
	@mkdir -p $(@D)
	awk -v condition='$(icg_condition)' '{ line = $$0; sub(/^ +/, "", line) } line == condition { removed++; next } \
	  { print } END { if (!removed) exit 1 }' $< > $@.part \
	  || { rm -f $@.part; echo "handoff: no clock-gate condition found in $<"; exit 1; }
	@mv $@.part $@

level_macro_lib = $(PLATFORM_DIR)/lib/NLDM/$(if $(filter dcmp_top,$(HANDOFF_LEVEL)),fakeram7_256x256,fakeregfile_128x64).lib
lane_lib        = $(if $(filter dcmp_top,$(HANDOFF_LEVEL)),$(1)/dcmp_lane_$(2).lib)
check_libs      = $(call kit_libs,$(call corner_name,$(2))) $(level_macro_lib) $(call lane_lib,$(1),$(2))
facts           = $(signoff_dir)/timing/$(1)/$(call corner_name,$(2))/sta.tsv
reading_sdc     = $(log_dir)/reading_$(1)_$(2).sdc

# $(1) mode, $(2) corner
resolve_env = HANDOFF_LABEL="mode $(1), corner $(2) ($(call corner_name,$(2)))" \
  MEASURE_LIBS="$(call check_libs,$(HANDOFF_DIR)/dcmp_lane,$(2))" MEASURE_NETLISTS=$(design).v \
  MEASURE_TOP=$(DESIGN_NAME) MEASURE_SPEF=$(design)_$(2).spef MEASURE_SDC="$(call mode_query,$(1))" \
  MEASURE_VARS="SIGNOFF_MODE $(1) SIGNOFF_CORNER $(call corner_name,$(2)) SIGNOFF_ROLE $(2) $(call mode_vars,$(1))" \
  HANDOFF_FACTS=$(call facts,$(1),$(2)) HANDOFF_OUT_SDC=$(design)_$(1)_$(2).sdc HANDOFF_READING_SDC=$(call reading_sdc,$(1),$(2))
signoff_reading_env = HANDOFF_READING=signoff HANDOFF_LABEL="$(HANDOFF_LEVEL) $(1) $(2)" \
  MEASURE_LIBS="$(call check_libs,$(lane_timing),$(2))" MEASURE_NETLISTS=$(signoff_dir)/layout/final.v \
  MEASURE_TOP=$(DESIGN_NAME) MEASURE_SPEF=$(signoff_dir)/parasitics/$(call corner_name,$(2)).spef \
  MEASURE_SDC=$(call reading_sdc,$(1),$(2)) MEASURE_VARS=
handoff_reading_env = HANDOFF_READING=handoff HANDOFF_LABEL="$(HANDOFF_LEVEL) $(1) $(2)" \
  HANDOFF_LIBS="$(call check_libs,$(HANDOFF_DIR)/dcmp_lane,$(2))" HANDOFF_NETLIST=$(design).v \
  HANDOFF_DESIGN=$(DESIGN_NAME) HANDOFF_SPEF=$(design)_$(2).spef HANDOFF_SDC=$(design)_$(1)_$(2).sdc

# $(1) session, $(2) environment, $(3) script, $(4) files removed on failure
define check_session
	@echo "$(HANDOFF_LEVEL): $(1)"
	@$(2) /usr/bin/time -f '$(1): %e s, %M kB' -o $(log_dir)/$(1).time \
	  $(CHECK_TOOL) -no_splash -threads 1 -exit $(3) > $(log_dir)/$(1).log 2>&1 \
	  || { tail -20 $(log_dir)/$(1).log; rm -f $(4); \
	       echo "$(HANDOFF_LEVEL): $(1) failed, log in $(log_dir)/$(1).log"; exit 1; }
endef

# $(1) mode, $(2) corner, $(3) hand-off reading, $(4) constraints file
ports_compare = python3 flow/scripts/handoff_ports.py --label "$(HANDOFF_LEVEL) $(1) $(2)" \
  --signoff $(log_dir)/ports_$(1)_$(2)_signoff.tsv --handoff $(3) --facts $(call facts,$(1),$(2)) \
  --sdc $(4) --tolerance $(HANDOFF_TOLERANCE_PS)

define mode_rule
$(design)_$(1)_$(2).sdc: $(out_dir)/handoff.sig $(design).v $(design)_$(2).spef \
                         $(call facts,$(1),$(2)) $(signoff_dir)/layout/final.v \
                         $(signoff_dir)/parasitics/$(call corner_name,$(2)).spef \
                         $(call lane_lib,$(HANDOFF_DIR)/dcmp_lane,$(2)) \
                         $(filter $(kit_dir)/%,$(call kit_libs,$(call corner_name,$(2))))
	$$(call check_session,sdc_$(1)_$(2),$$(call resolve_env,$(1),$(2)),flow/scripts/handoff_resolve.tcl,$$@)
	@grep -E '^note' $(log_dir)/sdc_$(1)_$(2).log
	$$(call check_session,ports_$(1)_$(2)_signoff,$$(call signoff_reading_env,$(1),$(2)) \
	  HANDOFF_PORTS=$(log_dir)/ports_$(1)_$(2)_signoff.tsv,flow/scripts/handoff_ports.tcl,$$@)
	$$(call check_session,ports_$(1)_$(2)_handoff,$$(call handoff_reading_env,$(1),$(2)) \
	  HANDOFF_PORTS=$(log_dir)/ports_$(1)_$(2)_handoff.tsv,flow/scripts/handoff_ports.tcl,$$@)
	@$$(call ports_compare,$(1),$(2),$(log_dir)/ports_$(1)_$(2)_handoff.tsv,$$@) > $(log_dir)/ports_$(1)_$(2).log 2>&1 \
	  || { grep -E '^(FAIL|note)' $(log_dir)/ports_$(1)_$(2).log || tail -5 $(log_dir)/ports_$(1)_$(2).log; \
	       rm -f $$@; echo "$(HANDOFF_LEVEL): $(1) $(2) disagrees with sign-off's reading"; exit 1; }
	@grep -E '^(PASS|note)' $(log_dir)/ports_$(1)_$(2).log
endef
$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(eval $(call mode_rule,$(mode),$(corner)))))

# The top's sessions read the lane's handed-off views
ifeq ($(HANDOFF_LEVEL),dcmp_top)
$(HANDOFF_DIR)/dcmp_lane/dcmp_lane_%.lib:
	@echo "$(HANDOFF_LEVEL): $@ is missing, the lane's views come first"; exit 1
endif

# ----------------------------------------------------------------------------
# Check of the constraints on bad inputs
# ----------------------------------------------------------------------------

# Two copies of the lane's functional file at SS, one with an input delay
# raised by 5 ps and one that sources the sign-off procedures again, and
# the layout tool's extraction in place of the handed-off SPEF. The check
# must fail on each, for that reason.
bad_dir   = $(HANDOFF_DIR)/bad
bad_delay = $(bad_dir)/$(DESIGN_NAME)_func_slow_delay.sdc
bad_tools = $(bad_dir)/$(DESIGN_NAME)_func_slow_tools.sdc

# $(1) case, $(2) constraints file, $(3) SPEF, $(4) pattern of the expected FAIL line
define expect_failure
	@if $(call handoff_reading_env,func,slow) HANDOFF_SDC=$(2) HANDOFF_SPEF=$(3) \
	    HANDOFF_PORTS=$(bad_dir)/$(1).tsv $(CHECK_TOOL) -no_splash -threads 1 -exit flow/scripts/handoff_ports.tcl \
	    > $(bad_dir)/$(1).log 2>&1 \
	  && $(call ports_compare,func,slow,$(bad_dir)/$(1).tsv,$(2)) >> $(bad_dir)/$(1).log 2>&1; then \
	  echo "handoff-bad: the check passed the $(1) case"; exit 1; fi
	@grep -E '$(4)' $(bad_dir)/$(1).log | head -3; grep -qE '$(4)' $(bad_dir)/$(1).log \
	  || { tail -5 $(bad_dir)/$(1).log; echo "handoff-bad: the $(1) case failed, but not as expected"; exit 1; }
endef

.PHONY: handoff-bad
handoff-bad: $(design)_func_slow.sdc
	@mkdir -p $(bad_dir)
	awk '!done && /^set_input_delay .* -max / { $$2 = sprintf("%.4f", $$2 + 5); done = 1 } { print }' $< > $(bad_delay)
	@! cmp -s $< $(bad_delay) || { echo "handoff-bad: no input delay raised"; exit 1; }
	{ cat $<; echo 'source /opt/signoff/sdc.tcl'; } > $(bad_tools)
	$(call expect_failure,delay,$(bad_delay),$(design)_slow.spef,^FAIL setup $(shell awk '/^set_input_delay .* -max / { sub(/.*get_ports \{/, ""); sub(/\}.*/, ""); print; exit }' $<):)
	$(call expect_failure,tools,$(bad_tools),$(design)_slow.spef,^FAIL line [0-9]+ of the file holds)
	$(call expect_failure,layout_spef,$<,$(source_dir)/final.spef,^FAIL (setup|hold|worst) )
	@echo "handoff-bad: the check failed on all three bad inputs, as it must"

# ============================================================================
# Top's model against the flat top
# ============================================================================

ifeq ($(HANDOFF_LEVEL),dcmp_top)

compare_dir     = $(HANDOFF_DIR)/compare
compare_corners = slow typical fast
lane_out        = $(HANDOFF_DIR)/dcmp_lane/dcmp_lane
lane_instances  = u_lane0 u_lane1 u_lane2 u_lane3

# Rows of the table; the summary covers every port
HANDOFF_COMPARE_PORTS ?= fin_tvalid fin_tdata[0] fin_tdata[127] fin_tlast fin_tready \
                         cmd_valid cmd_data[0] cmd_data[63] cmd_ready \
                         hst_tready hst_tvalid hst_tdata[0] hst_tdata[255] hst_tlast \
                         ahb_hsel ahb_haddr[0] ahb_hwdata[31] ahb_hreadyout ahb_hrdata[0] \
                         scan_en scan_in[0] scan_in[48] scan_in[50] scan_in[60] \
                         scan_out[0] scan_out[48] scan_out[50] scan_out[60]

# The model must lie within this of flat timing at every compared port
HANDOFF_MODEL_LIMIT_PS ?= 2.0

bank_libs   = $(foreach macro,fakeram7_256x256 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
flat_env    = HANDOFF_VIEW=flat HANDOFF_LIBS="$(call corner_libs,$(call corner_name,$(2))) $(bank_libs)" \
              HANDOFF_NETLISTS="$(lane_out).v $(design).v" HANDOFF_TOP_SPEF=$(design)_$(2).spef \
              HANDOFF_BLOCK_SPEF="$(foreach instance,$(lane_instances),$(instance) $(lane_out)_$(2).spef)"
model_env   = HANDOFF_VIEW=model HANDOFF_LIBS="$(call corner_libs,$(call corner_name,$(2))) $(bank_libs)" \
              HANDOFF_MODEL_LIB=$(design)_$(2).lib HANDOFF_TOP_NETLIST=$(design).v

# $(1) view, $(2) mode, $(3) corner
define compare_rule
$(compare_dir)/$(1)_$(2)_$(3).txt: flow/scripts/handoff_compare.tcl $(design)_$(2)_$(3).sdc $(design)_$(3).lib \
                                   $(design).v $(design)_$(3).spef $(lane_out).v $(lane_out)_$(3).spef
	@mkdir -p $(compare_dir)
	$$(call session,compare_$(1)_$(2)_$(3),$$(call $(1)_env,$(2),$(3)) HANDOFF_SDC=$(design)_$(2)_$(3).sdc \
	  HANDOFF_WORK=$(compare_dir)/$(1)_$(2)_$(3) HANDOFF_FIGURES=$$@,flow/scripts/handoff_compare.tcl,$$@)
endef
compare_files = $(foreach view,flat model,$(foreach mode,$(handoff_modes),$(foreach corner,$(compare_corners), \
                  $(compare_dir)/$(view)_$(mode)_$(corner).txt)))
$(foreach view,flat model,$(foreach mode,$(handoff_modes),$(foreach corner,$(compare_corners), \
  $(eval $(call compare_rule,$(view),$(mode),$(corner))))))

# The lane's files come from make handoff
$(lane_out).v:
	@echo "handoff-compare: $@ is missing, make handoff writes it"; exit 1
$(lane_out)_%.spef:
	@echo "handoff-compare: $@ is missing, make handoff writes it"; exit 1

.PHONY: handoff-compare
handoff-compare: $(compare_files)
	python3 flow/scripts/handoff_table.py --figures $(compare_dir) --modes $(handoff_modes) \
	  --corners $(compare_corners) --ports $(HANDOFF_COMPARE_PORTS) --limit $(HANDOFF_MODEL_LIMIT_PS) \
	  > $(compare_dir)/table.txt \
	  || { cat $(compare_dir)/table.txt; exit 1; }
	@cat $(compare_dir)/table.txt

# ----------------------------------------------------------------------------
# Check of the comparison on a bad model
# ----------------------------------------------------------------------------

# A copy of the SS model with the first hold check in it raised by 5 ps at
# every table point, timed in func against the flat figures. The comparison
# must fail on that input's early figure.
bad_model_dir  = $(compare_dir)/bad
bad_model_lib  = $(bad_model_dir)/$(DESIGN_NAME)_slow.lib
bad_model_port = $(shell awk '$$1 ~ /^pin/ { split($$0, part, "\""); name = part[2] } \
                   /timing_type : hold_rising/ { print name; exit }' $(design)_slow.lib)

.PHONY: handoff-compare-bad
handoff-compare-bad: $(compare_dir)/flat_func_slow.txt $(design)_slow.lib $(design)_func_slow.sdc
	@mkdir -p $(bad_model_dir)
	awk -v raise=5 '/timing_type : hold_rising/ && !done { inside = 1 } \
	  inside && /^ *(timing|pin|bus)\(/ { inside = 0; done = 1 } \
	  inside && /^ *(values\()?"/ { line = ""; rest = $$0; \
	    while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) { \
	      line = line substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) + raise); \
	      rest = substr(rest, RSTART + RLENGTH) } \
	    $$0 = line rest; changed++ } \
	  { print } END { if (!changed) exit 1 }' $(design)_slow.lib > $(bad_model_lib) \
	  || { rm -f $(bad_model_lib); echo "handoff-compare-bad: no hold check found in $(design)_slow.lib"; exit 1; }
	cp $(compare_dir)/flat_func_slow.txt $(bad_model_dir)/flat_func_slow.txt
	$(call session,compare_bad_model,$(call model_env,func,slow) HANDOFF_MODEL_LIB=$(bad_model_lib) \
	  HANDOFF_SDC=$(design)_func_slow.sdc HANDOFF_WORK=$(bad_model_dir)/model_func_slow \
	  HANDOFF_FIGURES=$(bad_model_dir)/model_func_slow.txt,flow/scripts/handoff_compare.tcl, \
	  $(bad_model_dir)/model_func_slow.txt)
	@if python3 flow/scripts/handoff_table.py --figures $(bad_model_dir) --modes func --corners slow \
	    --ports '$(bad_model_port)' --limit $(HANDOFF_MODEL_LIMIT_PS) > $(bad_model_dir)/table.txt; then \
	  cat $(bad_model_dir)/table.txt; echo "handoff-compare-bad: the comparison passed the bad model"; exit 1; fi
	@cat $(bad_model_dir)/table.txt
	@grep -qF 'FAIL $(bad_model_port) func slow early:' $(bad_model_dir)/table.txt \
	  || { echo "handoff-compare-bad: the comparison failed, but not on the early figure of $(bad_model_port)"; exit 1; }
	@echo "handoff-compare-bad: the comparison failed on the hold check of $(bad_model_port), as it must"

endif

endif

# ============================================================================
# measure.mk : targets that sign-off does not measure
# ============================================================================

MEASURE_DIR     ?= build/measure
MEASURE_THREADS ?= 3
MEASURE_TIMEOUT ?= 3600
FLOW_HOME       ?= /opt/orfs/flow

# Sign-off runs whose netlists, parasitics and figures are read
LANE_SIGNOFF ?= build/signoff/dcmp_lane
TOP_SIGNOFF  ?= build/signoff/dcmp_top
# The top's sign-off configuration, whose lane power is checked, and the
# name of its run
TOP_CONFIG   ?= signoff/dcmp_top.toml
TOP_RUN      ?= dcmp_top

# Layouts
LANE_DEF        ?= build/dcmp_lane/pnr/final.def
LANE_FREEZE_DEF ?= build/dcmp_lane/pnr/2_scan.def
LANE_LEF        ?= build/dcmp_lane/pnr/dcmp_lane.lef
TOP_DEF         ?= build/dcmp_top/pnr/final.def
TOP_PLACED_DEF  ?= build/dcmp_top/pnr/3_place.def

LANE_INSTANCES = u_lane0 u_lane1 u_lane2 u_lane3

# ============================================================================
# Targets of the specification
# ============================================================================

# Insertion, skew and scheduled offsets in ps, judged at the slow corner.
# The fast corner's figures are compared with the same limits and reported.
CLOCK_LIMIT_CORNER   = SS
INSERTION_TOP_PS     = 600
INSERTION_LANE_PS    = 280
SKEW_PS              = 80
SKEW_FLAT_PS         = 100
OFFSET_MAX_PS        = 120
OFFSET_TOLERANCE_PS  = 15

# Shares in percent
HOLD_LANE_PCT        = 8
HOLD_TOP_PCT         = 10
SLVT_PCT             = 35
IR_LANE_PCT          = 1.0
IR_TOP_PCT           = 2.0
IR_RAIL_PCT          = 3.0

# Lane utilization at RTL freeze, in percent. The floorplan rounds the core
# up to whole sites and rows, and the taps come on top, so one point either
# way is taken as on target.
LANE_UTILIZATION_PCT = 54
UTILIZATION_POINTS   = 1

# Channels between neighbouring lanes, in um
CHANNEL_UM           = 12

ifeq ($(MEASURING),)

# ============================================================================
# Targets of the project's Makefile
# ============================================================================

# measure-lane runs what the routed lane alone allows, measure-top-placed
# what the placed top allows, and measure-top the whole set once the top is
# routed and signed off. Each runs every step and fails if any step failed.
# measure-bad must fail each script on a bad input.
lane_steps       = lane-clock lane-clock-FF lane-cells lane-utilization lane-ir lane-scan-enable \
                   $(foreach mode,func shift,$(foreach corner,SS FF,lane-timing-$(mode)-$(corner)))
top_placed_steps = top-placed-channels top-placed-cells
top_steps        = top-clock top-clock-FF top-cells top-channels top-ir top-lane-power top-scan-enable top-pair-hold \
                   $(foreach mode,func shift,$(foreach corner,SS FF,top-timing-$(mode)-$(corner)))
bad_steps        = bad-clock bad-clock-FF bad-timing bad-untimed bad-spef bad-pair-hold bad-cells bad-channels \
                   bad-utilization bad-ir bad-lane-power bad-scan-enable

measure_make = $(MAKE) --no-print-directory -f flow/check/measure.mk MEASURING=1

.PHONY: measure-lane measure-top-placed measure-top measure-bad
measure-lane measure-top-placed measure-top measure-bad:
	@failed=""; \
	steps="$($(subst -,_,$(patsubst measure-%,%,$@)_steps))"; \
	for step in $$steps; do \
	  $(measure_make) measure-$$step || failed="$$failed $$step"; \
	done; \
	echo "$@: $$(echo $$steps | wc -w) steps, failed:$${failed:- none}"; \
	test -z "$$failed"

measure-%:
	@$(measure_make) $@

else

# ============================================================================
# Steps
# ============================================================================

include flow/asap7.mk

# Kit views of a sign-off corner (SS or FF), macros included
macro_libs   = $(foreach macro,fakeregfile_128x64 fakeram7_256x256,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
session_libs = $(if $(filter SS,$(1)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES)) $(macro_libs)
session_role = $(if $(filter SS,$(1)),slow,fast)
LEFS         = $(TECH_LEF) $(SC_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
               $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(LANE_LEF)

# The kit's clock gates carry a condition on their clock arc under which the
# timer passes no clock edge once SE is held at 1, which leaves every
# register behind a gate unclocked in shift. Flat timing reads a run-time
# copy of the kit's sequential views without that condition, as the
# hand-off's sessions do.
kit_dir       = $(MEASURE_DIR)/kit
icg_condition = when : "(ENA) + (!ENA * SE)";
flat_libs     = $(foreach lib,$(call session_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(kit_dir)/$(notdir $(lib)),$(lib)))
flat_kit_libs = $(sort $(foreach corner,SS FF,$(filter $(kit_dir)/%,$(call flat_libs,$(corner)))))

$(kit_dir)/%.lib: $(lib_dir)/%.lib
	@mkdir -p $(@D)
	@awk -v condition='$(icg_condition)' '{ line = $$0; sub(/^ +/, "", line) } line == condition { removed++; next } \
	  { print } END { if (!removed) exit 1 }' $< > $@.part \
	  || { rm -f $@.part; echo "measure: no clock-gate condition found in $<"; exit 1; }
	@mv $@.part $@

# The kit's integrated clock gates
CLOCK_GATE_CELLS = ICGx*_ASAP7_75t_*

# A mode's SDC files and variables, as sign-off's [[mode]] entry sets them
mode_query = $(shell python3 -c 'import sys, tomllib; \
  mode = [m for m in tomllib.load(open(sys.argv[1], "rb"))["mode"] if m["name"] == sys.argv[2]][0]; \
  print(" ".join($(2)))' signoff/$(1).toml $(3))
mode_sdc  = $(call mode_query,$(1),mode["sdc"],$(2))
mode_vars = $(call mode_query,$(1),f"{k} {v}" for k$(comma) v in mode.get("vars"$(comma) {}).items(),$(2))
comma := ,

STA = timeout $(MEASURE_TIMEOUT) sta -no_splash -threads $(MEASURE_THREADS) -exit

# A step's log goes to MEASURE_DIR and its verdicts to the screen. A step
# that stops without a verdict shows the end of its log.
define run_step
	@mkdir -p $(MEASURE_DIR)
	@if $(2) > $(MEASURE_DIR)/$(1).log 2>&1; then status=0; else status=1; fi; \
	grep -E '^(PASS|FAIL|note)' $(MEASURE_DIR)/$(1).log; \
	if [ $$status -ne 0 ]; then \
	  grep -qE '^FAIL' $(MEASURE_DIR)/$(1).log || tail -5 $(MEASURE_DIR)/$(1).log; \
	  echo "$(1): failed, log $(MEASURE_DIR)/$(1).log"; \
	fi; \
	exit $$status
endef

# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------

# $(1) level, $(2) mode, $(3) corner, $(4) netlists, $(5) the level's SPEF,
# $(6) the block's SPEF at each of its instances, as instance and file pairs,
# $(7) the views read, if not the kit's own
timing_env = MEASURE_LIBS="$(or $(7),$(call session_libs,$(3)))" MEASURE_NETLISTS="$(4)" MEASURE_TOP=$(1) \
  MEASURE_SPEF=$(5) MEASURE_BLOCK_SPEF="$(6)" MEASURE_SDC="$(call mode_sdc,$(1),$(2))" MEASURE_LABEL=$(2)/$(3) \
  MEASURE_VARS="SIGNOFF_MODE $(2) SIGNOFF_CORNER $(3) SIGNOFF_ROLE $(call session_role,$(3)) $(call mode_vars,$(1),$(2))" \
  MEASURE_CLOCK_GATES="$(CLOCK_GATE_CELLS)"
flat_env   = $(call timing_env,$(1),$(2),$(3),$(4),$(5),$(6),$(call flat_libs,$(3)))

clock_env = MEASURE_CORE_CLOCK=clk_core MEASURE_BLOCK=dcmp_lane MEASURE_COPIES="$(LANE_INSTANCES)" \
  MEASURE_MACROS="fakeregfile_128x64 fakeram7_256x256" MEASURE_SCHEDULE=$(SCHEDULE) \
  MEASURE_LIMIT_CORNER=$(CLOCK_LIMIT_CORNER) \
  MEASURE_INSERTION_PS=$(INSERTION_TOP_PS) MEASURE_BLOCK_INSERTION_PS=$(INSERTION_LANE_PS) \
  MEASURE_SKEW_PS=$(SKEW_PS) MEASURE_FLAT_SKEW_PS=$(SKEW_FLAT_PS) \
  MEASURE_OFFSET_PS=$(OFFSET_MAX_PS) MEASURE_OFFSET_TOLERANCE_PS=$(OFFSET_TOLERANCE_PS)

SCHEDULE       ?= doc/skew_schedule.rst
LANE_NETLIST    = $(LANE_SIGNOFF)/layout/final.v
TOP_NETLISTS    = $(LANE_NETLIST) $(TOP_SIGNOFF)/layout/final.v
lane_spef       = $(LANE_SIGNOFF)/parasitics/$(1).spef
top_spef        = $(TOP_SIGNOFF)/parasitics/$(1).spef
lane_copies     = $(foreach instance,$(LANE_INSTANCES),$(instance) $(call lane_spef,$(1)))

# The clock in func at SS, where it is judged, and at FF
.PHONY: measure-lane-clock measure-top-clock measure-lane-clock-FF measure-top-clock-FF
measure-lane-clock:
	$(call run_step,lane-clock,$(call timing_env_lane,SS) $(clock_env) $(STA) flow/check/clock_tree.tcl)
measure-top-clock:
	$(call run_step,top-clock,$(call timing_env_top,SS) $(clock_env) $(STA) flow/check/clock_tree.tcl)
measure-lane-clock-FF:
	$(call run_step,lane-clock-FF,$(call timing_env_lane,FF) $(clock_env) $(STA) flow/check/clock_tree.tcl)
measure-top-clock-FF:
	$(call run_step,top-clock-FF,$(call timing_env_top,FF) $(clock_env) $(STA) flow/check/clock_tree.tcl)

timing_env_lane = $(call timing_env,dcmp_lane,func,$(1),$(LANE_NETLIST),$(call lane_spef,$(1)))
timing_env_top  = $(call timing_env,dcmp_top,func,$(1),$(TOP_NETLISTS),$(call top_spef,$(1)),$(call lane_copies,$(1)))

# scan_en in shift at SS with the mode's case on it lifted, so that its tree
# is timed. The same run in func, where scan_en has 70% of 1 ns, must fail.
free_scan_env = $(subst SCAN_EN_CASE,SCAN_EN_FREE,$(1))

.PHONY: measure-lane-scan-enable measure-top-scan-enable
measure-lane-scan-enable:
	$(call run_step,lane-scan-enable,$(call free_scan_env,$(call timing_env,dcmp_lane,shift,SS,$(LANE_NETLIST),$(call lane_spef,SS))) \
	  $(STA) flow/check/scan_enable.tcl)
measure-top-scan-enable:
	$(call run_step,top-scan-enable,$(call free_scan_env,$(call timing_env,dcmp_top,shift,SS,$(TOP_NETLISTS),$(call top_spef,SS),$(call lane_copies,SS))) \
	  $(STA) flow/check/scan_enable.tcl)

# Flat timing of each mode at each corner; the lane alone is its own flat run
step_mode   = $(word 1,$(subst -, ,$(1)))
step_corner = $(word 2,$(subst -, ,$(1)))
measure-lane-timing-%: $(flat_kit_libs)
	$(call run_step,lane-timing-$*,$(call flat_env,dcmp_lane,$(call step_mode,$*),$(call step_corner,$*),$(LANE_NETLIST),$(call lane_spef,$(call step_corner,$*))) \
	  $(STA) flow/check/flat_timing.tcl)

measure-top-timing-%: $(flat_kit_libs)
	$(call run_step,top-timing-$*,$(call flat_env,dcmp_top,$(call step_mode,$*),$(call step_corner,$*),$(TOP_NETLISTS),$(call top_spef,$(call step_corner,$*)),$(call lane_copies,$(call step_corner,$*))) \
	  $(STA) flow/check/flat_timing.tcl)

# Hold at FF, in func, from each bank pair to dispatch's read bus register,
# whose paths the banks' early clock shortens
BANK_PATH      = u_reasm.u_buf.u_bank
BANK_PAIRS     = $(foreach pair,0+1 2+3 4+5 6+7,$(BANK_PATH)$(subst +,+$(BANK_PATH),$(pair)))
BUS_REGISTERS  = u_reasm.u_dispatch.rbus_data*
pair_env       = MEASURE_PAIRS="$(BANK_PAIRS)" MEASURE_BUS_REGISTERS="$(BUS_REGISTERS)"

.PHONY: measure-top-pair-hold
measure-top-pair-hold: $(flat_kit_libs)
	$(call run_step,top-pair-hold,$(call flat_env,dcmp_top,func,FF,$(TOP_NETLISTS),$(call top_spef,FF),$(call lane_copies,FF)) \
	  $(pair_env) $(STA) flow/check/pair_hold.tcl)

# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------

cell_mix = python3 flow/check/cell_mix.py --lef $(LEFS) --slvt $(SLVT_PCT)

.PHONY: measure-lane-cells measure-top-cells measure-top-placed-cells
measure-lane-cells:
	$(call run_step,lane-cells,$(cell_mix) --level dcmp_lane=$(LANE_DEF) --hold dcmp_lane=$(HOLD_LANE_PCT))
measure-top-placed-cells:
	$(call run_step,top-placed-cells,$(cell_mix) --level dcmp_lane=$(LANE_DEF) --level dcmp_top=$(TOP_PLACED_DEF))
measure-top-cells:
	$(call run_step,top-cells,$(cell_mix) --level dcmp_lane=$(LANE_DEF) --level dcmp_top=$(TOP_DEF) \
	  --hold dcmp_lane=$(HOLD_LANE_PCT) --hold dcmp_top=$(HOLD_TOP_PCT))

channels = python3 flow/check/channels.py --lef $(LEFS) --block dcmp_lane --limit $(CHANNEL_UM)

.PHONY: measure-top-channels measure-top-placed-channels
measure-top-placed-channels:
	$(call run_step,top-placed-channels,$(channels) --def $(TOP_PLACED_DEF))
measure-top-channels:
	$(call run_step,top-channels,$(channels) --def $(TOP_DEF))

utilization = python3 flow/check/utilization.py --lef $(LEFS) \
  --target $(LANE_UTILIZATION_PCT) --tolerance $(UTILIZATION_POINTS)

.PHONY: measure-lane-utilization
measure-lane-utilization:
	$(call run_step,lane-utilization,$(utilization) --freeze $(LANE_FREEZE_DEF) \
	  --routed $(LANE_SIGNOFF)/layout/final.def --report $(LANE_SIGNOFF)/report.json)

ir_share = python3 flow/check/ir_share.py --rail $(IR_RAIL_PCT)

.PHONY: measure-lane-ir measure-top-ir
measure-lane-ir:
	$(call run_step,lane-ir,$(ir_share) --level dcmp_lane=$(LANE_SIGNOFF)/report.json=$(IR_LANE_PCT))
measure-top-ir:
	$(call run_step,top-ir,$(ir_share) --level dcmp_lane=$(LANE_SIGNOFF)/report.json=$(IR_LANE_PCT) \
	  --level $(TOP_RUN)=$(TOP_SIGNOFF)/report.json=$(IR_TOP_PCT))

# The power at which the top's sign-off counts each lane, against the lane's
# own run
lane_power = python3 flow/check/lane_power.py --block dcmp_lane --report $(LANE_SIGNOFF)/report.json

.PHONY: measure-top-lane-power
measure-top-lane-power:
	$(call run_step,top-lane-power,$(lane_power) --config $(TOP_CONFIG))

# ============================================================================
# Bad inputs
# ============================================================================

# Each step passes only when its script fails, and fails for the expected
# reason. The inputs are copies in MEASURE_DIR/bad.
bad_dir = $(MEASURE_DIR)/bad

# expect_failure: $(1) step, $(2) command, $(3) pattern of the expected FAIL lines
define expect_failure
	@mkdir -p $(bad_dir)
	@if $(2) > $(bad_dir)/$(1).log 2>&1; then \
	  echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -E '$(strip $(3))' $(bad_dir)/$(1).log \
	  || { tail -5 $(bad_dir)/$(1).log; echo "$(1): the check failed, but not as expected"; exit 1; }
	@echo "$(1): failed on its bad input, as it must"
endef

# A lane whose first leaf clock net has 200 times its resistance, so that
# the flops on it are clocked several hundred ps late
BAD_CLOCK_NET = clknet_leaf_0_clk_core
$(bad_dir)/lane_%.spef: $(LANE_SIGNOFF)/parasitics/%.spef
	@mkdir -p $(@D)
	awk -v net=$(BAD_CLOCK_NET) '/^\*NAME_MAP/ { names = 1 } names && $$2 == net { id = $$1 } \
	  /^\*D_NET/ { current = $$2 } /^\*(CONN|CAP|END)/ { scaled = 0 } \
	  scaled && NF == 4 { $$4 = $$4 * 200 } /^\*RES/ { scaled = (current == id) } { print }' $< > $@.part
	@! cmp -s $< $@.part || { echo "no resistance of $(BAD_CLOCK_NET) found"; exit 1; }
	@mv $@.part $@

# A schedule with an early offset on a bank that the tree does not build
$(bad_dir)/skew_schedule.rst: $(SCHEDULE)
	@mkdir -p $(@D)
	awk '/^=+ +=+/ { borders++ } borders == 3 && !done { \
	  printf "%-33s %-13s %s\n", "u_lane*/u_hist_bank0.u_mem", "-60", "bank read ahead"; done = 1 } { print }' $< > $@

# The same schedule without its table of offsets
$(bad_dir)/skew_schedule_empty.rst: $(SCHEDULE)
	@mkdir -p $(@D)
	awk '/^=+ +=+/ { borders++; next } borders < 1 || borders > 2 { print }' $< > $@

# At SS the late tree and the misbuilt bank fail. At FF, where a figure
# beyond a limit is only reported, a schedule without offsets must still
# fail.
.PHONY: measure-bad-clock measure-bad-clock-FF measure-bad-timing measure-bad-untimed measure-bad-spef \
        measure-bad-cells measure-bad-channels measure-bad-utilization measure-bad-ir measure-bad-lane-power \
        measure-bad-scan-enable
measure-bad-clock: $(bad_dir)/lane_SS.spef $(bad_dir)/skew_schedule.rst
	$(call expect_failure,bad-clock,$(call timing_env,dcmp_lane,func,SS,$(LANE_NETLIST),$(bad_dir)/lane_SS.spef) \
	  $(clock_env) MEASURE_SCHEDULE=$(bad_dir)/skew_schedule.rst $(STA) flow/check/clock_tree.tcl, \
	  ^FAIL (insertion|skew|offset))
measure-bad-clock-FF: $(bad_dir)/skew_schedule_empty.rst
	$(call expect_failure,bad-clock-FF,$(call timing_env_lane,FF) \
	  $(clock_env) MEASURE_SCHEDULE=$(bad_dir)/skew_schedule_empty.rst $(STA) flow/check/clock_tree.tcl, \
	  holds no table of offsets)
measure-bad-timing: $(bad_dir)/lane_FF.spef $(flat_kit_libs)
	$(call expect_failure,bad-timing,$(call flat_env,dcmp_lane,func,FF,$(LANE_NETLIST),$(bad_dir)/lane_FF.spef) \
	  $(STA) flow/check/flat_timing.tcl,^FAIL hold)

# The lane in shift on the kit's own sequential views, whose clock gates
# pass no clock there
measure-bad-untimed:
	$(call expect_failure,bad-untimed,$(call timing_env,dcmp_lane,shift,SS,$(LANE_NETLIST),$(call lane_spef,SS)) \
	  $(STA) flow/check/flat_timing.tcl,^FAIL untimed)

# A lane whose scan_en port net has 100,000 times its resistance, so that
# the tree behind it settles late in the shift cycle
$(bad_dir)/lane_scan_enable_%.spef: $(LANE_SIGNOFF)/parasitics/%.spef
	@mkdir -p $(@D)
	awk -v net=scan_en '/^\*NAME_MAP/ { names = 1 } names && !id && $$2 == net { id = $$1 } \
	  /^\*D_NET/ { current = $$2 } /^\*(CONN|CAP|END)/ { scaled = 0 } \
	  scaled && NF == 4 { $$4 = $$4 * 100000 } /^\*RES/ { scaled = (current == id) } { print }' $< > $@.part
	@! cmp -s $< $@.part || { echo "no resistance of scan_en found"; exit 1; }
	@mv $@.part $@

measure-bad-scan-enable: $(bad_dir)/lane_scan_enable_SS.spef
	$(call expect_failure,bad-scan-enable,$(call free_scan_env,$(call timing_env,dcmp_lane,shift,SS,$(LANE_NETLIST),$<)) \
	  $(STA) flow/check/scan_enable.tcl,^FAIL scan_en)

# The top with one lane's SPEF missing, and with one lane's SPEF cut after
# its first net, renamed to a net that the lane does not have. The reader
# refuses a SPEF without any net.
$(bad_dir)/stray_net_%.spef: $(LANE_SIGNOFF)/parasitics/%.spef
	@mkdir -p $(@D)
	awk '/^\*D_NET/ { if (nets++) exit; $$2 = "stray_net" } { print }' $< > $@

# $(1) corner, $(2) instance, $(3) the SPEF read at that instance
bad_copies = $(foreach instance,$(LANE_INSTANCES),$(instance) $(if $(filter $(2),$(instance)),$(3),$(call lane_spef,$(1))))

measure-bad-spef: $(bad_dir)/stray_net_FF.spef $(flat_kit_libs)
	@rm -f $(bad_dir)/absent.spef
	$(call expect_failure,bad-spef-missing,$(call flat_env,dcmp_top,func,FF,$(TOP_NETLISTS),$(call top_spef,FF), \
	  $(call bad_copies,FF,u_lane2,$(bad_dir)/absent.spef)) $(STA) flow/check/flat_timing.tcl,cannot read the SPEF of u_lane2)
	$(call expect_failure,bad-spef-stray,$(call flat_env,dcmp_top,func,FF,$(TOP_NETLISTS),$(call top_spef,FF), \
	  $(call bad_copies,FF,u_lane3,$<)) $(STA) flow/check/flat_timing.tcl,^load_timing: u_lane3 has [0-9]+ loaded drivers without parasitics)

# The top whose bus registers' clock nets have 200 times their resistance,
# so that the registers are clocked late and the banks' data reaches them
# inside their hold window
$(bad_dir)/top_late_bus_%.spef: $(TOP_SIGNOFF)/parasitics/%.spef $(TOP_SIGNOFF)/layout/final.v
	@mkdir -p $(@D)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  nets = set(re.findall(r"\\u_reasm\.u_dispatch\.rbus_data\[\d+\]\S* +\(\.CLK\((\S+?)\)", text)); \
	  nets or sys.exit("no clock net of the bus registers found"); print(" ".join(sorted(nets)))' \
	  $(TOP_SIGNOFF)/layout/final.v > $@.nets
	awk -v nets="$$(cat $@.nets)" 'BEGIN { split(nets, list, " "); for (i in list) wanted[list[i]] = 1 } \
	  /^\*NAME_MAP/ { names = 1 } names && ($$2 in wanted) { id[$$1] = 1 } \
	  /^\*D_NET/ { current = $$2 } /^\*(CONN|CAP|END)/ { scaled = 0 } \
	  scaled && NF == 4 { $$4 = $$4 * 200 } /^\*RES/ { scaled = (current in id) } { print }' $< > $@.part
	@! cmp -s $< $@.part || { echo "no resistance of the bus registers' clock nets found"; exit 1; }
	@mv $@.part $@

measure-bad-pair-hold: $(bad_dir)/top_late_bus_FF.spef $(flat_kit_libs)
	$(call expect_failure,bad-pair-hold,$(call flat_env,dcmp_top,func,FF,$(TOP_NETLISTS),$<,$(call lane_copies,FF)) \
	  $(pair_env) $(STA) flow/check/pair_hold.tcl,^FAIL hold +pair)

# Every hold buffer made the largest buffer, and every regular threshold cell
# made a super low one
measure-bad-cells:
	@mkdir -p $(bad_dir)
	sed -e 's/^\( *- hold[0-9]* \)\(BUF\|HB\)[^ ]*/\1BUFx24_ASAP7_75t_R/' -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /' \
	  $(LANE_DEF) > $(bad_dir)/lane_cells.def
	$(call expect_failure,bad-cells,$(cell_mix) --level dcmp_lane=$(bad_dir)/lane_cells.def \
	  --hold dcmp_lane=$(HOLD_LANE_PCT),^FAIL (hold_buffer_area|slvt_share))

# The second lane moved 5 um east
measure-bad-channels:
	@mkdir -p $(bad_dir)
	awk '$$2 == "u_lane1" && $$3 == "dcmp_lane" { $$7 += 5000 } { print }' $(TOP_PLACED_DEF) > $(bad_dir)/top_channels.def
	@! cmp -s $(TOP_PLACED_DEF) $(bad_dir)/top_channels.def || { echo "u_lane1 not found"; exit 1; }
	$(call expect_failure,bad-channels,$(channels) --def $(bad_dir)/top_channels.def,^FAIL channel u_lane0 u_lane1)

# Every second standard cell of the frozen netlist left out
measure-bad-utilization:
	@mkdir -p $(bad_dir)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && /^ *- / && !/(fakeregfile|TAPCELL)/ { if (++cells % 2 == 0) { skip = 1 } } \
	  !skip { print } /;/ { skip = 0 }' $(LANE_FREEZE_DEF) > $(bad_dir)/lane_freeze.def
	$(call expect_failure,bad-utilization,$(utilization) --freeze $(bad_dir)/lane_freeze.def,^FAIL utilization at freeze)

# A lane report whose VDD drop is over its share, and one without drops
measure-bad-ir:
	@mkdir -p $(bad_dir)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  items = report["checks"]["ir"]["items"]; \
	  [item.update(text="1.40000 % (at most 1)") for item in items if item["name"] == "drop/VDD"]; \
	  report["figures"]["ir_drop_pct"] = 1.4; json.dump(report, open(sys.argv[2], "w")); \
	  report["checks"]["ir"]["items"] = []; json.dump(report, open(sys.argv[3], "w"))' \
	  $(LANE_SIGNOFF)/report.json $(bad_dir)/lane_ir_high.json $(bad_dir)/lane_ir_empty.json
	$(call expect_failure,bad-ir,$(ir_share) --level dcmp_lane=$(bad_dir)/lane_ir_high.json=$(IR_LANE_PCT),^FAIL ir_drop dcmp_lane VDD)
	$(call expect_failure,bad-ir-empty,$(ir_share) --level dcmp_lane=$(bad_dir)/lane_ir_empty.json=$(IR_LANE_PCT),^FAIL ir share: cannot run)

# The top's configuration with each lane counted 1 mW below the lane's own
# run, and with the lane's figure left out
measure-bad-lane-power:
	@mkdir -p $(bad_dir)
	python3 -c 'import json, re, sys; own = json.load(open(sys.argv[2]))["figures"]["power_mw"]; \
	  text = open(sys.argv[1]).read(); pattern = r"(?m)^macro_mw\.dcmp_lane *=.*\n"; \
	  low, count = re.subn(pattern, f"macro_mw.dcmp_lane = {own - 1:.3f}\n", text); \
	  count == 1 or sys.exit("macro_mw.dcmp_lane not found"); \
	  open(sys.argv[3], "w").write(low); open(sys.argv[4], "w").write(re.sub(pattern, "", text))' \
	  signoff/dcmp_top.toml $(LANE_SIGNOFF)/report.json $(bad_dir)/top_lane_power_low.toml $(bad_dir)/top_lane_power_none.toml
	$(call expect_failure,bad-lane-power,$(lane_power) --config $(bad_dir)/top_lane_power_low.toml,^FAIL lane power dcmp_lane: .* below)
	$(call expect_failure,bad-lane-power-none,$(lane_power) --config $(bad_dir)/top_lane_power_none.toml,^FAIL lane power: cannot run)

endif

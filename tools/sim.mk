# ============================================================================
# sim.mk : scan shift and four-state power-up simulations in Poppy
# ============================================================================

SIM_TOOL    ?= poppy
SIM_THREADS ?= 2
SIM_TIMEOUT ?= 900
SIM_DIR     ?= build/sim
SIM_TRACE   ?= openroad -no_splash -threads $(SIM_THREADS) -exit
FLOW_HOME   ?= /opt/orfs/flow

sim_make = $(MAKE) --no-print-directory -f tools/sim.mk SIM_DIR=$(SIM_DIR) SIM_TOOL=$(SIM_TOOL) \
             SIM_THREADS=$(SIM_THREADS) SIM_TIMEOUT=$(SIM_TIMEOUT) FLOW_HOME=$(FLOW_HOME)
sim_run  = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
sim_keys = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

SIM_LANE_RTL := $(call sim_keys,designs/dcmp_lane.json)
SIM_TOP_RTL  := $(call sim_keys,design.json)
SIM_MODELS   := rtl/sim/fakeregfile_128x64.sv rtl/sim/fakeram7_256x256.sv rtl/sim/ICGx1_ASAP7_75t_R.sv

LANE_PLACED ?= build/dcmp_lane/pnr/3_place.v
TOP_PLACED  ?= build/dcmp_top/pnr/3_place.v

.PHONY: scan-sim-lane scan-sim-top scan-sim-cut scan-shift
.PHONY: xcheck xcheck-lane xcheck-top xcheck-bad xcheck-run

# ============================================================================
# Kit cell models
# ============================================================================

# The platform's models hold the regular threshold only. The low and super
# low threshold cells are run-time copies with the names changed, and each
# primitive, which every file repeats, is kept once.
kit_lef    = $(FLOW_HOME)/platforms/asap7/lef
kit_cells  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS  = $(foreach vt,R L SL,$(SIM_DIR)/cells/cells_$(vt).v)

$(SIM_DIR)/cells/cells_R.v:
	@mkdir -p $(@D)
	@cat $(wildcard $(kit_cells)/asap7sc7p5t_*_RVT_TT_*.v) $(kit_cells)/empty.v \
	  | awk '/^primitive/ { name = $$2; sub(/\(.*/, "", name); skip = (name in seen); seen[name] = 1 } \
	         !skip { print } /^endprimitive/ { skip = 0 }' > $@

$(SIM_DIR)/cells/cells_L.v $(SIM_DIR)/cells/cells_SL.v: $(SIM_DIR)/cells/cells_%.v: $(SIM_DIR)/cells/cells_R.v
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

# ============================================================================
# Scan shift
# ============================================================================

SCAN_LEFS = $(kit_lef)/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(kit_lef)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(kit_lef)/fakeregfile_128x64.lef $(kit_lef)/fakeram7_256x256.lef

scan_shift = $(sim_make) scan-shift SCAN_NAME=$(1) SCAN_MODULE=$(2) SCAN_NETLISTS="$(3)" SCAN_DEFINES=$(4)

scan-sim-lane: $(LANE_PLACED)
	@$(call scan_shift,lane,dcmp_lane,$(LANE_PLACED),)

# The top is simulated flat, with each lane as its own placed netlist
scan-sim-top: $(LANE_PLACED) $(TOP_PLACED)
	@$(call scan_shift,top,dcmp_top,$(LANE_PLACED) $(TOP_PLACED),+define+SCAN_LEVEL_TOP)

# Chains are traced from the netlist, then shifted with scan_en high. The
# table of lengths and inversions is the testbench's only input.
scan_dir = $(SIM_DIR)/scan_$(SCAN_NAME)
scan-shift: $(SIM_CELLS)
	@rm -rf $(scan_dir)
	@mkdir -p $(scan_dir)
	@SCAN_LEFS="$(SCAN_LEFS)" SCAN_NETLISTS="$(SCAN_NETLISTS)" SCAN_TOP=$(SCAN_MODULE) \
	  SCAN_TABLE=$(scan_dir)/scan_chains.svh \
	  timeout $(SIM_TIMEOUT) $(SIM_TRACE) flow/check/scan_chains.tcl > $(scan_dir)/trace.log 2>&1 \
	  || { grep -E '^(FAIL|scan:)|Error' $(scan_dir)/trace.log; \
	       echo "scan $(SCAN_NAME): chain trace failed, see $(scan_dir)/trace.log"; exit 1; }
	@grep '^scan:' $(scan_dir)/trace.log
	@$(sim_run) -nospecify $(SCAN_DEFINES) +incdir+$(scan_dir) --top scan_shift_tb \
	  $(SIM_CELLS) $(SIM_MODELS) $(SCAN_NETLISTS) flow/check/scan_shift_tb.sv > $(scan_dir)/shift.log 2>&1 \
	  || { tail -20 $(scan_dir)/shift.log; echo "scan $(SCAN_NAME): simulator failed"; exit 1; }
	@grep -E '^chain ' $(scan_dir)/shift.log > $(scan_dir)/chains.txt || true
	@chains=$$(sed -n 's/^scan: \([0-9]*\) chains.*/\1/p' $(scan_dir)/trace.log); \
	  if tail -n 1 $(scan_dir)/shift.log | grep -qx "SCAN PASS $$chains chains"; then \
	    echo "scan $(SCAN_NAME): $$chains chains shifted, lengths $$(awk '{print $$3}' $(scan_dir)/chains.txt | sort -n | uniq | tr '\n' ' ')"; \
	  else \
	    grep -vE ' 0 wrong, +0 unknown$$' $(scan_dir)/shift.log | tail -20; \
	    echo "scan $(SCAN_NAME): shift failed, see $(scan_dir)/shift.log"; exit 1; \
	  fi

# Two bad copies of the placed lane must fail: one with a scan input cut
# (the trace fails), one with a flop held out of shift (the simulation
# fails).
cut_dir = $(SIM_DIR)/scan_bad
scan-sim-cut: $(LANE_PLACED)
	@mkdir -p $(cut_dir)
	@awk '!done && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1 } { print }' \
	  $(LANE_PLACED) > $(cut_dir)/lane_cut.v
	@awk '!done && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); done = 1 } { print }' \
	  $(LANE_PLACED) > $(cut_dir)/lane_held.v
	@! cmp -s $(LANE_PLACED) $(cut_dir)/lane_cut.v && ! cmp -s $(LANE_PLACED) $(cut_dir)/lane_held.v \
	  || { echo "scan-sim-cut: no scan pin found to change"; exit 1; }
	@if $(call scan_shift,cut,dcmp_lane,$(cut_dir)/lane_cut.v,) > $(cut_dir)/cut.log 2>&1; then \
	  echo "scan-sim-cut: a lane with a cut chain passed"; exit 1; fi
	@grep -m1 '^FAIL chain' $(SIM_DIR)/scan_cut/trace.log \
	  || { echo "scan-sim-cut: the cut lane failed, but not on a chain"; exit 1; }
	@if $(call scan_shift,held,dcmp_lane,$(cut_dir)/lane_held.v,) > $(cut_dir)/held.log 2>&1; then \
	  echo "scan-sim-cut: a lane with a flop held out of shift passed"; exit 1; fi
	@grep -m1 -E '^chain .* ([1-9][0-9]* wrong|[1-9][0-9]* unknown)' $(SIM_DIR)/scan_held/shift.log \
	  || { echo "scan-sim-cut: the held lane failed, but not in the shift"; exit 1; }
	@echo "scan-sim-cut: both bad lanes failed, as they must"

# ============================================================================
# Four-state power-up
# ============================================================================

xcheck: xcheck-lane xcheck-top

xcheck_run = $(sim_make) xcheck-run XCHECK_NAME=$(1) XCHECK_TB=$(2) XCHECK_FILES="$(3)"

xcheck-lane:
	@$(call xcheck_run,lane,powerup_lane_tb,$(SIM_LANE_RTL))
xcheck-top:
	@$(call xcheck_run,top,powerup_top_tb,$(SIM_TOP_RTL))

# Every flop and memory starts unknown, as the simulator's four states give
xcheck_dir = $(SIM_DIR)/xcheck_$(XCHECK_NAME)
xcheck-run:
	@rm -rf $(xcheck_dir)
	@mkdir -p $(xcheck_dir)
	@$(sim_run) --timescale 1ns/1ps --top $(XCHECK_TB) $(XCHECK_FILES) $(SIM_MODELS) \
	  flow/check/$(XCHECK_TB).sv > $(xcheck_dir)/run.log 2>&1 \
	  || { tail -20 $(xcheck_dir)/run.log; echo "xcheck $(XCHECK_NAME): simulator failed"; exit 1; }
	@grep -E 'power-up:' $(xcheck_dir)/run.log
	@tail -n 1 $(xcheck_dir)/run.log | grep -qx 'XCHECK PASS' \
	  || { grep '^ERROR' $(xcheck_dir)/run.log | head -12; \
	       echo "xcheck $(XCHECK_NAME): failed, see $(xcheck_dir)/run.log"; exit 1; }

# Copies of the RTL with one reset removed must fail: the lane's output
# FIFO count and the packer's hst_tvalid
bad_dir = $(SIM_DIR)/xcheck_rtl
xcheck-bad:
	@rm -rf $(bad_dir)
	@for copy in lane top; do \
	  for file in $(SIM_TOP_RTL); do \
	    mkdir -p $(bad_dir)/$$copy/$$(dirname $$file); cp $$file $(bad_dir)/$$copy/$$file; \
	  done; \
	done
	@sed -i '/^ *count *<= 6.d0;$$/d' $(bad_dir)/lane/rtl/lane/dcmp_out_fifo.sv
	@sed -i '/^ *hst_tvalid *<= 1.b0;$$/d' $(bad_dir)/top/rtl/top/dcmp_packer.sv
	@! cmp -s rtl/lane/dcmp_out_fifo.sv $(bad_dir)/lane/rtl/lane/dcmp_out_fifo.sv \
	  && ! cmp -s rtl/top/dcmp_packer.sv $(bad_dir)/top/rtl/top/dcmp_packer.sv \
	  || { echo "xcheck-bad: a reset line to remove was not found"; exit 1; }
	@if $(call xcheck_run,bad_lane,powerup_lane_tb,$(addprefix $(bad_dir)/lane/,$(SIM_LANE_RTL))) \
	  > $(bad_dir)/lane.log 2>&1; then echo "xcheck-bad: the lane passed without its reset"; exit 1; fi
	@grep -m1 'lout_valid unknown' $(SIM_DIR)/xcheck_bad_lane/run.log \
	  || { echo "xcheck-bad: the lane failed, but not on lout_valid"; exit 1; }
	@if $(call xcheck_run,bad_top,powerup_top_tb,$(addprefix $(bad_dir)/top/,$(SIM_TOP_RTL))) \
	  > $(bad_dir)/top.log 2>&1; then echo "xcheck-bad: the top passed without its reset"; exit 1; fi
	@grep -m1 'hst_tvalid unknown' $(SIM_DIR)/xcheck_bad_top/run.log \
	  || { echo "xcheck-bad: the top failed, but not on hst_tvalid"; exit 1; }
	@echo "xcheck-bad: both copies failed, as they must"

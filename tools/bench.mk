# ============================================================================
# bench.mk : top workload at other lane output FIFO depths
# ============================================================================

BENCH_SIM     ?= poppy
BENCH_THREADS ?= 2
BENCH_DEPTHS  ?= 8 24
BENCH_DIR     ?= build/top_tb

bench_key = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("design.json"))$(1)))')

BENCH_RTL    := $(call bench_key,["files"])
BENCH_FILES  := $(call bench_key,["bench"]["files"])
BENCH_MODELS := rtl/sim/fakeram7_256x256.sv rtl/sim/fakeregfile_128x64.sv rtl/sim/ICGx1_ASAP7_75t_R.sv

.PHONY: bench-depth $(BENCH_DEPTHS:%=bench-depth-%)

bench-depth: $(BENCH_DEPTHS:%=bench-depth-%)

# ============================================================================
# One depth
# ============================================================================

# The RTL is copied with the lane's default depth changed, because the bench
# overrides no parameter. The run passes only on a last line of BENCH PASS.
$(BENCH_DEPTHS:%=bench-depth-%): bench-depth-%:
	@rm -rf $(BENCH_DIR)/depth$*
	@mkdir -p $(BENCH_DIR)/depth$*
	@for file in $(BENCH_RTL) $(BENCH_MODELS); do \
	  mkdir -p $(BENCH_DIR)/depth$*/$$(dirname $$file); \
	  cp $$file $(BENCH_DIR)/depth$*/$$file; \
	done
	@sed -i -E 's/(parameter[[:space:]]+int[[:space:]]+OUT_FIFO_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$*/' \
	  $(BENCH_DIR)/depth$*/rtl/lane/dcmp_lane.sv
	@grep -Eq 'parameter[[:space:]]+int[[:space:]]+OUT_FIFO_DEPTH[[:space:]]*=[[:space:]]*$*([^0-9]|$$)' \
	  $(BENCH_DIR)/depth$*/rtl/lane/dcmp_lane.sv \
	  || { echo "bench-depth: default of OUT_FIFO_DEPTH not set to $*"; exit 1; }
	@cd $(BENCH_DIR)/depth$* && $(BENCH_SIM) sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	  --timescale 1ns/1ps --top dcmp_top_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) $(addprefix $(CURDIR)/,$(BENCH_FILES)) \
	  +test=workload +period_ns=1.0 > run.log 2> run.err; \
	  echo "bench-depth: OUT_FIFO_DEPTH $*, simulator exit $$?"
	@grep '^FIGURE' $(BENCH_DIR)/depth$*/run.log | sed 's/^/bench-depth: depth $* /'
	@tail -n 1 $(BENCH_DIR)/depth$*/run.log | grep -qx 'BENCH PASS' \
	  || { echo "bench-depth: depth $* failed, see $(BENCH_DIR)/depth$*/run.log"; exit 1; }

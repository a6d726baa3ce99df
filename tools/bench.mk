# ============================================================================
# bench.mk : top bench on altered copies of the RTL
# ============================================================================

BENCH_SIM     ?= poppy
BENCH_THREADS ?= 2
BENCH_DEPTHS  ?= 8 24
BENCH_DIR     ?= build/top_tb

bench_key = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("design.json"))$(1)))')

BENCH_RTL    := $(call bench_key,["files"])
BENCH_FILES  := $(call bench_key,["bench"]["files"])
BENCH_MODELS := rtl/sim/fakeram7_256x256.sv rtl/sim/fakeregfile_128x64.sv rtl/sim/ICGx1_ASAP7_75t_R.sv

.PHONY: bench-depth $(BENCH_DEPTHS:%=bench-depth-%) bench-flush bench-flush-cut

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

# ============================================================================
# Clear state cut short
# ============================================================================

FLUSH_DIR     ?= build/tb_flush
FLUSH_CHECK   := tb/top/dcmp_flush_check.sv
FLUSH_MESSAGE := ingress clear state left before the write side took the flush request
FLUSH_RUNS    := reset_core:4 reset_flash:3

# The flush take check is bound into the top for these runs alone, because
# the sign-off bench may not reach inside the design. On the RTL as it is,
# each reset run must pass and judge every exit from the clear state.
bench-flush:
	@rm -rf $(FLUSH_DIR)/rtl
	@mkdir -p $(FLUSH_DIR)/rtl
	@for pair in $(FLUSH_RUNS); do \
	  run=$${pair%%:*}; seed=$${pair##*:}; \
	  $(BENCH_SIM) sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	    --timescale 1ns/1ps --top dcmp_top_tb \
	    $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(FLUSH_CHECK) \
	    +test=$$run +seed=$$seed > $(FLUSH_DIR)/rtl/$$run.log 2> $(FLUSH_DIR)/rtl/$$run.err; \
	  echo "bench-flush: $$run, simulator exit $$?"; \
	  grep '^INFO flush take judged' $(FLUSH_DIR)/rtl/$$run.log | sed "s/^/bench-flush: $$run /"; \
	  grep -q '^BENCH PASS' $(FLUSH_DIR)/rtl/$$run.log && ! grep -q '^BENCH FAIL' $(FLUSH_DIR)/rtl/$$run.log \
	    && grep -Eq '^INFO flush take judged at [1-9]' $(FLUSH_DIR)/rtl/$$run.log \
	    || { echo "bench-flush: $$run failed, see $(FLUSH_DIR)/rtl/$$run.log"; exit 1; }; \
	done
	@echo "bench-flush: both reset runs pass the flush take check"

# The read side leaves CLEAR one cycle after entering it, whatever the cause,
# settle count and take level. Each reset run passes here only if its first
# error is the flush take check.
bench-flush-cut:
	@rm -rf $(FLUSH_DIR)/cut
	@mkdir -p $(FLUSH_DIR)/cut
	@for file in $(BENCH_RTL) $(BENCH_MODELS); do \
	  mkdir -p $(FLUSH_DIR)/cut/$$(dirname $$file); \
	  cp $$file $(FLUSH_DIR)/cut/$$file; \
	done
	@sed -i -E 's/(CLEAR:[[:space:]]+if )\(settle\[1\] && !read_cause && write_taken_r\)/\1(1)/' \
	  $(FLUSH_DIR)/cut/rtl/top/dcmp_ingress_fifo.sv
	@grep -Eq 'CLEAR:[[:space:]]+if \(1\)$$' $(FLUSH_DIR)/cut/rtl/top/dcmp_ingress_fifo.sv \
	  || { echo "bench-flush-cut: clear state not cut"; exit 1; }
	@for pair in $(FLUSH_RUNS); do \
	  run=$${pair%%:*}; seed=$${pair##*:}; \
	  ( cd $(FLUSH_DIR)/cut && $(BENCH_SIM) sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	    --timescale 1ns/1ps --top dcmp_top_tb \
	    $(BENCH_RTL) $(BENCH_MODELS) $(addprefix $(CURDIR)/,$(BENCH_FILES) $(FLUSH_CHECK)) \
	    +test=$$run +seed=$$seed > $$run.log 2> $$run.err ); \
	  echo "bench-flush-cut: $$run, simulator exit $$?"; \
	  first=$$(grep -m 1 '^ERROR' $(FLUSH_DIR)/cut/$$run.log); \
	  echo "bench-flush-cut: $$run first error: $${first:-none}"; \
	  grep -q '^BENCH FAIL' $(FLUSH_DIR)/cut/$$run.log \
	    || { echo "bench-flush-cut: $$run did not fail, see $(FLUSH_DIR)/cut/$$run.log"; exit 1; }; \
	  echo "$$first" | grep -qF '$(FLUSH_MESSAGE)' \
	    || { echo "bench-flush-cut: $$run failed on another check, see $(FLUSH_DIR)/cut/$$run.log"; exit 1; }; \
	done
	@echo "bench-flush-cut: both reset runs fail on the flush take check"

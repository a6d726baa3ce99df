# ============================================================================
# eco_bench.mk : patched top bench of the ECO and its Poppy runs
# ============================================================================

ECO_BENCH_SIM      ?= poppy
ECO_BENCH_THREADS  ?= 2
ECO_BENCH_TIMEOUT  ?= 600
ECO_BENCH_DIR      ?= build/eco/bench
ECO_BENCH_TB_DIR   ?= build/eco/tb
ECO_BENCH_PATCH    ?= eco/ahb_error_tb.patch
ECO_BENCH_DESIGN   ?= designs/dcmp_top_eco.json
ECO_BENCH_NEW_RUN  ?= +test=ahb_error +seed=8
ECO_BENCH_MODELS   ?= rtl/sim/fakeram7_256x256.sv rtl/sim/fakeregfile_128x64.sv rtl/sim/ICGx1_ASAP7_75t_R.sv

# Folder of the patched RTL copy, which holds the release paths below it.
# eco-rtl makes it when tools/eco.mk is read, and before that any folder
# of that shape can be given.
ECO_BENCH_RTL_DIR  ?= $(if $(ECO_RTL_DIR),$(ECO_RTL_DIR),build/eco/rtl)
ECO_BENCH_RTL_STEP := $(if $(ECO_RTL_PATCH),$(if $(filter $(ECO_RTL_DIR),$(ECO_BENCH_RTL_DIR)),eco-rtl))

# The message of the first check that the new run must fail on the release
# RTL, which answers the identity check's write of ID with OKAY
ECO_BENCH_RELEASE_MESSAGE ?= first ERROR cycle of the word write of 000: hreadyout 1, hresp 0

eco_bench_key = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))

ECO_BENCH_RELEASE_RTL := $(call eco_bench_key,design.json,["files"])
ECO_BENCH_TB_FILES    := $(call eco_bench_key,design.json,["bench"]["files"])
ECO_BENCH_PERIOD      := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

ECO_BENCH_RTL = $(addprefix $(ECO_BENCH_RTL_DIR)/,$(ECO_BENCH_RELEASE_RTL))
ECO_BENCH_TB  = $(addprefix $(ECO_BENCH_TB_DIR)/,$(ECO_BENCH_TB_FILES))

.PHONY: eco-tb eco-bench eco-bench-release eco-bench-design

# ============================================================================
# Patched bench
# ============================================================================

# The patch must apply exactly, so a hunk placed at an offset or with fuzz
# fails the step as a rejected one does.
eco-tb:
	@case "$(ECO_BENCH_TB_DIR)" in build/?*) ;; \
	  *) echo "eco-tb: ECO_BENCH_TB_DIR must lie below build/"; exit 1 ;; esac
	@rm -rf $(ECO_BENCH_TB_DIR)
	@mkdir -p $(ECO_BENCH_TB_DIR)
	@cp --parents tb/top/*.sv $(ECO_BENCH_TB_DIR)
	@patch -p1 -d $(ECO_BENCH_TB_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
	  -i $(abspath $(ECO_BENCH_PATCH)) > $(ECO_BENCH_TB_DIR)/patch.log 2>&1 \
	  || { cat $(ECO_BENCH_TB_DIR)/patch.log; echo "eco-tb: $(ECO_BENCH_PATCH) does not apply"; exit 1; }
	@cat $(ECO_BENCH_TB_DIR)/patch.log
	@if grep -qiE 'offset|fuzz' $(ECO_BENCH_TB_DIR)/patch.log; then \
	  echo "eco-tb: $(ECO_BENCH_PATCH) does not apply cleanly"; exit 1; fi
	@echo "eco-tb: patched bench in $(ECO_BENCH_TB_DIR)/tb/top"

# ============================================================================
# ECO design
# ============================================================================

# The ECO's design must be the release's with the sources moved to the
# patched copies and the new run added, and nothing else changed.
eco_bench_design_check = import json, sys; \
  release = json.load(open("design.json")); eco = json.load(open(sys.argv[1])); \
  want = dict(release, files=["build/eco/rtl/" + name for name in release["files"]], \
              bench=dict(release["bench"], files=["build/eco/tb/" + name for name in release["bench"]["files"]], \
                         plusargs=release["bench"]["plusargs"] + [sys.argv[2]])); \
  keys = sorted(key for key in set(want) | set(eco) if want.get(key) != eco.get(key)); \
  print("eco-bench: %s differs from design.json in %s" % (sys.argv[1], ", ".join(keys)) if keys else \
        "eco-bench: %s is design.json with the patched sources and the new run" % sys.argv[1]); \
  sys.exit(1 if keys else 0)

eco-bench-design:
	@python3 -c '$(eco_bench_design_check)' $(ECO_BENCH_DESIGN) '$(ECO_BENCH_NEW_RUN)'

# ============================================================================
# Runs
# ============================================================================

# One run as the sign-off bench takes it: from the project's root, with the
# first clock's period added last. It passes on a last line of BENCH PASS
# with no BENCH FAIL before it.
# $(1) log name, $(2) plusargs, $(3) RTL files
eco_bench_run = $(ECO_BENCH_SIM) sim --threads $(ECO_BENCH_THREADS) --build-threads $(ECO_BENCH_THREADS) \
  --timescale 1ns/1ps --top dcmp_top_tb $(3) $(ECO_BENCH_MODELS) $(ECO_BENCH_TB) \
  $(2) +period_ns=$(ECO_BENCH_PERIOD) > $(ECO_BENCH_DIR)/$(1).log 2>&1

eco-bench: eco-bench-design eco-tb $(ECO_BENCH_RTL_STEP)
	@test -f $(firstword $(ECO_BENCH_RTL)) \
	  || { echo "eco-bench: no patched RTL in $(ECO_BENCH_RTL_DIR); run eco-rtl or set ECO_BENCH_RTL_DIR"; exit 1; }
	@rm -rf $(ECO_BENCH_DIR)/patched
	@mkdir -p $(ECO_BENCH_DIR)/patched
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(ECO_BENCH_DESIGN) > $(ECO_BENCH_DIR)/patched/runs.txt
	@echo "eco-bench: RTL in $(ECO_BENCH_RTL_DIR), bench in $(ECO_BENCH_TB_DIR)"
	@passed=0; failed=0; number=0; \
	while read -r plusargs; do \
	  number=$$((number + 1)); \
	  name=patched/$$(printf '%02d' $$number)_$$(echo "$$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'); \
	  start=$$(date +%s%N); \
	  timeout $(ECO_BENCH_TIMEOUT) $(call eco_bench_run,$$name,$$plusargs,$(ECO_BENCH_RTL)); \
	  status=$$?; \
	  millis=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && tail -n 1 $(ECO_BENCH_DIR)/$$name.log | grep -qx 'BENCH PASS' \
	     && ! grep -q '^BENCH FAIL' $(ECO_BENCH_DIR)/$$name.log; then \
	    verdict=PASS; passed=$$((passed + 1)); else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$verdict $$plusargs ($$millis ms, $$(grep -o 'ended at [0-9.]* ns' $(ECO_BENCH_DIR)/$$name.log), log $(ECO_BENCH_DIR)/$$name.log)"; \
	  if [ $$verdict = FAIL ]; then grep -m 3 -E '^ERROR|error' $(ECO_BENCH_DIR)/$$name.log | sed 's/^/    /'; fi; \
	done < $(ECO_BENCH_DIR)/patched/runs.txt; \
	echo "eco-bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The new run on the release RTL with the patched bench must fail, and its
# first failing check must be the missing ERROR response.
eco-bench-release: eco-tb
	@rm -rf $(ECO_BENCH_DIR)/release
	@mkdir -p $(ECO_BENCH_DIR)/release
	@start=$$(date +%s%N); \
	timeout $(ECO_BENCH_TIMEOUT) $(call eco_bench_run,release/ahb_error,$(ECO_BENCH_NEW_RUN),$(ECO_BENCH_RELEASE_RTL)); \
	echo "eco-bench-release: $(ECO_BENCH_NEW_RUN) on the release RTL, simulator exit $$?, \
	$$(( ($$(date +%s%N) - start) / 1000000 )) ms"
	@log=$(ECO_BENCH_DIR)/release/ahb_error.log; \
	first=$$(grep -m 1 '^ERROR' $$log); \
	echo "eco-bench-release: first failing check: $${first:-none}"; \
	echo "eco-bench-release: $$(grep -c '^ERROR [0-9]' $$log) failed checks, last line: $$(tail -n 1 $$log)"; \
	grep -q '^BENCH FAIL' $$log && ! tail -n 1 $$log | grep -qx 'BENCH PASS' \
	  || { echo "eco-bench-release: the new run did not fail on the release RTL, see $$log"; exit 1; }; \
	echo "$$first" | grep -qF '$(ECO_BENCH_RELEASE_MESSAGE)' \
	  || { echo "eco-bench-release: the new run failed on another check, see $$log"; exit 1; }; \
	echo "eco-bench-release: the new run fails on the release RTL for want of the ERROR response"

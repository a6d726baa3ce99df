# ============================================================================
# Makefile : synthesis, benches, layout and checks of Kereru-DCMP
# ============================================================================

.DEFAULT_GOAL := help

-include tools/synth.mk
-include tools/bench.mk
-include model/model.mk
-include tools/sim.mk
include tools/flow.mk
include flow/check/check.mk

.PHONY: help
help:
	@echo "layout:  make lane-place lane-views top-place"
	@echo "checks:  make check-lane check-top check-lane-turned"
	@echo "CI:      make ci"

# ============================================================================
# Continuous integration
# ============================================================================

# Each step runs on its own, with its log in build/ci, and the last line
# counts the steps that passed and failed.
SIGNOFF         ?= signoff
SIGNOFF_THREADS ?= 4
CI_SIGNOFF_ONLY ?= lock,design,bench
CI_DIR           = build/ci

CI_STEPS = lane-signoff top-signoff \
           lane-synth lane-place lane-eqcheck lane-early lane-check lane-check-turned \
           top-synth top-place top-early top-check

.PHONY: ci $(CI_STEPS:%=ci-%)
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	    tail -15 $(CI_DIR)/$$step.log | sed 's/^/    /'; \
	  fi; \
	  echo "$$verdict $$step ($$(( $$(date +%s) - start )) s, log $(CI_DIR)/$$step.log)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_THREADS) --out $(CI_DIR)/$(2) $(3)

ci-lane-signoff:
	$(call signoff_run,dcmp_lane,lane-signoff,--only $(CI_SIGNOFF_ONLY))
ci-top-signoff:
	$(call signoff_run,dcmp_top,top-signoff,--only $(CI_SIGNOFF_ONLY))

ci-lane-synth: synth-lane
ci-lane-place: lane-place
ci-lane-eqcheck:
	$(MAKE) --no-print-directory eqcheck-lane-layout LANE_LAYOUT_NETLIST=build/dcmp_lane/pnr/3_place.v
ci-lane-early:
	$(call signoff_run,dcmp_lane,lane-early,--early build/dcmp_lane/pnr/3_place.def)
ci-lane-check: check-lane
ci-lane-check-turned: check-lane-turned

ci-top-synth: synth-top
ci-top-place: top-place
ci-top-early:
	$(call signoff_run,dcmp_top,top-early,--early build/dcmp_top/pnr/3_place.def)
ci-top-check: check-top

# ============================================================================
# Makefile : synthesis, benches, layout and checks of Kereru-DCMP
# ============================================================================

.DEFAULT_GOAL := help

-include tools/synth.mk
-include tools/bench.mk
-include model/model.mk
-include tools/sim.mk
include tools/flow.mk
-include tools/handoff.mk
include flow/check/check.mk
include flow/check/census.mk
-include flow/check/measure.mk

.PHONY: help
help:
	@echo "synthesis:    make synth-lane synth-top equiv-lane equiv-lane-layout equiv-top-rtl check-pair-select"
	@echo "lane layout:  make lane-place lane-cts lane-grt lane-route lane-eco lane-final lane-gds lane-views lane-rcx lane-rcx-views"
	@echo "top layout:   make top-place top-cts top-grt top-route top-eco top-final top-gds top-rcx"
	@echo "checks:       make check-lane check-top check-top-regions-bad check-lane-turned pictures picture-top-routed picture-lane-routed"
	@echo "cell counts:  make census-lane census-top census-repair census-repair-bad"
	@echo "simulation:   make bench-depth bench-flush-cut scan-sim-lane scan-sim-top scan-sim-cut xcheck xcheck-bad"
	@echo "measurements: make measure-lane measure-top-placed measure-top measure-bad"
	@echo "models:       make model cases"
	@echo "CI:           make ci"
	@echo "sign-off:     make signoff (both levels from synthesis, then every check)"
	@echo "hand-off:     make handoff handoff-compare handoff-compare-bad handoff-bad (HANDOFF_SOURCE=folder of LEVEL/pnr, default build)"

# ============================================================================
# Continuous integration
# ============================================================================

# Each step runs on its own, with its log in build/ci, and the last line
# counts the steps that passed and failed. The two sign-off runs, which
# repeat the benches for every mutant, go in the background beside the
# layout steps: the lane's at the start, the top's once the lane's views
# exist. Their threads and the layout's stay within the machine's cores.
SIGNOFF         ?= signoff
SIGNOFF_THREADS ?= 4
CI_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants
CI_DIR           = build/ci

CI_STEPS = bg-lane-signoff \
           lane-synth lane-place lane-equiv lane-early lane-check lane-check-turned \
           top-synth top-place bg-top-signoff top-early top-check

ci_step = start=$$(date +%s); \
  if $(MAKE) --no-print-directory ci-$$1 > $(CI_DIR)/$$1.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
  echo "$$verdict $$1 ($$(( $$(date +%s) - start )) s, log $(CI_DIR)/$$1.log)" > $(CI_DIR)/$$1.verdict

.PHONY: ci $(patsubst bg-%,%,$(CI_STEPS:%=ci-%))
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.verdict
	@run_step() { $(ci_step); }; \
	steps=""; \
	for step in $(CI_STEPS); do \
	  case $$step in \
	    bg-*) step=$${step#bg-}; run_step $$step & ;; \
	    *) run_step $$step; cat $(CI_DIR)/$$step.verdict ;; \
	  esac; \
	  steps="$$steps $$step"; \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $$steps; do \
	  line=$$(cat $(CI_DIR)/$$step.verdict 2>/dev/null || echo "FAIL $$step (no verdict)"); \
	  case $$line in \
	    PASS*) passed=$$((passed + 1)) ;; \
	    *) failed=$$((failed + 1)); echo "$$line"; tail -15 $(CI_DIR)/$$step.log | sed 's/^/    /' ;; \
	  esac; \
	done; \
	for step in $(patsubst bg-%,%,$(filter bg-%,$(CI_STEPS))); do cat $(CI_DIR)/$$step.verdict; done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_THREADS) --out $(CI_DIR)/$(2) $(3)

ci-lane-signoff:
	$(call signoff_run,dcmp_lane,lane-signoff,--only $(CI_SIGNOFF_ONLY))
ci-top-signoff:
	$(call signoff_run,dcmp_top,top-signoff,--only $(CI_SIGNOFF_ONLY))

ci-lane-synth: synth-lane
ci-lane-place: lane-place
ci-lane-equiv:
	$(MAKE) --no-print-directory equiv-lane-layout LANE_LAYOUT_NETLIST=build/dcmp_lane/pnr/3_place.v
ci-lane-early:
	$(call signoff_run,dcmp_lane,lane-early,--early build/dcmp_lane/pnr/3_place.def)
ci-lane-check: check-lane
ci-lane-check-turned: check-lane-turned

# The top's sign-off runs read the lane's views on sign-off's extraction,
# which are written here, before either starts
ci-top-synth: synth-top
ci-top-place: top-place lane-rcx-views
ci-top-early:
	$(call signoff_run,dcmp_top,top-early,--early build/dcmp_top/pnr/3_place.def)
ci-top-check: check-top check-top-regions-bad

# ============================================================================
# Sign-off of both levels
# ============================================================================

# Both levels are built from synthesis to GDS and extracted as sign-off
# extracts them, the lane's views are written on that extraction, and each
# level's full sign-off run, measurements and simulations follow.
# One sign-off run goes at a time. A step that fails is counted and the rest
# still run; the last line counts the steps that passed and failed. Layout
# stages are redone only where their inputs' content changed.
SIGNOFF_LOG_DIR = build/signoff-steps
SIGNOFF_FULL_THREADS ?= 6

SIGNOFF_STEPS = lane-build lane-run lane-measure lane-scan lane-xcheck \
                top-build top-census top-run top-measure top-scan top-xcheck

.PHONY: signoff $(SIGNOFF_STEPS:%=signoff-%)
signoff:
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory signoff-$$step > $(SIGNOFF_LOG_DIR)/$$step.log 2>&1; then \
	    verdict=PASS; passed=$$((passed + 1)); else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$verdict $$step ($$(( $$(date +%s) - start )) s, log $(SIGNOFF_LOG_DIR)/$$step.log)"; \
	  tail -3 $(SIGNOFF_LOG_DIR)/$$step.log | sed 's/^/    /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGNOFF_RUN_ARGS=--release runs both levels' release bars in the same step
SIGNOFF_RUN_ARGS ?=
full_signoff = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_FULL_THREADS) $(SIGNOFF_RUN_ARGS)

signoff-lane-build: synth-lane
	$(MAKE) --no-print-directory lane-gds lane-views lane-rcx-views
signoff-lane-run:
	$(call full_signoff,dcmp_lane)
signoff-lane-measure:
	$(MAKE) --no-print-directory measure-lane
signoff-lane-scan:
	$(MAKE) --no-print-directory scan-sim-lane LANE_PLACED=build/dcmp_lane/pnr/final.v
signoff-lane-xcheck:
	$(MAKE) --no-print-directory xcheck-lane

signoff-top-build: synth-top
	$(MAKE) --no-print-directory top-gds top-rcx
# The top's placement buffers, repair's and the own trees', against the
# release target; the census fails above it
signoff-top-census:
	$(MAKE) --no-print-directory census-repair REPAIR_MAX=$(REPAIR_TARGET)
	$(MAKE) --no-print-directory census-repair-bad
signoff-top-run:
	$(call full_signoff,dcmp_top)
signoff-top-measure:
	$(MAKE) --no-print-directory measure-top
signoff-top-scan:
	$(MAKE) --no-print-directory scan-sim-top LANE_PLACED=build/dcmp_lane/pnr/final.v \
	  TOP_PLACED=build/dcmp_top/pnr/final.v
signoff-top-xcheck:
	$(MAKE) --no-print-directory xcheck-top

# ============================================================================
# check.mk : settings check of the placed levels
# ============================================================================

CHECK_TOOL ?= openroad -no_splash -threads 4 -exit

ifeq ($(LEVEL),)

.PHONY: check-lane check-top check-lane-turned
check-lane check-lane-turned:
	@$(MAKE) --no-print-directory -f flow/check/check.mk LEVEL=dcmp_lane $(@:check-lane%=check%)
check-top:
	@$(MAKE) --no-print-directory -f flow/check/check.mk LEVEL=dcmp_top check

else

include flow/asap7.mk
include flow/$(LEVEL)/config.mk

check_dir = build/$(LEVEL)/check
PLACED_DEF ?= build/$(LEVEL)/pnr/3_place.def
run_check = DEF=$(1) TARGETS=flow/check/$(LEVEL).targets.tcl $(CHECK_TOOL) flow/check/check_layout.tcl

.PHONY: check check-turned
check:
	@mkdir -p $(check_dir)
	@$(call run_check,$(PLACED_DEF)) > $(check_dir)/check.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)|Error' $(check_dir)/check.log; exit 1; }
	@grep -E '^(PASS|FAIL)|settings check' $(check_dir)/check.log

# The same check on the placed lane with its first bank turned from MY to
# R0 must fail, and fail on orientation.
check-turned:
	@mkdir -p $(check_dir)
	sed '0,/fakeregfile_128x64 + FIXED \(.*\) FN ;/s//fakeregfile_128x64 + FIXED \1 N ;/' \
	  $(PLACED_DEF) > $(check_dir)/turned.def
	@if $(call run_check,$(check_dir)/turned.def) > $(check_dir)/turned.log 2>&1; then \
	  echo "the settings check passed a turned bank"; exit 1; fi
	@grep '^FAIL orientation' $(check_dir)/turned.log
	@echo "settings check failed on the turned bank, as it must"

endif

# ============================================================================
# census.mk : placement repair buffers of the top by limit and class
# ============================================================================

# The census opens a saved stage of the top (REPAIR_STAGE) and draws the
# placed top with the buffers marked by class. REPAIR_MAX fails the count
# of placement buffers (repair's and the own trees') above it;
# census-repair-bad must fail on a bound below the count.
REPAIR_STAGE ?= 3_place
REPAIR_DIR   ?= build/dcmp_top/census
REPAIR_MAX   ?=
# Release 1.2's target: half of release 1.1's 13,342 repair buffers
REPAIR_TARGET = 6671
FLOW_HOME    ?= /opt/orfs/flow

repair_lef_dir = $(FLOW_HOME)/platforms/asap7/lef
repair_lefs    = $(repair_lef_dir)/asap7_tech_1x_201209.lef \
                 $(wildcard $(repair_lef_dir)/asap7sc7p5t_28_*_1x_220121a.lef) \
                 $(repair_lef_dir)/fakeram7_256x256.lef build/dcmp_lane/pnr/dcmp_lane.lef

# $(1) output folder, $(2) bound
repair_census = $(MAKE) --no-print-directory top-run \
  TOP_FLOW_ARGS="RUN_SCRIPT=flow/check/repair_census.tcl RUN_STAGE=$(REPAIR_STAGE) \
  CENSUS_DIR=$(CURDIR)/$(1) CENSUS_MAX_REPAIR=$(2)"

.PHONY: census-repair census-repair-bad
census-repair:
	@mkdir -p $(REPAIR_DIR)
	@$(call repair_census,$(REPAIR_DIR),$(REPAIR_MAX)) > $(REPAIR_DIR)/census.log 2>&1 \
	  || { tail -5 $(REPAIR_DIR)/census.log; exit 1; }
	@grep '^repair census' $(REPAIR_DIR)/census.log
	@$(PYTHON_EXE) flow/check/placed_picture.py build/dcmp_top/pnr/$(REPAIR_STAGE).def \
	  $(REPAIR_DIR)/repair_buffers.tsv $(REPAIR_DIR)/$(REPAIR_STAGE).png --lef $(repair_lefs)

census-repair-bad:
	@mkdir -p $(REPAIR_DIR)/bad
	@if $(call repair_census,$(REPAIR_DIR)/bad,100) > $(REPAIR_DIR)/bad/census.log 2>&1; then \
	  echo "census-repair-bad: the census passed a bound of 100 buffers"; exit 1; fi
	@grep -o 'repair census: [0-9]* placement buffers, more than the 100 allowed' $(REPAIR_DIR)/bad/census.log
	@echo "census-repair-bad: the census failed on the bound, as it must"

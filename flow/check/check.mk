# ============================================================================
# check.mk : settings check and pictures of the placed levels
# ============================================================================

CHECK_TOOL ?= openroad -no_splash -threads 4 -exit

ifeq ($(LEVEL),)

.PHONY: check-lane check-top check-top-regions-bad check-lane-turned check-pair-select pictures picture-top-routed picture-lane-routed census-lane census-top
census-lane census-top:
	@$(MAKE) --no-print-directory -f flow/check/check.mk LEVEL=dcmp_$(@:census-%=%) census
check-lane check-lane-turned:
	@$(MAKE) --no-print-directory -f flow/check/check.mk LEVEL=dcmp_lane $(@:check-lane%=check%)
check-top check-top-regions-bad:
	@$(MAKE) --no-print-directory -f flow/check/check.mk LEVEL=dcmp_top $(@:check-top%=check%)
check-pair-select:
	@$(MAKE) --no-print-directory -f flow/check/check.mk LEVEL=dcmp_top pair-select
pictures:
	@$(MAKE) --no-print-directory -f flow/check/check.mk LEVEL=dcmp_lane picture
	@$(MAKE) --no-print-directory -f flow/check/check.mk LEVEL=dcmp_top picture

# Routed levels from their GDS (doc/img): cells over the upper routing
# layers, macros outlined
picture_lef_dir = $(FLOW_HOME)/platforms/asap7/lef
picture-top-routed:
	$(PYTHON_EXE) flow/check/gds_picture.py build/dcmp_top/pnr/final.gds doc/img/top_routed.png \
	  --lef-dir $(picture_lef_dir) --layers M5,M6,M7
picture-lane-routed:
	$(PYTHON_EXE) flow/check/gds_picture.py build/dcmp_lane/pnr/final.gds doc/img/lane_routed.png \
	  --lef-dir $(picture_lef_dir) --layers M4,M5 --width 560

else

include flow/asap7.mk
include flow/$(LEVEL)/config.mk

check_dir = build/$(LEVEL)/check
PLACED_DEF ?= build/$(LEVEL)/pnr/3_place.def
run_check = DEF=$(1) TARGETS=flow/check/$(LEVEL).targets.tcl $(CHECK_TOOL) flow/check/check_layout.tcl

# Cells of each saved stage by kind, and the stage that added them
census_stages = 1_floorplan 3_place 4_cts 5_1_grt 5_2_route $(if $(ECO_SCRIPT),5_3_eco) final
.PHONY: census
census:
	@mkdir -p $(check_dir)
	python3 flow/check/cell_census.py --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --netlist build/$(LEVEL)/synth/$(DESIGN_NAME).v \
	  $(foreach stage,$(census_stages),--stage $(stage)=build/$(LEVEL)/pnr/$(stage).def) \
	  > $(check_dir)/cell_census.rpt || { cat $(check_dir)/cell_census.rpt; exit 1; }
	@cat $(check_dir)/cell_census.rpt

# A level whose units have regions is judged on its first global placement
# as well: each unit's flops inside its region, and no cell in the columns
# between the bank pairs. check-regions-bad must fail on a copy whose
# ingress region is moved off its flops.
FIRST_DEF   = build/$(LEVEL)/pnr/$(PLACE_FIRST_DEF)
check_lefs  = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
run_regions = python3 flow/check/region_check.py $(1) --lef $(check_lefs) --units $(REGION_NAMES) \
                --share $(CHECK_REGION_SHARE) --bank fakeram7_256x256

.PHONY: check check-turned check-regions-bad
check:
	@mkdir -p $(check_dir)
	@$(call run_check,$(PLACED_DEF)) > $(check_dir)/check.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)|Error' $(check_dir)/check.log; exit 1; }
	@grep -E '^(PASS|FAIL)|settings check' $(check_dir)/check.log
ifneq ($(PLACE_FIRST_DEF),)
	@$(call run_regions,$(FIRST_DEF)) > $(check_dir)/regions.log 2>&1 \
	  || { cat $(check_dir)/regions.log; exit 1; }
	@cat $(check_dir)/regions.log
endif

check-regions-bad:
	@mkdir -p $(check_dir)
	awk '/^REGIONS/ { inside = 1 } /^END REGIONS/ { inside = 0 } \
	  inside && $$2 == "ingress" { $$4 += 200000; $$8 += 200000; moved = 1 } { print } \
	  END { if (!moved) exit 1 }' $(FIRST_DEF) > $(check_dir)/regions_bad.def
	@if $(call run_regions,$(check_dir)/regions_bad.def) > $(check_dir)/regions_bad.log 2>&1; then \
	  echo "the region check passed an ingress region moved off its flops"; exit 1; fi
	@grep '^FAIL region ingress' $(check_dir)/regions_bad.log
	@echo "region check failed on the moved region, as it must"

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

# Read selects of the bank pairs, traced on the synthesized netlist unless
# PAIR_SELECT_INPUT names a placed netlist or DEF
PAIR_SELECT_INPUT  ?= $(NETLIST)
PAIR_SELECT_REPORT ?= $(check_dir)/pair_select.rpt
.PHONY: pair-select
pair-select:
	@mkdir -p $(dir $(PAIR_SELECT_REPORT))
	@python3 flow/check/pair_select.py --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  $(if $(filter %.def,$(PAIR_SELECT_INPUT)),--def,--netlist) $(PAIR_SELECT_INPUT) \
	  > $(PAIR_SELECT_REPORT); status=$$?; cat $(PAIR_SELECT_REPORT); exit $$status

# A picture of a saved stage, the placement unless PICTURE_STAGE names
# another (final), 0.1 um a pixel for the lane and 0.4 um for the top
PICTURE_STAGE      ?= 3_place
PICTURE_RESOLUTION ?= $(if $(filter dcmp_lane,$(LEVEL)),0.1,0.4)
picture:
	DEF=build/$(LEVEL)/pnr/$(PICTURE_STAGE).def PICTURE=build/$(LEVEL)/pnr/$(PICTURE_STAGE).png \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen $(CHECK_TOOL) flow/scripts/picture.tcl > build/$(LEVEL)/pnr/logs/picture.log 2>&1
	@echo "picture: build/$(LEVEL)/pnr/$(PICTURE_STAGE).png"

endif

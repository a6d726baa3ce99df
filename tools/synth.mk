# ============================================================================
# synth.mk : synthesis and equivalence targets of both levels
# ============================================================================

SYNTH_THREADS ?= 4
FLOW_HOME     ?= /opt/orfs/flow
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

empty :=
space := $(empty) $(empty)

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

LANE_RTL       := $(call rtl_files,designs/dcmp_lane.json)
TOP_RTL        := $(call rtl_files,design.json)
LANE_SYNTH_DIR := build/dcmp_lane/synth
TOP_SYNTH_DIR  := build/dcmp_top/synth

# Slow corner cells of three thresholds, as the synthesis script reads them
SS_LIBS := $(foreach vt,LVT RVT SLVT,\
             $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib) \
             $(foreach group,INVBUF SIMPLE AO OA,\
               $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))

.PHONY: synth-lane synth-top equiv-lane equiv-lane-layout equiv-top-rtl

# ============================================================================
# Synthesis
# ============================================================================

synth-lane: $(LANE_SYNTH_DIR)/dcmp_lane.v

$(LANE_SYNTH_DIR)/dcmp_lane.v: $(LANE_RTL) designs/dcmp_lane.json constraints/dcmp_lane.sdc tools/synth.tcl
	mkdir -p $(LANE_SYNTH_DIR)
	gatesyn tools/synth.tcl -top dcmp_lane -out $(LANE_SYNTH_DIR) -lib_dir $(ASAP7_LIB_DIR) \
	  -sdc constraints/dcmp_lane.sdc -threads $(SYNTH_THREADS) \
	  -macro $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib \
	  $(LANE_RTL) > $(LANE_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(LANE_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[012]' $(LANE_SYNTH_DIR)/synth.log

# The lanes are hardened apart, so the top keeps them as boxes. Each bank
# pair's read select is kept as a module, so that no gate joins two pairs.
synth-top: $(TOP_SYNTH_DIR)/dcmp_top.v

$(TOP_SYNTH_DIR)/dcmp_top.v: $(TOP_RTL) design.json constraints/dcmp_top.sdc tools/synth.tcl
	mkdir -p $(TOP_SYNTH_DIR)
	gatesyn tools/synth.tcl -top dcmp_top -out $(TOP_SYNTH_DIR) -lib_dir $(ASAP7_LIB_DIR) \
	  -sdc constraints/dcmp_top.sdc -threads $(SYNTH_THREADS) \
	  -blackbox dcmp_lane -keep dcmp_pair_select \
	  -macro $(ASAP7_LIB_DIR)/fakeram7_256x256.lib \
	  $(TOP_RTL) > $(TOP_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(TOP_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[012]' $(TOP_SYNTH_DIR)/synth.log

# ============================================================================
# Equivalence of the lane
# ============================================================================

# eqcheck refuses paths through links and inputs in its working folder, so
# each job runs in the real build folder with its inputs in in/ below it.
# The layout's netlist is named by the layout flow.
LANE_LAYOUT_NETLIST ?= build/dcmp_lane/pnr/final.v

equiv-lane: $(LANE_SYNTH_DIR)/dcmp_lane.v
	$(call eqcheck_lane,$(LANE_SYNTH_DIR)/eqcheck,$<)

equiv-lane-layout: $(LANE_LAYOUT_NETLIST) $(LANE_SYNTH_DIR)/dcmp_lane.v
	$(call eqcheck_lane,$(LANE_SYNTH_DIR)/eqcheck-layout,$<)

# $(1) job folder, $(2) netlist
define eqcheck_lane
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top dcmp_lane --threads $(SYNTH_THREADS) --ignore-assertions \
	  --lib $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib \
	  --remove-port scan_out \
	  --findings $(1)/in/findings.txt -o $(1)/in/reference.v \
	  $(LANE_RTL) > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
	tclsh tools/eqcheck/drop_ports.tcl $(2) $(1)/in/netlist.v scan_out
	cp -r $(LANE_SYNTH_DIR)/stages $(1)/in/stages
	sed 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(SS_LIBS) $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib))|' \
	  tools/eqcheck/dcmp_lane.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1 \
	  || { tail -5 run.log; exit 1; }
	tail -1 $(1)/run.log
endef

comma := ,

# ============================================================================
# Equivalence of the top with release 1.1's RTL
# ============================================================================

# Release 1.1's RTL is taken from its commit at run time. The reference of
# gatesyn ref names no register, so the top's netlist is proved twice:
# register by register against the design as synthesis reads the same RTL,
# whose flip-flops carry the netlist's names, and with registers free
# against that reference. The paired job goes first, because a fault ends
# it quickly, where the free job can search to its budget and end without
# an answer.
TOP_RELEASE_COMMIT ?= b9cc813
TOP_RTL_EQUIV_DIR   = $(TOP_SYNTH_DIR)/eqcheck-rtl
release_dir         = $(TOP_RTL_EQUIV_DIR)/release
release_rtl         = $$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name \
                        for name in json.load(open(sys.argv[1]))["files"]))' $(release_dir)/design.json $(release_dir))
TOP_EQUIV_LIBS      = $(subst $(space),$(comma)$(space),$(strip $(SS_LIBS) $(ASAP7_LIB_DIR)/fakeram7_256x256.lib))

equiv-top-rtl: $(TOP_SYNTH_DIR)/dcmp_top.v
	rm -rf $(TOP_RTL_EQUIV_DIR)
	mkdir -p $(release_dir) $(TOP_RTL_EQUIV_DIR)/free/in $(TOP_RTL_EQUIV_DIR)/paired/in
	git archive $(TOP_RELEASE_COMMIT) rtl design.json | tar -x -C $(release_dir)
	gatesyn ref --top dcmp_top --threads $(SYNTH_THREADS) --ignore-assertions \
	  --lib $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --lib $(ASAP7_LIB_DIR)/fakeram7_256x256.lib \
	  --blackbox dcmp_lane \
	  --findings $(TOP_RTL_EQUIV_DIR)/free/in/findings.txt -o $(TOP_RTL_EQUIV_DIR)/free/in/reference.v \
	  $(release_rtl) > $(TOP_RTL_EQUIV_DIR)/free/reference.log 2>&1 \
	  || { tail -20 $(TOP_RTL_EQUIV_DIR)/free/reference.log; exit 1; }
	gatesyn tools/synth.tcl -top dcmp_top -out $(release_dir)/synth -lib_dir $(ASAP7_LIB_DIR) \
	  -sdc constraints/dcmp_top.sdc -threads $(SYNTH_THREADS) \
	  -blackbox dcmp_lane -words $(TOP_RTL_EQUIV_DIR)/paired/in/words.v \
	  -macro $(ASAP7_LIB_DIR)/fakeram7_256x256.lib \
	  $(release_rtl) > $(TOP_RTL_EQUIV_DIR)/paired/words.log 2>&1 \
	  || { tail -20 $(TOP_RTL_EQUIV_DIR)/paired/words.log; exit 1; }
	$(call eqcheck_top_job,$(TOP_RTL_EQUIV_DIR)/free,$<,'in/reference.v'$(comma) 'in/boxes.v',free,replace,true)
	$(call eqcheck_top_job,$(TOP_RTL_EQUIV_DIR)/paired,$<,'in/words.v',paired,strict,words)
	$(call eqcheck_run,$(TOP_RTL_EQUIV_DIR)/paired)
	$(call eqcheck_run,$(TOP_RTL_EQUIV_DIR)/free)

# $(1) job folder, $(2) netlist, $(3) golden files, $(4) registers, $(5) mode,
# $(6) coarse cells. The lanes' ports come from the reference's boxes.
define eqcheck_top_job
	cp $(2) $(1)/in/netlist.v
	cp -r $(dir $(2))stages $(1)/in/stages
	cp $(TOP_RTL_EQUIV_DIR)/free/in/reference.v.boxes $(1)/in/boxes.v
	sed -e 's|@LIBERTY@|$(TOP_EQUIV_LIBS)|' -e "s|@GOLDEN@|$(3)|" -e 's|@REGISTERS@|$(4)|' \
	  -e 's|@MODE@|$(5)|' -e 's|@CELLS@|$(6)|' tools/eqcheck/dcmp_top.yaml > $(1)/job.yaml
endef

# $(1) job folder
define eqcheck_run
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1 \
	  || { tail -5 run.log; exit 1; }
	tail -1 $(1)/run.log
endef

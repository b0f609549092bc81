# Ashtabula-RTT layout flow

NUM_CORES ?= 4
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MODE ?= func
PYTHON_EXE ?= python3

# The constraints source the sign-off procedures, which lie beside the sign-off command
SIGNOFF_DIR ?= $(abspath $(dir $(realpath $(shell command -v signoff)))..)
export NUM_CORES PLATFORM_DIR SIGNOFF_DIR MODE

include tools/tools.mk

.PHONY: signoff handoff macro-views power-sources all place cts grt route eco final gds synth floorplan pdn scan abstract netlist equiv route-estimate check image congestion-image clean-partition clean-top check-floorplan images check-targets flat-timing ir-estimate FORCE
.DELETE_ON_ERROR:

ifndef DESIGN_NAME

all: place

# Both levels
place: partition-place top-place

check-floorplan: partition-check top-check

images: partition-image top-image partition-route-image top-route-image

check-targets: partition-check-targets top-check-targets

# Flat timing reads both levels' netlists as they stand and builds none
flat-timing: FORCE
	@$(MAKE) --no-print-directory DESIGN_NAME=rtt_top flat-timing

equiv: partition-equiv top-equiv

route-estimate: partition-route-estimate top-route-estimate

# Hand-off views of both levels for chip integration, as doc/integration.rst lists them
HANDOFF = $(BUILD)/handoff
handoff: partition-gds partition-abstract top-gds macro-views
	flow/handoff.sh $(HANDOFF)

# Bus plan of the routed top, measured into doc/bus_plan.rst
bus-plan: FORCE
	@$(MAKE) --no-print-directory DESIGN_NAME=rtt_top bus-plan

# Both levels from the sources to GDS, then the sign-off command on each level, which writes its
# figures to runs/signoff.csv, and the project's own scripts: flat timing, the targets the command does not measure, and the scan shift. The
# hand-off comes after the sign-off runs, so that it takes their parasitics instead of extracting
# again.
signoff: partition-gds partition-abstract top-gds macro-views
	@failed=0; \
	for step in 'signoff run --record signoff/rtt_partition.toml' 'signoff run --record signoff/rtt_top.toml' \
	  '$(MAKE) --no-print-directory handoff' '$(MAKE) --no-print-directory flat-timing' \
	  '$(MAKE) --no-print-directory check-targets' 'tests/scan/run.sh rtt_partition' 'tests/scan/run.sh rtt_top'; do \
	  echo "signoff step: $$step"; \
	  $$step || { echo "signoff step failed: $$step"; failed=1; }; \
	done; \
	exit $$failed

# Views of the kit's macros without power, for the sign-off power and IR checks
macro-views: $(BUILD)/macros/fakeram_256x64.lib $(BUILD)/macros/fakeregfile_128x64.lib

$(BUILD)/macros/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/macro_views.py
	@mkdir -p $(dir $@)
	python3 flow/macro_views.py $< $@

# Level targets run this file again with the level's own settings
partition-%: FORCE
	@$(MAKE) --no-print-directory DESIGN_NAME=rtt_partition $*

top-synth: FORCE
	@$(MAKE) --no-print-directory DESIGN_NAME=rtt_top synth

top-%: partition-abstract FORCE
	@$(MAKE) --no-print-directory DESIGN_NAME=rtt_top $*

clean-partition clean-top: clean-%:
	rm -rf $(BUILD)/rtt_$*

endif

FORCE:

# Stage checksum: a stage runs when the sum of its inputs and settings differs from the one kept after its last good run
define stage
	@mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR) $(STAMP_DIR)
	@sum=$$( { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ]; then \
	  echo "$(DESIGN_NAME) $(notdir $(1)): inputs unchanged"; \
	else \
	  rm -f $(1); \
	  echo "$(DESIGN_NAME) $(notdir $(1)): running"; \
	  start=$$(date +%s); \
	  $(4) && echo "$$sum" > $(1) && \
	  echo "$(DESIGN_NAME) $(notdir $(1)): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

ifdef DESIGN_NAME

export DESIGN_NAME
export RESULTS_DIR = $(BUILD)/$(DESIGN_NAME)
export LOG_DIR = $(RESULTS_DIR)/logs
export REPORTS_DIR = $(RESULTS_DIR)/reports
export FLOW_DIR = flow/$(DESIGN_NAME)
export FLOW_LIB = flow/lib
STAMP_DIR = $(RESULTS_DIR)/stamps

# Sources and constraints; rtt_top_VERILOG_FILES=... on the command line replaces one level's list
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(DESIGN_NAME).json"))["files"]))')
export VERILOG_FILES = $(or $($(DESIGN_NAME)_VERILOG_FILES),$(DESIGN_FILES))
export SDC_FILE = $(or $($(DESIGN_NAME)_SDC_FILE),constraints/$(DESIGN_NAME).sdc)

include $(FLOW_DIR)/config.mk

# Libraries and views of the chosen threshold flavours; the flow works at the slow corner
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(SYNTH_VT), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
export LIB_FILES = $(call corner_libs,SS)
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(BLOCK_LIBS)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(BLOCK_LEFS)
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_$(call vt_tag,$(word 1,$(SYNTH_VT)))
export DONT_USE_CELLS

TECH_INPUTS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(LIB_FILES) $(ADDITIONAL_LIBS)
# The level's settings and the stage helpers count for every stage, other helpers for their own.
# A changed recipe in this file does not count: remove the stage's stamp to run it again.
FLOW_INPUTS = tools/tools.mk $(FLOW_DIR)/config.mk $(FLOW_DIR)/setup.tcl $(FLOW_LIB)/stage.tcl
# Every stage from the floorplan on reads the cells' and blocks' views, so a new view of a hardened
# block runs each of them again, and not only the floorplan, whose database a timing view leaves
# unchanged.
PNR_INPUTS = $(FLOW_INPUTS) $(TECH_INPUTS) $(FAST_BLOCK_LIBS)
SETTINGS = $(NUM_CORES) $(MODE) $(VERILOG_FILES) $(SDC_FILE)

synth floorplan pdn scan place cts grt route eco final gds abstract netlist equiv route-estimate check image route-image: %: $(STAMP_DIR)/%

# Synthesis sees a hardened block as a black box
$(STAMP_DIR)/synth: FORCE
	$(call stage,$@,$(VERILOG_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(FLOW_INPUTS) $(LIB_FILES) $(MACRO_LIBS),$(SETTINGS) $(SYNTH_BLACKBOXES),ADDITIONAL_LIBS='$(MACRO_LIBS)' $(call synth_run,$(LOG_DIR)/1_synth.log))

$(STAMP_DIR)/floorplan: $(STAMP_DIR)/synth FORCE
	$(call stage,$@,$(RESULTS_DIR)/1_synth.v $(SDC_FILE) $(FLOW_DIR)/floorplan.tcl $(FLOW_LIB)/pins.tcl $(PNR_INPUTS),$(SETTINGS),$(call pnr_run,$(FLOW_DIR)/floorplan.tcl,$(LOG_DIR)/2_1_floorplan.log))

$(STAMP_DIR)/pdn: $(STAMP_DIR)/floorplan FORCE
	$(call stage,$@,$(RESULTS_DIR)/2_1_floorplan.odb $(FLOW_DIR)/pdn.tcl $(PNR_INPUTS),$(SETTINGS),$(call pnr_run,$(FLOW_DIR)/pdn.tcl,$(LOG_DIR)/2_2_pdn.log))

$(STAMP_DIR)/scan: $(STAMP_DIR)/pdn FORCE
	$(call stage,$@,$(RESULTS_DIR)/2_2_pdn.odb $(FLOW_DIR)/scan.tcl $(FLOW_LIB)/scan.tcl $(PNR_INPUTS),$(SETTINGS),$(call pnr_run,$(FLOW_DIR)/scan.tcl,$(LOG_DIR)/2_3_scan.log))

$(STAMP_DIR)/place: $(STAMP_DIR)/scan FORCE
	$(call stage,$@,$(RESULTS_DIR)/2_3_scan.odb $(SDC_FILE) $(FLOW_DIR)/place.tcl $(wildcard $(FLOW_DIR)/stations.tcl) $(FLOW_LIB)/scan.tcl $(PNR_INPUTS),$(SETTINGS),$(call pnr_run,$(FLOW_DIR)/place.tcl,$(LOG_DIR)/3_place.log))

# From the clock tree on, stages repair at the slow and the fast corner together
FAST_MACRO_LIBS = $(MACRO_LIBS)
both_corners = FAST_LIB_FILES='$(call corner_libs,FF)' FAST_ADDITIONAL_LIBS='$(FAST_MACRO_LIBS) $(FAST_BLOCK_LIBS)'

# Clock tree and repair in functional mode, then hold repair with the scan enable free
$(STAMP_DIR)/cts: $(STAMP_DIR)/place FORCE
	$(call stage,$@,$(RESULTS_DIR)/3_place.odb $(SDC_FILE) $(FLOW_DIR)/cts.tcl flow/shift_hold.tcl $(FLOW_LIB)/clock.tcl $(PNR_INPUTS),$(SETTINGS),$(both_corners) $(call pnr_run,$(FLOW_DIR)/cts.tcl,$(LOG_DIR)/4_1_cts.log) && $(both_corners) MODE=shift $(call pnr_run,flow/shift_hold.tcl,$(LOG_DIR)/4_2_shift_hold.log))

$(STAMP_DIR)/grt: $(STAMP_DIR)/cts FORCE
	$(call stage,$@,$(RESULTS_DIR)/4_cts.odb $(SDC_FILE) flow/global_route.tcl tools/pnr_hooks.tcl $(PNR_INPUTS),$(SETTINGS),$(both_corners) $(call pnr_run,flow/global_route.tcl,$(LOG_DIR)/5_1_grt.log))

$(STAMP_DIR)/route: $(STAMP_DIR)/grt FORCE
	$(call stage,$@,$(RESULTS_DIR)/5_1_grt.odb $(SDC_FILE) flow/route.tcl tools/pnr_hooks.tcl $(PNR_INPUTS),$(SETTINGS),$(both_corners) $(call pnr_run,flow/route.tcl,$(LOG_DIR)/5_2_route.log))

# Timing ECO on the extracted wires of the routed layout
$(STAMP_DIR)/eco: $(STAMP_DIR)/route FORCE
	$(call stage,$@,$(RESULTS_DIR)/5_route.odb $(SDC_FILE) flow/eco.tcl flow/eco_shift_hold.tcl tools/pnr_hooks.tcl $(FLOW_LIB)/clock.tcl $(PNR_INPUTS) $(BALANCE_CLOCK),$(SETTINGS),$(both_corners) $(call pnr_run,flow/eco.tcl,$(LOG_DIR)/5_3_eco.log)$(if $(ECO_SHIFT_HOLD_MARGIN), && $(both_corners) MODE=shift $(call pnr_run,flow/eco_shift_hold.tcl,$(LOG_DIR)/5_4_shift_hold.log)))

$(STAMP_DIR)/final: $(STAMP_DIR)/eco FORCE
	$(call stage,$@,$(RESULTS_DIR)/5_3_eco.odb $(SDC_FILE) flow/final.tcl tools/pnr_hooks.tcl $(PNR_INPUTS),$(SETTINGS),$(both_corners) $(call pnr_run,flow/final.tcl,$(LOG_DIR)/6_final.log))

# The GDS merges the cells' and blocks' own layouts into the final DEF
GDS_FILES = $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds) $(BLOCK_GDS)
$(STAMP_DIR)/gds: $(STAMP_DIR)/final FORCE
	$(call stage,$@,$(RESULTS_DIR)/6_final.def flow/gds.py $(GDS_FILES) $(PNR_INPUTS),$(SETTINGS),$(GDS_RUN) > $(LOG_DIR)/6_gds.log 2>&1 || { tail -n 20 $(LOG_DIR)/6_gds.log; exit 1; })
GDS_RUN = $(PYTHON_EXE) flow/gds.py tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt lef_files='$(abspath $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))' def_file=$(RESULTS_DIR)/6_final.def gds_files='$(GDS_FILES)' out_file=$(RESULTS_DIR)/6_final.gds design=$(DESIGN_NAME) allow_empty='$(GDS_ALLOW_EMPTY)'

# A hardened block's timing views are written one corner a session, so that no view takes
# another corner's clock-to-output
view = VIEW_CORNER=$(1) LIB_FILES='$(call corner_libs,$(2))' $(call pnr_run,$(FLOW_DIR)/abstract.tcl,$(LOG_DIR)/3_abstract_$(1).log)

$(STAMP_DIR)/abstract: $(STAMP_DIR)/final FORCE
	$(call stage,$@,$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.spef $(SDC_FILE) $(FLOW_DIR)/abstract.tcl tools/pnr_queries.tcl $(PNR_INPUTS),$(SETTINGS),$(call view,ss,SS) && $(call view,tt,TT) && $(call view,ff,FF))

# Netlist of the level's last stage, and its copy for the equivalence check
$(STAMP_DIR)/netlist: $(STAMP_DIR)/$(NETLIST_STEP) FORCE
	$(call stage,$@,$(RESULTS_DIR)/$(NETLIST_STAGE).odb flow/write_netlist.tcl $(PNR_INPUTS),$(SETTINGS),$(call pnr_run,flow/write_netlist.tcl,$(LOG_DIR)/3_netlist.log))

# The check compares with the RTL; the stages of synthesis guide it
$(STAMP_DIR)/equiv: $(STAMP_DIR)/netlist FORCE
	$(call stage,$@,$(RESULTS_DIR)/$(NETLIST_STAGE)_equiv.v $(VERILOG_FILES) $(EQUIV) $(FLOW_INPUTS) $(LIB_FILES) $(MACRO_LIBS),$(SETTINGS) $(SYNTH_BLACKBOXES),ADDITIONAL_LIBS='$(MACRO_LIBS)' $(call equiv_run,$(LOG_DIR)/4_equiv.log))

# Placed timing on global routes, a check on the placement estimate that CI leaves out
$(STAMP_DIR)/route-estimate: $(STAMP_DIR)/place FORCE
	$(call stage,$@,$(RESULTS_DIR)/3_place.odb $(SDC_FILE) flow/route_estimate.tcl $(PNR_INPUTS),$(SETTINGS),$(call pnr_run,flow/route_estimate.tcl,$(LOG_DIR)/3_route_estimate.log))

# The floorplan check and the picture read DEF in the open tools
OPENROAD = openroad -exit -no_splash -threads $(NUM_CORES)

$(STAMP_DIR)/check: $(STAMP_DIR)/place FORCE
	$(call stage,$@,$(RESULTS_DIR)/2_1_floorplan.def $(RESULTS_DIR)/3_place.def flow/check_floorplan.tcl $(PNR_INPUTS),$(SETTINGS),CHECK_STAGE=2_1_floorplan $(OPENROAD) flow/check_floorplan.tcl && CHECK_STAGE=3_place $(OPENROAD) flow/check_floorplan.tcl)

# The floorplan check of one stage after an edit script (CHECK_EDIT), for the bad-input cases in
# tests/cases/floorplan
check-edited: FORCE
	CHECK_STAGE=$(CHECK_STAGE) CHECK_EDIT=$(CHECK_EDIT) $(OPENROAD) flow/check_floorplan.tcl

# Supply feed points for the sign-off IR check, written into signoff/ and committed
power-sources: $(STAMP_DIR)/pdn FORCE
	SOURCES_FILE=signoff/$(DESIGN_NAME).power.toml $(OPENROAD) flow/power_sources.tcl > $(LOG_DIR)/power_sources.log 2>&1 || { tail -n 20 $(LOG_DIR)/power_sources.log; exit 1; }
	@tail -n 3 $(LOG_DIR)/power_sources.log

# Static IR estimate of the level's grid, from the DEF of IR_STAGE (the power grid by default) and
# the feed points in signoff/, with the solver that sign-off uses
ir-estimate: FORCE
	$(OPENROAD) flow/ir_estimate.tcl > $(LOG_DIR)/ir_estimate.log 2>&1 || { tail -n 20 $(LOG_DIR)/ir_estimate.log; exit 1; }
	@grep -E 'worst drop|source points|^loaded' $(LOG_DIR)/ir_estimate.log

# Cells show only in a large picture, so it is drawn large and shrunk for the documents
SHRINK = -resize 900x -colors 32 -define png:exclude-chunks=date,time -set comment 'Generated by make images from flow/image.tcl'
draw = IMAGE_STAGE=$(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(LOG_DIR)/image_$(1).log 2>&1 && mkdir -p doc/images && convert $(RESULTS_DIR)/$(1).png $(SHRINK) PNG8:doc/images/$(DESIGN_NAME)_$(2).png

$(STAMP_DIR)/image: $(STAMP_DIR)/place FORCE
	$(call stage,$@,$(RESULTS_DIR)/3_place.def flow/image.tcl $(PNR_INPUTS),$(SETTINGS),$(call draw,3_place,place))

$(STAMP_DIR)/route-image: $(STAMP_DIR)/final FORCE
	$(call stage,$@,$(RESULTS_DIR)/6_final.def flow/image.tcl $(PNR_INPUTS),$(SETTINGS),$(call draw,6_final,routed))

# Use of one layer's tracks by the global route, for example
# make DESIGN_NAME=rtt_top congestion-image IMAGE_LAYER=M7 IMAGE_AREA='150 170 350 310'
IMAGE_LAYER ?= M7
IMAGE_AREA ?=
export IMAGE_LAYER IMAGE_AREA
congestion-image: $(STAMP_DIR)/grt FORCE
	IMAGE_STAGE=5_1_grt IMAGE_FILE=$(RESULTS_DIR)/congestion_$(IMAGE_LAYER).png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/congestion_image.tcl > $(LOG_DIR)/congestion_image.log 2>&1 || { tail -n 20 $(LOG_DIR)/congestion_image.log; exit 1; }
	@tail -n 1 $(LOG_DIR)/congestion_image.log

# Targets that the floorplan check leaves out
check-targets: $(STAMP_DIR)/place FORCE
	$(OPENROAD) flow/check_targets.tcl

# Flat timing of both levels from the sign-off outputs, one session for each corner and mode;
# FLAT_STAGE=3_place times the placed netlists instead, without parasitics, as a report only
FLAT_DIR = $(BUILD)/flat
SIGNOFF_OUT = $(BUILD)/signoff
FLAT_STAGE ?= final
ifeq ($(FLAT_STAGE),final)
flat_inputs = FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/rtt_top/layout/final.v FLAT_PARTITION_NETLIST=$(SIGNOFF_OUT)/rtt_partition/layout/final.v \
  FLAT_TOP_SPEF=$(SIGNOFF_OUT)/rtt_top/parasitics/$(1).spef FLAT_PARTITION_SPEF=$(SIGNOFF_OUT)/rtt_partition/parasitics/$(1).spef
else
flat_inputs = FLAT_TOP_NETLIST=$(BUILD)/rtt_top/$(FLAT_STAGE).v FLAT_PARTITION_NETLIST=$(BUILD)/rtt_partition/$(FLAT_STAGE).v FLAT_REPORT_ONLY=1
endif
flat_libs = $(call corner_libs,$(1)) $(foreach macro,fakeregfile_128x64 fakeram_256x64,$(LIB_DIR)/$(macro).lib)
flat_run = $(call flat_inputs,$(2)) FLAT_LIBS='$(call flat_libs,$(2))' FLAT_CORNER=$(1) MODE=$(3) FLAT_REPORTS=$(FLAT_DIR) \
  sta -no_init -no_splash -threads $(NUM_CORES) -exit flow/flat_timing.tcl > $(FLAT_DIR)/$(3)_$(1).log 2>&1; \
  status=$$?; cat $(FLAT_DIR)/$(3)_$(1).log; [ $$status -eq 0 ]

flat-timing: FORCE
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	{ $(call flat_run,ss,SS,func); } || failed=1; \
	{ $(call flat_run,ss,SS,shift); } || failed=1; \
	{ $(call flat_run,ff,FF,func); } || failed=1; \
	{ $(call flat_run,ff,FF,shift); } || failed=1; \
	exit $$failed

endif

ifdef DESIGN_NAME
# Bus plan from the routed database, its parasitics and constraints; BUS_PLAN_DB, BUS_PLAN_BUSES
# and BUS_PLAN_OUT choose other inputs and output
bus-plan: FORCE
	@mkdir -p $(LOG_DIR)
	$(call pnr_run,flow/bus_plan.tcl,$(LOG_DIR)/bus_plan.log)
	@grep -E '^bus plan: (wrote|[0-9]+ feedthroughs)' $(LOG_DIR)/bus_plan.log

# Run a script of your own in the level's settings, for example make DESIGN_NAME=rtt_top tcl SCRIPT=query.tcl.
# It reads the slow and the fast corner together, as the stages from the clock tree on do.
tcl: FORCE
	$(both_corners) $(PNR) $(SCRIPT)
endif

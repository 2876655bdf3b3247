DESIGN_NAME   = kiewa_trg
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES    ?= 8

RESULTS_DIR = build/$(DESIGN_NAME)
REPORTS_DIR = $(RESULTS_DIR)/reports
LOG_DIR     = $(RESULTS_DIR)/logs
INPUTS_DIR  = $(RESULTS_DIR)/inputs

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

# SOURCES
# rtl/files.f gives the order where it exists, else packages go first.
RTL_LIST       ?= $(wildcard rtl/files.f)
RTL_FILES      ?= $(if $(RTL_LIST),$(shell sed -e 's/\#.*//' $(RTL_LIST)), \
                    $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))))
SYNTH_SDC      ?= constraints/func.sdc
SDC_FILE       ?= constraints/flow.sdc
SDC_HELPER_DIR ?= /opt/signoff
SDC_HELPERS     = $(wildcard $(SDC_HELPER_DIR)/*.tcl)

# LIBRARIES
# Slow corner only until the tree is built. Synthesis mixes RVT and LVT. Layout may also
# swap cells on late paths to SLVT, within the specification's share of cells.
SYNTH_VT_LIST  ?= RVT LVT
LAYOUT_VT_LIST ?= RVT LVT SLVT
LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS   = $(foreach vt,$(LAYOUT_VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)
slow_libs = $(foreach vt,$(1),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
              AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
              OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
              SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
SYNTH_LIB_FILES = $(call slow_libs,$(SYNTH_VT_LIST))
LIB_FILES       = $(call slow_libs,$(LAYOUT_VT_LIST))
MACROS          = fakeram_256x64 fakeram_256x128
MACRO_LEFS      = $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
MACRO_LIB_FILES = $(MACROS:%=$(LIB_DIR)/%.lib)

# Flops without a scan twin stay out, so that every flop can be swapped for a scan flop.
# Synthesis also keeps off the scan flops themselves, which come in after the floorplan.
DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*
SYNTH_DONT_USE  = $(DONT_USE_CELLS) SDF*

export DESIGN_NAME PLATFORM_DIR NUM_CORES RESULTS_DIR REPORTS_DIR RTL_FILES SYNTH_SDC SDC_FILE \
       SDC_HELPER_DIR TECH_LEF SC_LEFS LIB_FILES MACRO_LEFS MACRO_LIB_FILES DONT_USE_CELLS

include tools/tools.mk

# Every layout script counts for every layout stage, since stages source each other's
# helpers and hooks.
LAYOUT_FILES = $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(LIB_FILES) $(MACRO_LIB_FILES) $(SDC_HELPERS) \
               $(filter-out flow/picture.tcl,$(sort $(wildcard flow/*.tcl)))

# STAGE INPUTS
# A stage is redone when the content of its inputs or its settings changes. Each stage
# has a record of input hashes under $(INPUTS_DIR), rewritten only when it differs.
1_synth_files     = $(RTL_LIST) $(RTL_FILES) $(SYNTH_SDC) $(SDC_HELPERS) $(SYNTH_SCRIPT) \
                    $(SYNTH_LIB_FILES) $(MACRO_LIB_FILES) $(TECH_LEF)
1_synth_settings  = $(SYNTH_VERSION) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(strip $(RTL_FILES))
2_floorplan_files = $(RESULTS_DIR)/synth.v $(SDC_FILE) $(LAYOUT_FILES) $(PLATFORM_DIR)/openRoad/make_tracks.tcl
2_floorplan_settings = $(LAYOUT_VERSION) $(NUM_CORES) $(DONT_USE_CELLS)
3_place_files     = $(RESULTS_DIR)/2_floorplan.odb $(SDC_FILE) $(LAYOUT_FILES) $(PLATFORM_DIR)/setRC.tcl
3_place_settings  = $(LAYOUT_VERSION) $(NUM_CORES) $(DONT_USE_CELLS)
3_picture_files   = $(RESULTS_DIR)/3_place.def $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) flow/picture.tcl
3_picture_settings = $(shell openroad -version 2>&1 | head -1) $(NUM_CORES)

$(INPUTS_DIR)/%: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*_files); printf '%s\n' '$($*_settings)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$*: inputs changed"; fi

$(INPUTS_DIR)/2_floorplan: $(RESULTS_DIR)/synth.v
$(INPUTS_DIR)/3_place: $(RESULTS_DIR)/2_floorplan.odb
$(INPUTS_DIR)/3_picture: $(RESULTS_DIR)/3_place.def

# run_stage(name, command): runs a stage with its log, and keeps its run time
define run_stage
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@echo "$(1): running, log in $(LOG_DIR)/$(1).log"
	@start=$$(date +%s); \
	if $(2) > $(LOG_DIR)/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(REPORTS_DIR)/$(1).runtime; \
	else \
	  tail -n 30 $(LOG_DIR)/$(1).log; echo "$(1): failed"; exit 1; \
	fi
endef

# STAGES
synth: $(RESULTS_DIR)/synth.v
$(RESULTS_DIR)/synth.v: $(INPUTS_DIR)/1_synth
	$(call run_stage,1_synth,SYNTH_NETLIST=$@ LIB_FILES="$(SYNTH_LIB_FILES)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(run_synth))

floorplan: $(RESULTS_DIR)/2_floorplan.odb
$(RESULTS_DIR)/2_floorplan.odb: $(INPUTS_DIR)/2_floorplan
	$(call run_stage,2_floorplan,$(run_layout) flow/floorplan.tcl)

place: $(RESULTS_DIR)/3_place.odb $(REPORTS_DIR)/3_place.png
$(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/3_place.def &: $(INPUTS_DIR)/3_place
	$(call run_stage,3_place,$(run_layout) flow/place.tcl)

# The router draws no picture, so OpenROAD draws one from the DEF.
$(REPORTS_DIR)/3_place.png: $(INPUTS_DIR)/3_picture
	$(call run_stage,3_picture,QT_QPA_PLATFORM=offscreen openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/picture.tcl)

cts route final gds views:
	@echo "$@: this stage is not in the flow yet"; exit 1

clean:
	rm -rf $(RESULTS_DIR)

FORCE:
.PHONY: synth floorplan place cts route final gds views clean FORCE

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
SOURCE_FILES    = $(if $(RTL_LIST),$(shell sed -e 's/\#.*//' $(RTL_LIST)), \
                    $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))))
RTL_FILES      ?= $(SOURCE_FILES)
SYNTH_SDC      ?= constraints/func.sdc
SDC_FILE       ?= constraints/flow.sdc
SDC_HELPER_DIR ?= /opt/signoff
SDC_HELPERS     = $(wildcard $(SDC_HELPER_DIR)/*.tcl)

# LIBRARIES
# Slow corner only until the tree is built, then slow and fast. Synthesis mixes RVT and LVT. Layout may also
# swap cells on late paths to SLVT, within the specification's share of cells.
SYNTH_VT_LIST  ?= RVT LVT
LAYOUT_VT_LIST ?= RVT LVT SLVT
LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS   = $(foreach vt,$(LAYOUT_VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)
corner_libs = $(foreach vt,$(2),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
                AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
                SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
SYNTH_LIB_FILES = $(call corner_libs,SS,$(SYNTH_VT_LIST))
LIB_FILES       = $(call corner_libs,SS,$(LAYOUT_VT_LIST))
FAST_LIB_FILES  = $(call corner_libs,FF,$(LAYOUT_VT_LIST))
MACROS          = fakeram_256x64 fakeram_256x128
MACRO_LEFS      = $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
MACRO_LIB_FILES = $(MACROS:%=$(LIB_DIR)/%.lib)

# Flops without a scan twin stay out, so that every flop can be swapped for a scan flop.
# Synthesis also keeps off the scan flops themselves, which come in after the floorplan.
DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*
SYNTH_DONT_USE  = $(DONT_USE_CELLS) SDF*

# A metal-only change of the released layout (make CHANGE=NAME) has a results folder of its
# own, with the patched RTL and the change list applied to the base layout.
CHANGE ?=
ifneq ($(CHANGE),)
include mk/change.mk
endif

export FLOW_HOME DESIGN_NAME PLATFORM_DIR NUM_CORES RESULTS_DIR REPORTS_DIR RTL_FILES SYNTH_SDC SDC_FILE \
       SDC_HELPER_DIR TECH_LEF SC_LEFS LIB_FILES FAST_LIB_FILES MACRO_LEFS MACRO_LIB_FILES DONT_USE_CELLS

include tools/tools.mk

# Each layout stage counts the libraries, the constraints and the scripts that it sources.
LAYOUT_LIBS   = $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(LIB_FILES) $(MACRO_LIB_FILES) $(SDC_HELPERS) \
                $(sort $(wildcard constraints/*.sdc))
CORNER_LIBS   = $(LAYOUT_LIBS) $(FAST_LIB_FILES) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
FLOW_COMMON   = flow/settings.tcl flow/libraries.tcl
REPORT_SCRIPT = flow/reports.tcl
PICTURE_FILES = $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) flow/picture.tcl

# STAGE INPUTS
# A stage is redone when the content of its inputs or its settings changes. Each stage
# has a record of input hashes under $(INPUTS_DIR), rewritten only when it differs.
1_synth_files     = $(RTL_LIST) $(RTL_FILES) $(SYNTH_SDC) $(SDC_HELPERS) $(SYNTH_SCRIPT) \
                    $(SYNTH_LIB_FILES) $(MACRO_LIB_FILES) $(TECH_LEF)
1_synth_settings  = $(SYNTH_VERSION) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(strip $(RTL_FILES))
2_floorplan_files = $(RESULTS_DIR)/synth.v $(LAYOUT_LIBS) $(FLOW_COMMON) $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
                    flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/pins.tcl
2_floorplan_settings = $(LAYOUT_VERSION) $(NUM_CORES) $(DONT_USE_CELLS)
3_place_files     = $(RESULTS_DIR)/2_floorplan.odb $(LAYOUT_LIBS) $(FLOW_COMMON) $(PLATFORM_DIR)/setRC.tcl \
                    flow/place.tcl flow/array_place.tcl flow/scan_stitch.tcl flow/scan_clocks.tcl
3_place_settings  = $(LAYOUT_VERSION) $(NUM_CORES) $(DONT_USE_CELLS)
3_picture_files   = $(RESULTS_DIR)/3_place.def $(PICTURE_FILES)
3_picture_settings = $(PICTURE_VERSION) $(NUM_CORES)
3_spares_files    = $(RESULTS_DIR)/3_place.odb $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(LIB_FILES) $(MACRO_LIB_FILES) \
                    $(FLOW_COMMON) flow/spare_cells.tcl
3_spares_settings = $(LAYOUT_VERSION) $(NUM_CORES)
4_cts_files       = $(RESULTS_DIR)/3_spares.odb $(CORNER_LIBS) $(FLOW_COMMON) $(REPORT_SCRIPT) flow/cts.tcl \
                    flow/scan_order.tcl
4_cts_settings    = $(LAYOUT_VERSION) $(NUM_CORES) $(DONT_USE_CELLS)
5_route_files     = $(RESULTS_DIR)/4_cts.odb $(CORNER_LIBS) $(FLOW_COMMON) $(REPORT_SCRIPT) flow/route.tcl
5_route_settings  = $(LAYOUT_VERSION) $(NUM_CORES) $(DONT_USE_CELLS)
6_final_files     = $(RESULTS_DIR)/6_eco_mbist.odb $(CORNER_LIBS) $(FLOW_COMMON) $(REPORT_SCRIPT) flow/eco.tcl
6_final_settings  = $(LAYOUT_VERSION) $(NUM_CORES) $(DONT_USE_CELLS)
6_picture_files   = $(RESULTS_DIR)/final.def $(PICTURE_FILES)
6_picture_settings = $(PICTURE_VERSION) $(NUM_CORES)
7_gds_files       = $(RESULTS_DIR)/final.def $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(GDS_FILES) $(GDS_TECH) \
                    flow/merge_gds.py
7_gds_settings    = $(GDS_VERSION)
8_views_files     = $(RESULTS_DIR)/final.odb $(CORNER_LIBS) $(FLOW_COMMON) $(MODE_SDCS) flow/views.tcl
8_views_settings  = $(LAYOUT_VERSION) $(NUM_CORES) $(MODES)

$(INPUTS_DIR)/%: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*_files); printf '%s\n' '$($*_settings)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$*: inputs changed"; fi

$(INPUTS_DIR)/2_floorplan: $(RESULTS_DIR)/synth.v
$(INPUTS_DIR)/3_place: $(RESULTS_DIR)/2_floorplan.odb
$(INPUTS_DIR)/3_picture: $(RESULTS_DIR)/3_place.def
$(INPUTS_DIR)/3_spares: $(RESULTS_DIR)/3_place.odb
$(INPUTS_DIR)/4_cts: $(RESULTS_DIR)/3_spares.odb
$(INPUTS_DIR)/5_route: $(RESULTS_DIR)/4_cts.odb
$(INPUTS_DIR)/6_final: $(RESULTS_DIR)/6_eco_mbist.odb
$(INPUTS_DIR)/6_picture: $(RESULTS_DIR)/final.def
$(INPUTS_DIR)/7_gds: $(RESULTS_DIR)/final.def
$(INPUTS_DIR)/8_views: $(RESULTS_DIR)/final.odb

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

# The router draws no picture, so OpenROAD draws one from the DEF.
PICTURE_VERSION = $(shell openroad -version 2>&1 | head -1)
draw_picture = PICTURE_DEF=$(1) PICTURE_FILE=$(2) QT_QPA_PLATFORM=offscreen \
               openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/picture.tcl

# STAGES
synth: $(RESULTS_DIR)/synth.v
$(RESULTS_DIR)/synth.v: $(INPUTS_DIR)/1_synth
	$(call run_stage,1_synth,SYNTH_NETLIST=$@ LIB_FILES="$(SYNTH_LIB_FILES)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(run_synth))

# The layout stages make the base layout; a change takes its final layout from the change list.
ifeq ($(CHANGE),)
floorplan: $(RESULTS_DIR)/2_floorplan.odb
$(RESULTS_DIR)/2_floorplan.odb: $(INPUTS_DIR)/2_floorplan
	$(call run_stage,2_floorplan,$(run_layout) flow/floorplan.tcl)

place: $(RESULTS_DIR)/3_place.odb $(REPORTS_DIR)/3_place.png
$(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/3_place.def &: $(INPUTS_DIR)/3_place
	$(call run_stage,3_place,$(run_layout) flow/place.tcl)

$(REPORTS_DIR)/3_place.png: $(INPUTS_DIR)/3_picture
	$(call run_stage,3_picture,$(call draw_picture,$(RESULTS_DIR)/3_place.def,$@))

# Spare cells for metal-only changes, after placement and before the clock tree
spares: $(RESULTS_DIR)/3_spares.odb
$(RESULTS_DIR)/3_spares.odb $(RESULTS_DIR)/3_spares.def &: $(INPUTS_DIR)/3_spares
	$(call run_stage,3_spares,$(run_layout) flow/spare_cells.tcl)

cts: $(RESULTS_DIR)/4_cts.odb
$(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/4_cts.def &: $(INPUTS_DIR)/4_cts
	$(call run_stage,4_cts,$(run_layout) flow/cts.tcl)

route: $(RESULTS_DIR)/5_route.odb
$(RESULTS_DIR)/5_route.odb &: $(INPUTS_DIR)/5_route
	$(call run_stage,5_route,$(run_layout) flow/route.tcl)

# ECO rounds on the routed database, each in a session of its own: first under the layout SDC,
# then under each mode's SDC. A round that finds everything met copies its database and the
# router's markers on. The final step writes the final layout and its reports.
# eco_round(name, SDC, database before, markers before)
define eco_round
6_eco_$(1)_files    = $(3) $(2) $(CORNER_LIBS) $(FLOW_COMMON) $(REPORT_SCRIPT) flow/eco.tcl
6_eco_$(1)_settings = $(LAYOUT_VERSION) $(NUM_CORES) $(DONT_USE_CELLS)
$(INPUTS_DIR)/6_eco_$(1): $(3)
$(RESULTS_DIR)/6_eco_$(1).odb: $(INPUTS_DIR)/6_eco_$(1)
	$$(call run_stage,6_eco_$(1),ECO_ROUND=$(1) ECO_SDC=$(2) ECO_INPUT=$(3) ECO_INPUT_DRC=$(4) \
	  ECO_OUTPUT=$$@ $$(run_layout) flow/eco.tcl)
endef
$(eval $(call eco_round,flow,$(SDC_FILE),$(RESULTS_DIR)/5_route.odb,$(REPORTS_DIR)/5_route_drc.rpt))
$(eval $(call eco_round,func,constraints/func.sdc,$(RESULTS_DIR)/6_eco_flow.odb,$(REPORTS_DIR)/6_eco_flow_drc.rpt))
$(eval $(call eco_round,scan_shift,constraints/scan_shift.sdc,$(RESULTS_DIR)/6_eco_func.odb,$(REPORTS_DIR)/6_eco_func_drc.rpt))
$(eval $(call eco_round,scan_capture,constraints/scan_capture.sdc,$(RESULTS_DIR)/6_eco_scan_shift.odb,$(REPORTS_DIR)/6_eco_scan_shift_drc.rpt))
$(eval $(call eco_round,mbist,constraints/mbist.sdc,$(RESULTS_DIR)/6_eco_scan_capture.odb,$(REPORTS_DIR)/6_eco_scan_capture_drc.rpt))

eco final: $(RESULTS_DIR)/final.odb $(REPORTS_DIR)/final.png
$(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.v &: $(INPUTS_DIR)/6_final
	$(call run_stage,6_final,ECO_ROUND=final ECO_SDC=$(SDC_FILE) ECO_INPUT=$(RESULTS_DIR)/6_eco_mbist.odb \
	  ECO_INPUT_DRC=$(REPORTS_DIR)/6_eco_mbist_drc.rpt ECO_OUTPUT=$(RESULTS_DIR)/final.odb $(run_layout) flow/eco.tcl)

endif

$(REPORTS_DIR)/final.png: $(INPUTS_DIR)/6_picture
	$(call run_stage,6_picture,$(call draw_picture,$(RESULTS_DIR)/final.def,$@))

# GDS
# KLayout streams the DEF through the platform's technology and layer map, with the
# standard cells as instances of the kit's GDS. The SRAM macros have no layout in the
# platform and stay empty cells.
GDS_TECH        = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES       = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeram_.*
GDS_VERSION     = $(shell klayout -v 2>&1 | head -1)
gds: $(RESULTS_DIR)/final.gds
$(RESULTS_DIR)/final.gds: $(INPUTS_DIR)/7_gds
	$(call run_stage,7_gds,klayout -zz -r flow/merge_gds.py -rd tech=$(GDS_TECH) \
	  -rd def=$(RESULTS_DIR)/final.def -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	  -rd cells="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$@)

# VIEWS
# Each corner's timing views come from a session of their own, because with several corners
# loaded the fast view would take the slow clock-to-output. OpenROAD extracts the parasitics
# from the final DEF, as sign-off does, and the timing models read them. Each mode's SDC is
# written with all corners loaded. The sessions can run side by side under make -j.
VIEWS_DIR         = $(RESULTS_DIR)/views
MODES             = func scan_shift scan_capture mbist
MODE_SDCS         = $(MODES:%=constraints/%.sdc)
VIEW_CORNERS      = slow typical fast
VIEW_THREADS      = 2
TYPICAL_LIB_FILES = $(call corner_libs,TT,$(LAYOUT_VT_LIST))
OPENROAD_VERSION  = $(shell openroad -version 2>&1 | head -1)
export TYPICAL_LIB_FILES

8_views_files    += $(TYPICAL_LIB_FILES) $(RESULTS_DIR)/final.def scripts/test_holds.tcl
8_views_settings += $(OPENROAD_VERSION) $(VIEW_CORNERS)

VIEW_SPEFS = $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN_NAME)_%.spef)
VIEW_LIBS  = $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib)
VIEW_SDCS  = $(MODES:%=$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc)
VIEW_FILES = $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS)
view_step  = VIEWS_DIR=$(VIEWS_DIR) VIEW_THREADS=$(VIEW_THREADS) VIEW_STEP=$(1)

views: $(VIEWS_DIR)/$(DESIGN_NAME).sha256

$(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(INPUTS_DIR)/8_views
	@mkdir -p $(@D)
	$(call run_stage,8_views_spef_$*,$(call view_step,parasitics) VIEW_CORNER=$* \
	  openroad -threads $(VIEW_THREADS) -no_init -no_splash -exit flow/views.tcl)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef $(INPUTS_DIR)/8_views
	$(call run_stage,8_views_lib_$*,$(call view_step,timing) VIEW_CORNER=$* $(run_layout) flow/views.tcl)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: $(VIEW_SPEFS) $(INPUTS_DIR)/8_views
	$(call run_stage,8_views_sdc_$*,$(call view_step,constraints) VIEW_MODE=$* $(run_layout) flow/views.tcl)

$(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v &: $(INPUTS_DIR)/8_views
	@mkdir -p $(@D)
	$(call run_stage,8_views_abstract,$(call view_step,abstract) $(run_layout) flow/views.tcl)

# The GDS stays where the flow wrote it. The list names it with every view, so that a copy
# can be checked against it.
$(VIEWS_DIR)/$(DESIGN_NAME).sha256: $(VIEW_FILES) $(RESULTS_DIR)/final.gds
	ln -sfn ../final.gds $(VIEWS_DIR)/$(DESIGN_NAME).gds
	cd $(VIEWS_DIR) && sha256sum $(DESIGN_NAME).gds $(notdir $(VIEW_FILES)) > $(@F)

clean:
	rm -rf $(RESULTS_DIR)

# The readout time's bounds in the interface, from a cycle model of the readout and the read cursor.
readout-bound:
	python3 scripts/readout_bound.py --every
	python3 scripts/readout_bound.py

include mk/signoff.mk
include mk/handoff.mk
include tools/simulation.mk
include mk/scan.mk
include mk/gates.mk
include mk/hold.mk
include mk/power.mk
include tools/equivalence.mk
include tools/unit_cells.mk
include mk/products.mk
include mk/eco.mk

FORCE:
.PHONY: synth floorplan place spares cts route eco final gds views clean readout-bound FORCE

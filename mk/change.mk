# METAL-ONLY CHANGE
# The base layout is built from the frozen RTL and scripts in build/kiewa_trg and must have
# the final DEF of its release. The change patches a copy of the RTL and the testbench, which
# synthesis, the testbench and sign-off read, and applies its change list to the base layout.
# Everything of the change is under build/change/NAME, so the base stays as released.
BASE_DIR       = build/$(DESIGN_NAME)
CHANGE_DIR     = build/change/$(CHANGE)
CHANGE_SOURCE  = $(CHANGE_DIR)/source
CHANGE_PATCH   = eco/$(CHANGE).patch
CHANGE_LIST    = eco/$(CHANGE).eco
BASE_HASH      = eco/$(CHANGE).base
FROZEN_BENCH   = $(sort $(wildcard tb/*.sv))

RESULTS_DIR    = $(CHANGE_DIR)
RTL_FILES      = $(addprefix $(CHANGE_SOURCE)/,$(SOURCE_FILES))
SIGNOFF_CONFIG = signoff/kiewa_trg_$(CHANGE).toml
SIGNOFF_OUT    = $(CHANGE_DIR)/signoff
EQUIV_DIR      = $(CHANGE_DIR)/equiv
PLACED_DEF     = $(BASE_DIR)/3_place.def
FINAL_SUMMARY  = $(REPORTS_DIR)/eco_$(CHANGE)_summary.rpt
FINAL_VIOLATIONS = $(REPORTS_DIR)/eco_$(CHANGE).rpt
GATE_DESIGN    = $(CHANGE_DIR)/design.json

# PATCHED SOURCES
# The copy is made afresh each time and only files whose content changed are replaced, so
# that synthesis reruns only for a new patch.
change-source:
	@rm -rf $(CHANGE_DIR)/source.new
	@mkdir -p $(CHANGE_DIR)/source.new
	@cp --parents $(SOURCE_FILES) $(FROZEN_BENCH) design.json $(CHANGE_DIR)/source.new/
	@patch -s -p1 -d $(CHANGE_DIR)/source.new --no-backup-if-mismatch < $(CHANGE_PATCH)
	@mkdir -p $(CHANGE_SOURCE)
	@rsync -rc --delete $(CHANGE_DIR)/source.new/ $(CHANGE_SOURCE)/
	@rm -rf $(CHANGE_DIR)/source.new
	@python3 scripts/change_design.py $(CHANGE_SOURCE) $(CHANGE_DIR)/design.json

$(INPUTS_DIR)/1_synth: change-source
signoff-function signoff: change-source
signoff: $(RESULTS_DIR)/synth.v

# BASE LAYOUT
# The base is made by the flow without the change, and its final DEF must match the
# release's hash before any change is applied.
# RTL_FILES is exported with the copy's paths, so the flow is given the frozen list again.
base-layout:
	$(MAKE) CHANGE= RTL_FILES='$(SOURCE_FILES)' gds
	@sha256sum --quiet -c $(BASE_HASH) || { echo "FAIL base: $(BASE_DIR)/final.def is not the base in $(BASE_HASH)"; exit 1; }
	@echo "base: $(BASE_DIR)/final.def matches $(BASE_HASH)"

# A hash file that names another DEF must stop the change.
base-layout-fails:
	scripts/expect_failure.sh "base: .* is not the base" $(MAKE) base-layout BASE_HASH=tests/cases/base_wrong.sha256

# CHANGE LIST
metal_change_files    = $(BASE_DIR)/final.odb $(CHANGE_LIST) $(CORNER_LIBS) $(FLOW_COMMON) $(REPORT_SCRIPT) \
                        flow/metal_eco.tcl
metal_change_settings = $(LAYOUT_VERSION) $(NUM_CORES) $(CHANGE)

$(INPUTS_DIR)/metal_change: base-layout

$(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.v &: $(INPUTS_DIR)/metal_change
	$(call run_stage,6_change,ECO_NAME=$(CHANGE) ECO_LIST=$(CHANGE_LIST) ECO_INPUT=$(BASE_DIR)/final.odb \
	  ECO_DIR=$(CHANGE_DIR) $(run_layout) flow/metal_eco.tcl)
	@sed -n '/^metal-only ECO/,/^instances resized/p;/^worst slack through/,$$p' $(REPORTS_DIR)/eco_$(CHANGE).rpt

change: gds synth

# The cells of the change in red over the grey layout around them, for the run record
CHANGE_WINDOW ?= 55 50 115 110
change-picture: runs/$(CHANGE)_change.png
runs/$(CHANGE)_change.png: $(RESULTS_DIR)/final.def $(REPORTS_DIR)/eco_$(CHANGE).rpt scripts/layout_map.py
	python3 scripts/layout_map.py $< $@ --lef $(SC_LEFS) $(MACRO_LEFS) --scale 8 --window $(CHANGE_WINDOW) \
	  --change $(REPORTS_DIR)/eco_$(CHANGE).rpt

.PHONY: change-source base-layout base-layout-fails change change-picture

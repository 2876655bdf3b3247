# EQUIVALENCE CHECK
# The last netlist of the flow against the RTL in functional mode. The netlist is taken as it
# stands, so these targets never start a layout run. Run make final first for a netlist of the
# present RTL.
EQUIV_DIR       ?= build/equiv
EQUIV_NETLIST   ?= $(RESULTS_DIR)/final.v
EQUIV_CLOCKS    ?= core_clk axi_aclk tck
EQUIV_CONSTANTS ?= scan_en=0 test_mode=0
EQUIV_THREADS   ?= $(NUM_CORES)
EQUIV_BUDGET    ?= 600
EQUIV_STAGES     = $(EQUIV_DIR)/synth/stages

# The RTL ties scan_out to 0, while in the netlist it carries the chains.
EQUIV_REMOVED_PORTS ?= scan_out

# Bad input for equivalence-fails: the output buffers of these two ports swap their inputs
EQUIV_SWAP ?= trig_flag thru_out_valid

# STAGES
# Synthesis of the present RTL with the flow's script and settings, writing its inner stages
# as hints. Hints guide the search and are not trusted, so the proof stays sound when they
# come from another netlist. They are redone when the synthesis inputs change.
equiv_stages_files    = $(1_synth_files)
equiv_stages_settings = $(1_synth_settings)

$(EQUIV_DIR)/synth/stages.done: $(INPUTS_DIR)/equiv_stages
	@rm -rf $(EQUIV_DIR)/synth
	@mkdir -p $(EQUIV_DIR)/synth/reports
	@echo "equivalence: synthesis with stages, log in $(EQUIV_DIR)/synth/synth.log"
	@start=$$(date +%s); \
	if SYNTH_NETLIST=$(EQUIV_DIR)/synth/synth.v SYNTH_STAGES=$(EQUIV_STAGES) REPORTS_DIR=$(EQUIV_DIR)/synth/reports \
	   LIB_FILES="$(SYNTH_LIB_FILES)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" NUM_CORES=$(EQUIV_THREADS) \
	   $(run_synth) > $(EQUIV_DIR)/synth/synth.log 2>&1; then \
	  echo "equivalence synthesis $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 20 $(EQUIV_DIR)/synth/synth.log; echo "FAIL equivalence: synthesis with stages failed"; exit 1; \
	fi
	@if ! cmp -s $(EQUIV_DIR)/synth/synth.v $(RESULTS_DIR)/synth.v; then \
	  echo "equivalence: note, this synthesis differs from $(RESULTS_DIR)/synth.v, so the RTL or its settings changed after the layout"; \
	fi
	@touch $@

# CHECKS
equivalence_check = python3 tools/equivalence.py --top $(DESIGN_NAME) --netlist $(EQUIV_NETLIST) \
  --rtl $(RTL_FILES) --libs $(LIB_FILES) $(MACRO_LIB_FILES) --stages $(EQUIV_STAGES) --work $(EQUIV_DIR) \
  --clocks $(EQUIV_CLOCKS) --constants $(EQUIV_CONSTANTS) --remove-ports $(EQUIV_REMOVED_PORTS) \
  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET)

equivalence: $(EQUIV_DIR)/synth/stages.done
	@$(equivalence_check) --run check

# A netlist copy whose buffers on two outputs read each other's net must be found not
# equivalent. A fault deep in the datapath, such as swapped inputs of an adder gate, ended as
# no answer at the budget instead, which the check also fails on.
equivalence-fails: $(EQUIV_DIR)/synth/stages.done
	@scripts/expect_failure.sh "equivalence: not equivalent" $(equivalence_check) --run swapped --swap-drivers $(EQUIV_SWAP)

.PHONY: equivalence equivalence-fails

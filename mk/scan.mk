# SCAN CHAINS
# The chain description and a netlist come from the final database, because the chains take
# their last order after the clock tree is built. The testbench shifts a pattern through every
# chain of that netlist, with cell models made from the Liberty.
SCAN_DIR       = $(RESULTS_DIR)/scan
CHAIN_DATABASE ?= $(RESULTS_DIR)/final.odb
SIM_MACROS     = sim/fakeram_256x64.sv sim/fakeram_256x128.sv
VERILATOR_RUN  = verilator --binary --timing -j $(NUM_CORES) --x-initial unique --x-assign unique \
                 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
                 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# The tester picks its pattern set by the JTAG IDCODE, so the description names it, with the
# revision that the ID register reads.
PACKAGE_FILE   = $(filter %kiewa_pkg.sv,$(RTL_FILES))
CHAIN_IDCODE   = $(shell sed -n "s/.*IDCODE = 32'h\([0-9A-Fa-f_]*\);.*/0x\1/p" $(PACKAGE_FILE))
CHAIN_REVISION = $(shell sed -n "s/.*REVISION = 8'h\([0-9A-Fa-f]*\);.*/\1/p" $(PACKAGE_FILE))

$(RESULTS_DIR)/chains.json $(SCAN_DIR)/kiewa_trg_scan.v &: $(CHAIN_DATABASE) scripts/write_chains.tcl \
    flow/scan_clocks.tcl $(PACKAGE_FILE)
	@mkdir -p $(SCAN_DIR)
	test "$(words $(CHAIN_IDCODE) $(CHAIN_REVISION))" = 2
	CHAIN_IDCODE=$(CHAIN_IDCODE) CHAIN_REVISION=$$((16#$(CHAIN_REVISION))) \
	  CHAIN_DATABASE=$(CHAIN_DATABASE) CHAIN_FILE=$(RESULTS_DIR)/chains.json \
	  CHAIN_NETLIST=$(SCAN_DIR)/kiewa_trg_scan.v $(run_layout) scripts/write_chains.tcl
chains: $(RESULTS_DIR)/chains.json

# A database whose first lockup latch is bypassed must fail the chain checks.
chains-fails: $(CHAIN_DATABASE)
	@mkdir -p $(SCAN_DIR)
	CHAIN_IDCODE=0x0 CHAIN_REVISION=0 CHAIN_DATABASE=$< CHAIN_FILE=$(SCAN_DIR)/chains_fault.json CHAIN_FAULTS=tests/cases/scan_chain_without_lockup.tcl \
	  scripts/expect_failure.sh chains $(run_layout) scripts/write_chains.tcl

# Committed copy of the chain description, from the last stitched database
views/kiewa_trg_chains.json: $(RESULTS_DIR)/chains.json
	@mkdir -p $(@D)
	cp $< $@
chains-view: views/kiewa_trg_chains.json

$(SCAN_DIR)/cells.v: sim/cell_models.py $(LIB_FILES) $(SC_LEFS)
	@mkdir -p $(@D)
	python3 sim/cell_models.py $@ --liberty $(LIB_FILES) --lef $(SC_LEFS)

# The include changes only with the chains' structure, so a new table needs no new build.
$(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/scan_chains.hex &: $(RESULTS_DIR)/chains.json tests/scan/chain_table.py
	python3 tests/scan/chain_table.py $< $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/scan_chains.hex

$(SCAN_DIR)/obj/Vscan_shift_tb: $(SCAN_DIR)/cells.v $(SCAN_DIR)/kiewa_trg_scan.v $(SIM_MACROS) \
    tests/scan/scan_shift_tb.sv $(SCAN_DIR)/scan_chains.svh
	$(VERILATOR_RUN) --top-module scan_shift_tb -I$(SCAN_DIR) -Mdir $(SCAN_DIR)/obj $(filter-out %.svh,$^) \
	  > $(SCAN_DIR)/verilate.log 2>&1 || { tail -n 30 $(SCAN_DIR)/verilate.log; exit 1; }

SCAN_SHIFT = $(SCAN_DIR)/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+1
scan-shift: $(SCAN_DIR)/obj/Vscan_shift_tb $(SCAN_DIR)/scan_chains.hex
	$(SCAN_SHIFT) +chains=$(SCAN_DIR)/scan_chains.hex

# Bad inputs: a description with chain 3 one flop short, scan_en raised while tck is high, and
# core_rst_n pulled low during the shift
scan-shift-fails: $(SCAN_DIR)/obj/Vscan_shift_tb $(RESULTS_DIR)/chains.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["chains"][3]["length"] -= 1; \
	  json.dump(d, open(sys.argv[2], "w"))' $(RESULTS_DIR)/chains.json $(SCAN_DIR)/chains_short.json
	python3 tests/scan/chain_table.py $(SCAN_DIR)/chains_short.json $(SCAN_DIR)/chains_short.svh \
	  $(SCAN_DIR)/chains_short.hex
	scripts/expect_failure.sh scan_shift $(SCAN_SHIFT) +chains=$(SCAN_DIR)/chains_short.hex
	scripts/expect_failure.sh scan_shift $(SCAN_SHIFT) +chains=$(SCAN_DIR)/scan_chains.hex +violate_protocol
	scripts/expect_failure.sh "scan_shift: .*core_rst_n 0" $(SCAN_SHIFT) +chains=$(SCAN_DIR)/scan_chains.hex +violate_reset

# SCAN ENABLE TIMING
# Clocks are ideal until the tree is built, and the final layout's wires are extracted.
scan-enable-timing: $(CHAIN_DATABASE)
	SCAN_TIMING_DATABASE=$< SCAN_TIMING_CLOCKS=$(if $(filter %3_place.odb,$<),ideal,propagated) \
	  $(if $(filter %final.odb,$<),SCAN_TIMING_EXTRACT=$(PLATFORM_DIR)/rcx_patterns.rules) \
	  $(run_layout) scripts/scan_enable_timing.tcl
scan-enable-timing-fails: $(CHAIN_DATABASE)
	SCAN_TIMING_DATABASE=$< SCAN_TIMING_CLOCKS=ideal SCAN_EN_DELAY=4950 \
	  SCAN_TIMING_REPORT=$(REPORTS_DIR)/scan_enable_timing_late.rpt \
	  scripts/expect_failure.sh scan_enable_timing $(run_layout) scripts/scan_enable_timing.tcl

# CONTROL OUTPUTS AFTER RESET
# Four-state runs on the RTL, with the kit's models of the cells that the RTL instantiates,
# and on the netlist of the stitched database.
KIT_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
               asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
               asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
CONTROL_RTL     = $(RTL_FILES) $(SIM_MACROS) $(addprefix -v ,$(KIT_MODELS)) tests/xcheck/control_outputs_tb.sv
CONTROL_NETLIST = $(SCAN_DIR)/cells.v $(SCAN_DIR)/kiewa_trg_scan.v $(SIM_MACROS) tests/xcheck/control_outputs_tb.sv

control-outputs: $(SCAN_DIR)/cells.v $(SCAN_DIR)/kiewa_trg_scan.v
	$(call four_state,control_outputs_tb,$(CONTROL_RTL))
	$(call four_state,control_outputs_tb,$(CONTROL_NETLIST))
# Without its reset the core must show unknown handshakes, and on the netlist the TAP its tdo.
control-outputs-fails: $(SCAN_DIR)/cells.v $(SCAN_DIR)/kiewa_trg_scan.v
	scripts/expect_failure.sh control_outputs $(call four_state,control_outputs_tb,$(CONTROL_RTL) +skip_reset=core)
	scripts/expect_failure.sh control_outputs $(call four_state,control_outputs_tb,$(CONTROL_NETLIST) +skip_reset=tap)

.PHONY: chains chains-fails chains-view scan-shift scan-shift-fails scan-enable-timing \
        scan-enable-timing-fails control-outputs control-outputs-fails

# METAL-ONLY ECO
# A change list under eco/ rewires spare cells of the released layout, and only the nets that
# it touches are routed again (flow/metal_eco.tcl gives the format). Each change has a folder
# of its own: make metal-eco ECO_LIST=eco/NAME.eco ECO_NAME=NAME.
ECO_NAME       ?= trial
ECO_LIST       ?= eco/trial_inverter_pair.eco
ECO_INPUT      ?= $(RESULTS_DIR)/final.odb
ECO_DIR         = build/eco/$(ECO_NAME)
ECO_INPUTS_DIR  = $(ECO_DIR)/inputs
ECO_CONFIG     ?= signoff/kiewa_trg_eco.toml
ECO_CHECKS     ?= frozen,rtl,slack,routing

metal_eco_files    = $(ECO_INPUT) $(ECO_LIST) $(CORNER_LIBS) $(FLOW_COMMON) $(REPORT_SCRIPT) flow/metal_eco.tcl
metal_eco_settings = $(LAYOUT_VERSION) $(NUM_CORES) $(ECO_NAME)
eco_gds_files      = $(ECO_DIR)/final.def $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(GDS_FILES) $(GDS_TECH) \
                     flow/merge_gds.py
eco_gds_settings   = $(GDS_VERSION)

$(ECO_INPUTS_DIR)/%: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*_files); printf '%s\n' '$($*_settings)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$*: inputs changed"; fi

$(ECO_INPUTS_DIR)/metal_eco: $(ECO_INPUT)
$(ECO_INPUTS_DIR)/eco_gds: $(ECO_DIR)/final.def

# Logs and run times go to the change's own folder.
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.gds: REPORTS_DIR = $(ECO_DIR)/reports
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.gds: LOG_DIR = $(ECO_DIR)/logs

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v &: $(ECO_INPUTS_DIR)/metal_eco
	$(call run_stage,eco_$(ECO_NAME),ECO_NAME=$(ECO_NAME) ECO_LIST=$(ECO_LIST) ECO_INPUT=$(ECO_INPUT) \
	  ECO_DIR=$(ECO_DIR) $(run_layout) flow/metal_eco.tcl)
	@sed -n '/^metal-only ECO/,/^instances resized/p;/^worst slack through/,$$p' $(ECO_DIR)/reports/eco_$(ECO_NAME).rpt

$(ECO_DIR)/final.gds: $(ECO_INPUTS_DIR)/eco_gds
	$(call run_stage,eco_$(ECO_NAME)_gds,klayout -zz -r flow/merge_gds.py -rd tech=$(GDS_TECH) \
	  -rd def=$(ECO_DIR)/final.def -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	  -rd cells="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$@)

# A metal-only change keeps the netlist of synthesis, which sign-off reads from the same folder.
$(ECO_DIR)/synth.v: $(RESULTS_DIR)/synth.v
	@mkdir -p $(@D)
	cp $< $@

metal-eco: $(ECO_DIR)/final.gds $(ECO_DIR)/synth.v

# The checks that a metal-only change can move, on the change's own folder
signoff-eco: metal-eco
	signoff run $(ECO_CONFIG) -D results=$(ECO_DIR) -j $(SIGNOFF_CORES) --only $(ECO_CHECKS) \
	  --out $(SIGNOFF_OUT)/eco_$(ECO_NAME)

# Bad change lists: an instance that the design lacks, a type that no free spare has, a pin
# that the cell lacks, a clock pin on a data net or on the tree's root, a clock pin given
# 'connect', a stitch after a flop in no chain and after a plain gate, a register renamed and a
# spare flop with SE left tied. Each must stop the stage before it writes a layout.
ECO_FAULT_RUN = ECO_NAME=fault ECO_INPUT=$(ECO_INPUT) ECO_DIR=build/eco/fault $(run_layout) flow/metal_eco.tcl
metal-eco-fails: $(ECO_INPUT)
	scripts/expect_failure.sh "metal_eco .*no instance u_axi_regs.cfg_no_such_register" \
	  env ECO_LIST=tests/cases/eco_unknown_instance.eco $(ECO_FAULT_RUN)
	scripts/expect_failure.sh "metal_eco .*no free spare of type OAI33" \
	  env ECO_LIST=tests/cases/eco_no_spare.eco $(ECO_FAULT_RUN)
	scripts/expect_failure.sh "metal_eco .*has no pin B" \
	  env ECO_LIST=tests/cases/eco_missing_pin.eco $(ECO_FAULT_RUN)
	scripts/expect_failure.sh "metal_eco .*is not a leaf net of a clock tree: it is driven by" \
	  env ECO_LIST=tests/cases/eco_clock_data_net.eco $(ECO_FAULT_RUN)
	scripts/expect_failure.sh "metal_eco .*clknet_0__018876_ is not a leaf net of a clock tree: it reaches the clock pin of no register" \
	  env ECO_LIST=tests/cases/eco_clock_tree_root.eco $(ECO_FAULT_RUN)
	scripts/expect_failure.sh "metal_eco .*/CLK is a clock pin; join it to a leaf net of its clock tree with 'clock'" \
	  env ECO_LIST=tests/cases/eco_connect_clock.eco $(ECO_FAULT_RUN)
	scripts/expect_failure.sh "metal_eco .*needs exactly one chain load .*, found no chain load" \
	  env ECO_LIST=tests/cases/eco_scan_no_chain_load.eco $(ECO_FAULT_RUN)
	scripts/expect_failure.sh "metal_eco .*_064012_ .* is neither a scan flop nor a lockup latch" \
	  env ECO_LIST=tests/cases/eco_scan_after_gate.eco $(ECO_FAULT_RUN)
	scripts/expect_failure.sh "metal_eco .*is not a used spare" \
	  env ECO_LIST=tests/cases/eco_rename_register.eco $(ECO_FAULT_RUN)
	scripts/expect_failure.sh "metal_eco .*has SE on its tie net still" \
	  env ECO_LIST=tests/cases/eco_spare_enable_tied.eco $(ECO_FAULT_RUN)

.PHONY: metal-eco signoff-eco metal-eco-fails

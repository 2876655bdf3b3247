# CLOCK GATES ON THE RTL
# The testbench runs again on the RTL with a watch bound into every clock_gate, and a gated clock
# must not rise while the gate's enable and test enable are low. Only the RTL has these instances,
# so the watch stays out of design.json, and the sign-off's builds of the bench never read it.
GATE_DIR     ?= $(RESULTS_DIR)/gates
GATE_THREADS ?= 4
GATE_WATCH    = tests/gates/gate_watch.sv
GATE_DESIGN  ?= design.json
# A change writes its design description during the run, so it may not exist when make starts.
BENCH_FILES   = $(if $(wildcard $(GATE_DESIGN)),$(shell python3 -c 'import json; print(*json.load(open("$(GATE_DESIGN)"))["bench"]["files"])'))
GATE_MODELS   = $(SIM_MACROS) $(SCAN_DIR)/cells.v
GATE_BUILD    = $(bench_build) --binary --timing -j $(GATE_THREADS) --timescale 1ns/1ps --x-initial unique --x-assign unique \
                -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
                --top-module kiewa_trg_tb

# gate_bench(name, RTL files): the bench with the watch in GATE_DIR/name
define gate_bench
$(GATE_DIR)/$(1)/obj/Vkiewa_trg_tb: $(2) $(GATE_MODELS) $(BENCH_FILES) $(GATE_WATCH)
	@mkdir -p $$(@D)
	$(GATE_BUILD) -Mdir $$(@D) $$^ > $(GATE_DIR)/$(1)/verilate.log 2>&1 || { tail -n 30 $(GATE_DIR)/$(1)/verilate.log; exit 1; }
endef
$(eval $(call gate_bench,rtl,$(RTL_FILES)))

check-gates: $(GATE_DIR)/rtl/obj/Vkiewa_trg_tb
	python3 scripts/check_gates.py $< --design $(GATE_DESIGN) --logs $(GATE_DIR)/rtl/runs

# Bad input: a copy of the RTL in which every PE's gate takes 1 as its test enable, so that the
# PE banks are clocked while the classifier is idle. Nothing at the ports shows it.
GATE_MUTANT_PE = $(GATE_DIR)/mutant/pe.sv
$(GATE_MUTANT_PE): rtl/pe.sv
	@mkdir -p $(@D)
	sed 's/\.test_en(scan_en)/.test_en(1'\''b1)/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1
$(eval $(call gate_bench,mutant,$(patsubst rtl/pe.sv,$(GATE_MUTANT_PE),$(RTL_FILES))))

# Bad input: a copy of the RTL in which the 64-bit macros' gates take test_mode as their test
# enable, the control of releases 1.0 to 1.3, so that in test mode those macros are clocked
# while idle. The bench's test-mode run must show it.
GATE_MUTANT_MACRO = $(GATE_DIR)/macro_mutant/sram_256x64.sv
$(GATE_MUTANT_MACRO): rtl/sram_256x64.sv
	@mkdir -p $(@D)
	sed 's/\.test_en(scan_en)/.test_en(kiewa_trg_tb.test_mode)/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1
$(eval $(call gate_bench,macro_mutant,$(patsubst rtl/sram_256x64.sv,$(GATE_MUTANT_MACRO),$(RTL_FILES))))

check-gates-fails: $(GATE_DIR)/mutant/obj/Vkiewa_trg_tb $(GATE_DIR)/macro_mutant/obj/Vkiewa_trg_tb
	scripts/expect_failure.sh "check_gates \+test=workload: .*u_active_gate" \
	  python3 scripts/check_gates.py $< --logs $(GATE_DIR)/mutant/runs --runs +test=workload
	scripts/expect_failure.sh "check_gates \+test=test_mode_resets: .*clock gate .*u_clock_gate" \
	  python3 scripts/check_gates.py $(word 2,$^) --logs $(GATE_DIR)/macro_mutant/runs --runs +test=test_mode_resets

.PHONY: check-gates check-gates-fails

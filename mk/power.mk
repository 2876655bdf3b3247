# POWER AND STATIC DROP BY MODE
# Each mode at its own peak activity, on the final layout at the typical corner. func takes the
# power table of the whole sign-off, mbist the sign-off command's power on the bench's MBIST run,
# and the scan modes the simulator's activity on the stitched netlist, which must be the final
# database's, as make signoff leaves it.
POWER_DIR      ?= $(RESULTS_DIR)/power
POWER_RESULTS  ?= $(RESULTS_DIR)
POWER_DEF       = $(POWER_RESULTS)/final.def
POWER_SCAN_DIR ?= $(SCAN_DIR)
POWER_SPEF     ?= $(SIGNOFF_OUT)/all/parasitics/TT.spef
FUNC_POWER     ?= $(SIGNOFF_OUT)/all/power/instances.tsv
POWER_LIBS      = $(call corner_libs,TT,$(LAYOUT_VT_LIST))
POWER_VOLTS     = 0.7
POWER_MODES     = func mbist scan_shift scan_capture scan_capture_estimates scan_capture_signoff_sheets

# The specification's estimates for a macro at one access per cycle
MACRO_ACCESS_MW = fakeram_256x64=1.2 fakeram_256x128=2.2

# The march of the first run in the bench's MBIST test, 5,120 cycles with every macro accessed
MBIST_FROM_NS = 8735
MBIST_TO_NS   = 12390

# Shift: 400 tck cycles from the 101st, with every flop at a random value from the start.
# Capture: the launch and capture edges at 20 and 20.714 ns, over two core periods. Its power
# follows the pattern by several percent, so it takes the busiest of a few random patterns.
SHIFT_DUMP_NS   = 1000
SHIFT_DUMP_END_NS = 5100  # the rest of the bench's 42,000 shifts would fill the disk
SHIFT_WINDOW    = --from-ns 1025 --to-ns 5025
CAPTURE_DUMP_NS = 19
CAPTURE_WINDOW  = --from-ns 19.9 --to-ns 21.328
CAPTURE_SEEDS   = 1 2 3 4 5 6

# FEED POINTS
$(POWER_DIR)/sources/VDD.loc $(POWER_DIR)/sources/VSS.loc &: signoff/kiewa_trg.bumps.toml scripts/power_sources.py \
    flow/settings.tcl
	python3 scripts/power_sources.py signoff/kiewa_trg.bumps.toml $(POWER_DIR)/sources --volts $(POWER_VOLTS)

# drop_run(mode, power table, macro powers, sheet table): the drop solver on one mode's instance powers
define drop_run
$(POWER_DIR)/$(1)/ir/ir.log: $(2) $(POWER_DEF) $(POWER_DIR)/sources/VDD.loc scripts/mode_ir.tcl $(4)
	@mkdir -p $$(@D)
	cp $(POWER_DIR)/sources/VDD.loc $(POWER_DIR)/sources/VSS.loc $$(@D)
	DEF=$(POWER_DEF) IR_POWER=$(2) IR_OUT=$$(@D) IR_VOLTS=$(POWER_VOLTS) IR_MACRO_MW="$(3)" IR_SHEETS="$(4)" \
	  $(OPENROAD_CHECK) scripts/mode_ir.tcl > $$(@D)/ir.out 2>&1 || { tail -n 20 $$(@D)/ir.out; exit 1; }
	mv $$(@D)/ir.out $$@
endef

# FUNC
$(eval $(call drop_run,func,$(FUNC_POWER),))

# MBIST
# power.macro_mw adds to the macros' Liberty power, so the estimates replace it in the drop run instead.
$(POWER_DIR)/mbist/signoff/power/instances.tsv: $(POWER_DEF) $(SIGNOFF_CONFIG) scripts/mode_config.py
	python3 scripts/mode_config.py $(SIGNOFF_CONFIG) $(POWER_DIR)/mbist/kiewa_trg.toml --mode mbist \
	  --workload test=mbist --from-ns $(MBIST_FROM_NS) --to-ns $(MBIST_TO_NS)
	signoff run $(POWER_DIR)/mbist/kiewa_trg.toml --only power,ir -j 2 -D results=$(POWER_RESULTS) \
	  --out $(POWER_DIR)/mbist/signoff || echo "mode_ir: the sign-off run of mbist failed a check"
	test -s $@
$(eval $(call drop_run,mbist,$(POWER_DIR)/mbist/signoff/power/instances.tsv,$(MACRO_ACCESS_MW)))

# SCAN MODES
# The simulator dumps the design's own nets (depth 2, without the cell models' insides) from a
# start time, and runs each bench to its end.
POWER_THREADS ?= 4
SCAN_TRACE    = verilator --binary --timing -j $(POWER_THREADS) --x-initial unique --x-assign unique \
                -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
                --trace --trace-underscore --trace-depth 2
POWER_CELLS   = $(POWER_SCAN_DIR)/cells.v $(POWER_SCAN_DIR)/kiewa_trg_scan.v $(SIM_MACROS)

$(POWER_DIR)/scan_shift/activity_bind.sv:
	@mkdir -p $(@D)
	echo 'bind scan_shift_tb activity_dump u_activity_dump ();' > $@

$(POWER_DIR)/scan_shift/obj/Vscan_shift_tb: $(POWER_CELLS) tests/scan/scan_shift_tb.sv tests/scan/activity_dump.sv \
    $(POWER_DIR)/scan_shift/activity_bind.sv $(POWER_SCAN_DIR)/scan_chains.svh
	$(SCAN_TRACE) --top-module scan_shift_tb -I$(POWER_SCAN_DIR) -Mdir $(@D) $(filter-out %.svh,$^) \
	  > $(POWER_DIR)/scan_shift/verilate.log 2>&1 || { tail -n 30 $(POWER_DIR)/scan_shift/verilate.log; exit 1; }

$(POWER_DIR)/scan_capture/obj/Vscan_capture_tb: $(POWER_CELLS) tests/scan/scan_capture_tb.sv tests/scan/activity_dump.sv
	@mkdir -p $(POWER_DIR)/scan_capture
	$(SCAN_TRACE) --top-module scan_capture_tb -Mdir $(@D) $^ \
	  > $(POWER_DIR)/scan_capture/verilate.log 2>&1 || { tail -n 30 $(POWER_DIR)/scan_capture/verilate.log; exit 1; }

# The shift bench must pass on the run that gives the activity. The dump is large and goes once counted.
$(POWER_DIR)/scan_shift/activity.tsv: $(POWER_DIR)/scan_shift/obj/Vscan_shift_tb $(POWER_SCAN_DIR)/scan_chains.hex \
    scripts/vcd_activity.py
	$< +verilator+rand+reset+2 +verilator+seed+1 +chains=$(POWER_SCAN_DIR)/scan_chains.hex \
	  +vcd=$(@D)/shift.vcd +dump_from_ns=$(SHIFT_DUMP_NS) +dump_to_ns=$(SHIFT_DUMP_END_NS) > $(@D)/shift.log
	grep -q '^PASS scan_shift' $(@D)/shift.log
	python3 scripts/vcd_activity.py $(@D)/shift.vcd $@ --scope scan_shift_tb.dut $(SHIFT_WINDOW)
	rm -f $(@D)/shift.vcd

$(POWER_DIR)/scan_capture/activity.tsv: $(POWER_DIR)/scan_capture/obj/Vscan_capture_tb scripts/vcd_activity.py
	for seed in $(CAPTURE_SEEDS); do \
	  $< +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed +vcd=$(@D)/capture.vcd \
	    +dump_from_ns=$(CAPTURE_DUMP_NS) > $(@D)/capture_$$seed.log && \
	  python3 scripts/vcd_activity.py $(@D)/capture.vcd $(@D)/activity_$$seed.tsv --scope scan_capture_tb.dut \
	    $(CAPTURE_WINDOW) || exit 1; \
	done
	rm -f $(@D)/capture.vcd
	for seed in $(CAPTURE_SEEDS); do \
	  awk -v seed=$$seed 'NR > 2 { sum += $$2 } END { print sum, seed }' $(@D)/activity_$$seed.tsv; \
	done | sort -g | tee $(@D)/seeds.txt | tail -n 1 | { read sum seed; cp $(@D)/activity_$$seed.tsv $@; }

# mode_power(mode): instance powers from a mode's activity
define mode_power
$(POWER_DIR)/$(1)/power/instances.tsv: $(POWER_DIR)/$(1)/activity.tsv $(POWER_DEF) $(POWER_SPEF) scripts/mode_power.tcl
	@mkdir -p $$(@D)
	DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$$< POWER_OUT=$$(@D) POWER_LIBS="$(POWER_LIBS)" \
	  POWER_MACRO_LIBS="$(MACRO_LIB_FILES)" $(OPENROAD_CHECK) scripts/mode_power.tcl > $$(@D)/power.log 2>&1 \
	  || { tail -n 20 $$(@D)/power.log; exit 1; }
endef
$(eval $(call mode_power,scan_shift))
$(eval $(call mode_power,scan_capture))
$(eval $(call drop_run,scan_shift,$(POWER_DIR)/scan_shift/power/instances.tsv,))
$(eval $(call drop_run,scan_capture,$(POWER_DIR)/scan_capture/power/instances.tsv,))

# Test mode opens every macro's clock gate, so each macro is clocked on both capture pulses. The
# Liberty's clock energy then gives about 3.9 mW a macro, three times the specification's estimate.
$(eval $(call drop_run,scan_capture_estimates,$(POWER_DIR)/scan_capture/power/instances.tsv,$(MACRO_ACCESS_MW)))

# The same capture with the sheet and cut resistances that the sign-off's drop analysis reads
$(eval $(call drop_run,scan_capture_signoff_sheets,$(POWER_DIR)/scan_capture/power/instances.tsv,,signoff/ir_sheets.txt))

# JUDGEMENT
# The modes run one after another, because each solver session takes several GB.
.NOTPARALLEL: mode-ir
mode-ir: $(foreach mode,$(POWER_MODES),$(POWER_DIR)/$(mode)/ir/ir.log)
	python3 scripts/mode_ir_report.py $(foreach mode,$(POWER_MODES),$(mode)=$(POWER_DIR)/$(mode)/ir) \
	  --volts $(POWER_VOLTS) --table $(POWER_DIR)/modes.tsv

# A run whose drop is over the limit must fail, and so must a mode without a run.
mode-ir-fails:
	scripts/expect_failure.sh "mode_ir_over " python3 scripts/mode_ir_report.py over=tests/cases/mode_ir_over \
	  --pending /dev/null
	scripts/expect_failure.sh "mode_ir_missing " python3 scripts/mode_ir_report.py \
	  missing=tests/cases/mode_ir_missing --pending /dev/null

# POWER BREAKDOWN
# Power by unit and by register class, on two windows of the bench's workload run. Each window is a
# sign-off run of the power check alone, in a folder of its own.
BREAKDOWN_DIR     = $(POWER_DIR)/breakdown
BREAKDOWN_NETLIST = $(POWER_RESULTS)/final.v

# Classification: the sign-off's own window, from classify_start_ns to classify_end_ns.
$(BREAKDOWN_DIR)/workload/signoff/power/instances.tsv: $(POWER_DEF) $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) --only power -j $(SIGNOFF_CORES) -D results=$(POWER_RESULTS) \
	  --out $(BREAKDOWN_DIR)/workload/signoff
	test -s $@

# Recording with the classifier idle: the same run before its first candidate. The case stream starts
# at 35,007 ns and the candidate is taken at 35,580 ns. In between, every trace macro takes a write every
# sixth cycle, the through-bus carries data in half the cycles, and no classifier or AXI register changes.
# The first 60 cycles of the stream are left out, so that the pre-trigger's sums are full.
IDLE_FROM_NS = 35050
IDLE_TO_NS   = 35570

$(BREAKDOWN_DIR)/idle/kiewa_trg.toml: $(SIGNOFF_CONFIG) scripts/mode_config.py
	python3 scripts/mode_config.py $(SIGNOFF_CONFIG) $@ --mode func --workload test=workload \
	  --from-ns $(IDLE_FROM_NS) --to-ns $(IDLE_TO_NS)

$(BREAKDOWN_DIR)/idle/signoff/power/instances.tsv: $(POWER_DEF) $(BREAKDOWN_DIR)/idle/kiewa_trg.toml
	signoff run $(BREAKDOWN_DIR)/idle/kiewa_trg.toml --only power -j $(SIGNOFF_CORES) -D results=$(POWER_RESULTS) \
	  --out $(BREAKDOWN_DIR)/idle/signoff
	test -s $@

BREAKDOWN_LABEL_workload = test=workload, classify_start_ns to classify_end_ns
BREAKDOWN_LABEL_idle     = test=workload, $(IDLE_FROM_NS) to $(IDLE_TO_NS) ns

$(BREAKDOWN_DIR)/%.txt: $(BREAKDOWN_DIR)/%/signoff/power/instances.tsv $(BREAKDOWN_NETLIST) scripts/power_breakdown.py
	python3 scripts/power_breakdown.py $< $(BREAKDOWN_NETLIST) -o $@ --label "$(BREAKDOWN_LABEL_$*)"

# The two sign-off runs go one after the other, because each builds and runs the final netlist's bench.
.NOTPARALLEL: power-breakdown
power-breakdown: $(BREAKDOWN_DIR)/workload.txt $(BREAKDOWN_DIR)/idle.txt

# A table with an unread line must fail, and so must a netlist with a cell of no unit.
power-breakdown-fails:
	python3 scripts/power_breakdown.py tests/cases/power_breakdown.tsv tests/cases/power_breakdown.v \
	  -o $(BREAKDOWN_DIR)/case.txt --label "tests/cases/power_breakdown"
	scripts/expect_failure.sh "power_breakdown: .*unread line" python3 scripts/power_breakdown.py \
	  tests/cases/power_breakdown_unread.tsv tests/cases/power_breakdown.v -o $(BREAKDOWN_DIR)/unread.txt
	scripts/expect_failure.sh "power_breakdown: .*no unit" python3 scripts/power_breakdown.py \
	  tests/cases/power_breakdown.tsv tests/cases/power_breakdown_unplaced.v -o $(BREAKDOWN_DIR)/unplaced.txt

.PHONY: mode-ir mode-ir-fails power-breakdown power-breakdown-fails

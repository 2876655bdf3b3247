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
POWER_MODES     = func mbist scan_shift scan_capture scan_capture_estimates scan_capture_signoff_sheets \
                  scan_capture_lowpower scan_capture_lowpower_signoff_sheets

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

# Low-power fill: a random value at a share LOWPOWER_FILL of the chain positions and 0 at the others,
# in the values that the flops store, and the same in the input words. At most LOWPOWER_CHANGE_PCT of
# the scan flops may change at either edge of any pattern. On the 1.2 layout a share of 0.25 changes
# at most 17.1% of them and 0.30 up to 19.9%, which leaves no room for a change of the layout's
# patterns. An adjacent fill (the value of the position before at the others) changes up to 27% at
# the launch edge even with 2% of the positions random, so it cannot meet the bound on this block.
LOWPOWER_FILL       = 0.25
LOWPOWER_CHANGE_PCT = 20

# FEED POINTS
$(POWER_DIR)/sources/VDD.loc $(POWER_DIR)/sources/VSS.loc &: signoff/kiewa_trg.bumps.toml scripts/power_sources.py \
    flow/settings.tcl
	python3 scripts/power_sources.py signoff/kiewa_trg.bumps.toml $(POWER_DIR)/sources --volts $(POWER_VOLTS)

# drop_run(mode, power table, macro powers, sheet table): the drop solver on one mode's instance powers
# Each rail is solved in a session of its own on one thread, as the sign-off's drop analysis does.
# A rail takes about 3 minutes on the 1.2 layout, at either set of resistances. One that is still
# running after IR_SECONDS is stopped, and the run fails.
IR_SECONDS = 1200
IR_SOLVER  = timeout --kill-after=60 $(IR_SECONDS) openroad -threads 1 -no_init -no_splash -exit
define drop_run
$(POWER_DIR)/$(1)/ir/ir.log: $(2) $(POWER_DEF) $(POWER_DIR)/sources/VDD.loc scripts/mode_ir.tcl $(4)
	@mkdir -p $$(@D)
	cp $(POWER_DIR)/sources/VDD.loc $(POWER_DIR)/sources/VSS.loc $$(@D)
	for net in VDD VSS; do \
	  DEF=$(POWER_DEF) IR_POWER=$(2) IR_OUT=$$(@D) IR_VOLTS=$(POWER_VOLTS) IR_MACRO_MW="$(3)" IR_SHEETS="$(4)" \
	    IR_NETS=$$$$net $(IR_SOLVER) scripts/mode_ir.tcl > $$(@D)/$$$$net.out 2>&1; status=$$$$?; \
	  if [ $$$$status -eq 124 ] || [ $$$$status -eq 137 ]; then \
	    echo "FAIL mode_ir: $$$$net of $(1) did not finish in $(IR_SECONDS) s"; exit 1; \
	  elif [ $$$$status -ne 0 ]; then \
	    tail -n 20 $$(@D)/$$$$net.out; exit 1; \
	  fi; \
	done
	cat $$(@D)/VDD.out $$(@D)/VSS.out > $$@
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

$(POWER_DIR)/scan_capture/obj/Vscan_capture_tb: $(POWER_CELLS) tests/scan/scan_capture_tb.sv tests/scan/activity_dump.sv \
    $(POWER_SCAN_DIR)/scan_chains.svh
	@mkdir -p $(POWER_DIR)/scan_capture
	$(SCAN_TRACE) --top-module scan_capture_tb -I$(POWER_SCAN_DIR) -Mdir $(@D) $(filter-out %.svh,$^) \
	  > $(POWER_DIR)/scan_capture/verilate.log 2>&1 || { tail -n 30 $(POWER_DIR)/scan_capture/verilate.log; exit 1; }

# The shift bench must pass on the run that gives the activity. The dump is large and goes once counted.
$(POWER_DIR)/scan_shift/activity.tsv: $(POWER_DIR)/scan_shift/obj/Vscan_shift_tb $(POWER_SCAN_DIR)/scan_chains.hex \
    scripts/vcd_activity.py
	$< +verilator+rand+reset+2 +verilator+seed+1 +chains=$(POWER_SCAN_DIR)/scan_chains.hex \
	  +vcd=$(@D)/shift.vcd +dump_from_ns=$(SHIFT_DUMP_NS) +dump_to_ns=$(SHIFT_DUMP_END_NS) > $(@D)/shift.log
	grep -q '^PASS scan_shift' $(@D)/shift.log
	python3 scripts/vcd_activity.py $(@D)/shift.vcd $@ --scope scan_shift_tb.dut $(SHIFT_WINDOW)
	rm -f $(@D)/shift.vcd

# capture_activity(mode, plusargs): the capture bench on each seed, and the activity of the busiest run
define capture_activity
$(POWER_DIR)/$(1)/activity.tsv: $(POWER_DIR)/scan_capture/obj/Vscan_capture_tb $(POWER_SCAN_DIR)/scan_chains.hex \
    scripts/vcd_activity.py
	@mkdir -p $$(@D)
	for seed in $(CAPTURE_SEEDS); do \
	  $$< +verilator+rand+reset+2 +verilator+seed+$$$$seed +seed=$$$$seed +vcd=$$(@D)/capture.vcd \
	    +dump_from_ns=$(CAPTURE_DUMP_NS) +chains=$(POWER_SCAN_DIR)/scan_chains.hex $(2) > $$(@D)/capture_$$$$seed.log \
	    || { grep '^FAIL' $$(@D)/capture_$$$$seed.log; exit 1; }; \
	  python3 scripts/vcd_activity.py $$(@D)/capture.vcd $$(@D)/activity_$$$$seed.tsv --scope scan_capture_tb.dut \
	    $(CAPTURE_WINDOW) || exit 1; \
	done
	rm -f $$(@D)/capture.vcd
	grep -h 'scan flops' $$(@D)/capture_*.log
	for seed in $(CAPTURE_SEEDS); do \
	  awk -v seed=$$$$seed 'NR > 2 { sum += $$$$2 } END { print sum, seed }' $$(@D)/activity_$$$$seed.tsv; \
	done | sort -g | tee $$(@D)/seeds.txt | tail -n 1 | { read sum seed; cp $$(@D)/activity_$$$$seed.tsv $$@; }
endef
$(eval $(call capture_activity,scan_capture,))

# The same bench loads the low-power fill through the chains, and fails where more flops change than allowed.
$(eval $(call capture_activity,scan_capture_lowpower,+zero_fill=$(LOWPOWER_FILL) +change_limit=$(LOWPOWER_CHANGE_PCT)))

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
$(eval $(call mode_power,scan_capture_lowpower))
$(eval $(call drop_run,scan_shift,$(POWER_DIR)/scan_shift/power/instances.tsv,))
$(eval $(call drop_run,scan_capture,$(POWER_DIR)/scan_capture/power/instances.tsv,))

# The specification's estimate is given to every macro, whether its chip enable was loaded set or
# not, so this run bounds the capture from above. A macro clocked on both pulses takes about 3.9 mW
# by the Liberty's clock energy, three times the estimate.
$(eval $(call drop_run,scan_capture_estimates,$(POWER_DIR)/scan_capture/power/instances.tsv,$(MACRO_ACCESS_MW)))

# The same capture with the sheet and cut resistances that the sign-off's drop analysis reads
IR_SHEET_TABLE = signoff/ir_sheets.txt
$(eval $(call drop_run,scan_capture_signoff_sheets,$(POWER_DIR)/scan_capture/power/instances.tsv,,$(IR_SHEET_TABLE)))

# The capture at the low-power fill, with either set of resistances
LOWPOWER_POWER = $(POWER_DIR)/scan_capture_lowpower/power/instances.tsv
$(eval $(call drop_run,scan_capture_lowpower,$(LOWPOWER_POWER),))
$(eval $(call drop_run,scan_capture_lowpower_signoff_sheets,$(LOWPOWER_POWER),,$(IR_SHEET_TABLE)))

# JUDGEMENT
# The modes run one after another, because each solver session takes several GB. The fill's own
# checks are seen to fail first, on the bench that the capture modes use.
.NOTPARALLEL: mode-ir
mode-ir: capture-fill-fails $(foreach mode,$(POWER_MODES),$(POWER_DIR)/$(mode)/ir/ir.log)
	python3 scripts/mode_ir_report.py $(foreach mode,$(POWER_MODES),$(mode)=$(POWER_DIR)/$(mode)/ir) \
	  --volts $(POWER_VOLTS) --table $(POWER_DIR)/modes.tsv

# The capture's drop map with a random fill, at both sets of resistances: the worst places of each
# rail with what lies there, a coarse map, and the macros' share of the capture power. It reads the
# runs that mode-ir left and reruns none of them, so it fails where one is missing.
DROP_MAP_RUNS = scan_capture scan_capture_signoff_sheets
DROP_MAP      = $(POWER_DIR)/scan_capture_map.txt
drop-map:
	python3 scripts/drop_map.py $(foreach run,$(DROP_MAP_RUNS),$(run)=$(POWER_DIR)/$(run)/ir) \
	  --power $(POWER_DIR)/scan_capture/power/instances.tsv --def $(POWER_DEF) --lef $(MACRO_LEFS) \
	  --volts $(POWER_VOLTS) -o $(DROP_MAP)

# A power table without the macros must fail, and so must a drop run without its feed points.
drop-map-fails:
	scripts/expect_failure.sh "drop_map: 19 macros without power" python3 scripts/drop_map.py \
	  scan_capture=$(POWER_DIR)/scan_capture/ir --power tests/cases/power_breakdown.tsv --def $(POWER_DEF) \
	  --lef $(MACRO_LEFS) -o $(POWER_DIR)/drop_map_case.txt
	scripts/expect_failure.sh "drop_map: no tests/cases/mode_ir_over/VDD.loc" python3 scripts/drop_map.py \
	  over=tests/cases/mode_ir_over --power $(POWER_DIR)/scan_capture/power/instances.tsv --def $(POWER_DEF) \
	  --lef $(MACRO_LEFS) -o $(POWER_DIR)/drop_map_case.txt

# A run whose drop is over the limit must fail, and so must a mode without a run, a rail that runs
# past its time (the func drop in a folder of its own with a limit of 10 ms) and a rail that the grid
# lacks.
mode-ir-fails:
	scripts/expect_failure.sh "mode_ir_over " python3 scripts/mode_ir_report.py over=tests/cases/mode_ir_over \
	  --pending /dev/null
	scripts/expect_failure.sh "mode_ir_missing " python3 scripts/mode_ir_report.py \
	  missing=tests/cases/mode_ir_missing --pending /dev/null
	scripts/expect_failure.sh "mode_ir: VDD of func did not finish" $(MAKE) --no-print-directory \
	  $(POWER_DIR)/time_limit_case/func/ir/ir.log POWER_DIR=$(POWER_DIR)/time_limit_case \
	  POWER_DEF=tests/cases/crowded.def FUNC_POWER=tests/cases/power_breakdown.tsv IR_SECONDS=0.01
	scripts/expect_failure.sh "mode_ir: no rail VCC" env IR_NETS=VCC IR_POWER=tests/cases/power_breakdown.tsv \
	  IR_OUT=$(POWER_DIR)/rail_case $(OPENROAD_CHECK) scripts/mode_ir.tcl

# A fill that changes more flops than allowed must fail (every position random), and so must a load
# through a chain table with one inversion flipped. Their dump would start after the bench has ended.
capture-fill-fails: $(POWER_DIR)/scan_capture/obj/Vscan_capture_tb
	scripts/expect_failure.sh "scan_capture: .* over $(LOWPOWER_CHANGE_PCT)" $< +verilator+rand+reset+2 \
	  +verilator+seed+1 +seed=1 +vcd=$(POWER_DIR)/fill_case.vcd +dump_from_ns=1000 \
	  +chains=$(POWER_SCAN_DIR)/scan_chains.hex +zero_fill=1 +change_limit=$(LOWPOWER_CHANGE_PCT)
	python3 -c 'import sys; rows = open(sys.argv[1]).read().split("\n"); rows[1] = f"{int(rows[1], 16) ^ 1 << 36:x}"; \
	  open(sys.argv[2], "w").write("\n".join(rows))' $(POWER_SCAN_DIR)/scan_chains.hex $(POWER_DIR)/load_case.hex
	scripts/expect_failure.sh "scan_capture: chain 0 holds 1 flops off the fill" $< +verilator+rand+reset+2 \
	  +verilator+seed+1 +seed=1 +vcd=$(POWER_DIR)/fill_case.vcd +dump_from_ns=1000 \
	  +chains=$(POWER_DIR)/load_case.hex +zero_fill=$(LOWPOWER_FILL)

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

.PHONY: mode-ir mode-ir-fails capture-fill-fails drop-map drop-map-fails power-breakdown power-breakdown-fails


SIGNOFF_CONFIG ?= signoff/kiewa_trg.toml
SIGNOFF_CORES  ?= 4
SIGNOFF_OUT    ?= build/signoff
# Flags for the whole run only, such as --record (figures to runs/signoff.csv) or --release.
SIGNOFF_FLAGS  ?=
SIGNOFF        = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
FUNCTION_CHECKS ?= lock,design,bench,mutants
FLOW_GOAL      ?= gds
PLACED_DEF     ?= $(RESULTS_DIR)/3_place.def
FINAL_DEF      ?= $(RESULTS_DIR)/final.def
FINAL_SUMMARY  ?= $(REPORTS_DIR)/6_final_summary.rpt
FINAL_VIOLATIONS ?= $(FINAL_SUMMARY)
OPENROAD_CHECK = openroad -no_init -no_splash -exit

# CONTINUOUS INTEGRATION
ci: test-model signoff-function check-gates
	$(MAKE) $(FLOW_GOAL)
	$(MAKE) check-route signoff-early check-floorplan check-utilization check-slvt check-clocks check-bumps check-faults chains \
	  array-spread spare-cells
	$(MAKE) equivalence

test-model:
	python3 -m pytest -q tests/model

# SIGN-OFF
# Each run gets its own folder, because a run empties its folder first.
signoff-function:
	$(SIGNOFF) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

signoff-early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# The whole sign-off from a clean checkout: the flow to GDS, the command, then the project's own checks.
# The test checks read the final database.
signoff: gds
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/all
	$(MAKE) check-route check-floorplan check-utilization check-slvt check-bumps spare-cells check-gates
	$(MAKE) -j 4 check-clock-trees
	$(MAKE) -j 2 views
	$(MAKE) -j 4 view-checks mode-reports
	$(MAKE) CHAIN_DATABASE=$(RESULTS_DIR)/final.odb chains scan-shift control-outputs scan-enable-timing
	$(MAKE) equivalence equivalence-products equivalence-pe-products equivalence-other-products
	$(MAKE) random-points random-points-fails

# OWN CHECKS
check-floorplan: $(PLACED_DEF)
	DEF=$(PLACED_DEF) SYNTH=$(RESULTS_DIR)/synth.v $(OPENROAD_CHECK) scripts/check_floorplan.tcl

check-utilization: $(PLACED_DEF)
	DEF=$(PLACED_DEF) $(OPENROAD_CHECK) scripts/check_utilization.tcl

# Timing repair after the tree and routing adds most SLVT cells, so the share is read on the final layout.
check-slvt: $(FINAL_DEF)
	DEF=$(FINAL_DEF) $(OPENROAD_CHECK) scripts/check_slvt.tcl

# The flow's last layout has no router violation and no negative slack that signoff/pending doesn't list.
check-route: $(FINAL_DEF)
	python3 scripts/check_route.py $(FINAL_SUMMARY) --violations $(FINAL_VIOLATIONS)

check-clocks: $(FINAL_DEF)
	DEF=$(FINAL_DEF) $(OPENROAD_CHECK) scripts/check_clocks.tcl

# Skew, insertion and the slew at every clock tree pin, in each mode at each corner, one session
# each. The whole sign-off's parasitics are read where that run has left them.
CLOCK_MODES   = func scan_shift scan_capture mbist
CLOCK_CORNERS = SS TT FF
CLOCK_SPEF    = $(SIGNOFF_OUT)/all/parasitics
clock_runs    = $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),check-clocks-$(mode)-$(corner)))
check-clock-trees: $(clock_runs)
check-clocks-%: $(FINAL_DEF)
	corner=$(lastword $(subst -, ,$*)); mode=$(patsubst %-$(lastword $(subst -, ,$*)),%,$*); \
	spef=$(CLOCK_SPEF)/$$corner.spef; [ -f $$spef ] || spef=; \
	DEF=$(FINAL_DEF) SDC=constraints/$$mode.sdc CORNER=$$corner SPEF=$$spef $(OPENROAD_CHECK) scripts/check_clocks.tcl

# Bad inputs: a netlist with one flop whose clock pin is tied low beside two tied spare cells,
# the same without the holds, and the final layout in the shift without the holds, where the
# timer loses the rising edge behind every clock gate
check-clocks-fails: $(FINAL_DEF)
	scripts/expect_failure.sh "clocks_unclocked .* 1 with no rising clock edge \(u_orphan/CLK\), 2 spare clock pins tied" \
	  env NETLIST=tests/cases/test_hold.v TOP=test_hold SDC=tests/cases/test_hold.sdc PENDING=/dev/null \
	  $(OPENROAD_CHECK) scripts/check_clocks.tcl
	scripts/expect_failure.sh "clocks_unclocked .* 3 with no rising clock edge" \
	  env NETLIST=tests/cases/test_hold.v TOP=test_hold SDC=tests/cases/test_hold.sdc PENDING=/dev/null TEST_HOLDS=off \
	  $(OPENROAD_CHECK) scripts/check_clocks.tcl
	spef=$(CLOCK_SPEF)/FF.spef; [ -f $$spef ] || spef=; \
	scripts/expect_failure.sh "clocks_unclocked .* [1-9][0-9]* with no rising clock edge" \
	  env DEF=$(FINAL_DEF) SDC=constraints/scan_shift.sdc CORNER=FF SPEF=$$spef PENDING=/dev/null TEST_HOLDS=off \
	  $(OPENROAD_CHECK) scripts/check_clocks.tcl

# The committed feed points must follow the outline.
check-bumps: $(PLACED_DEF)
	python3 scripts/bump_sources.py $(PLACED_DEF) --check

bumps: $(PLACED_DEF)
	python3 scripts/bump_sources.py $(PLACED_DEF)

# Each own check must fail on its bad input, and name what is wrong.
check-faults: $(PLACED_DEF) mode-ir-fails power-breakdown-fails array-spread-fails spare-cells-fails check-gates-fails \
    metal-eco-fails check-clocks-fails
	scripts/expect_failure.sh "floorplan_macros .*R180" \
	  env DEF=$(PLACED_DEF) SYNTH=$(RESULTS_DIR)/synth.v FAULTS=tests/cases/floorplan_faults.tcl PENDING=/dev/null \
	  $(OPENROAD_CHECK) scripts/check_floorplan.tcl
	scripts/expect_failure.sh "floorplan_outline .*frozen" \
	  env DEF=$(PLACED_DEF) SYNTH=$(RESULTS_DIR)/synth.v FAULTS=tests/cases/floorplan_faults.tcl PENDING=/dev/null \
	  $(OPENROAD_CHECK) scripts/check_floorplan.tcl
	scripts/expect_failure.sh "flow_slack" \
	  python3 scripts/check_route.py tests/cases/failing_route_summary.rpt --pending /dev/null
	scripts/expect_failure.sh "utilization_array" \
	  env DEF=tests/cases/crowded.def PENDING=/dev/null $(OPENROAD_CHECK) scripts/check_utilization.tcl
	scripts/expect_failure.sh "slvt_share" \
	  env DEF=tests/cases/slvt_heavy.def PENDING=/dev/null $(OPENROAD_CHECK) scripts/check_slvt.tcl
	scripts/expect_failure.sh "clocks_core_clk_SS .*skew" \
	  env NETLIST=tests/cases/skewed_clock.v TOP=skewed_clock SDC=tests/cases/skewed_clock.sdc PENDING=/dev/null \
	  $(OPENROAD_CHECK) scripts/check_clocks.tcl
	scripts/expect_failure.sh "clocks_slew .*over" \
	  env NETLIST=tests/cases/skewed_clock.v TOP=skewed_clock SDC=tests/cases/skewed_clock.sdc PENDING=/dev/null \
	  CLOCK_SLEW_PS=2 $(OPENROAD_CHECK) scripts/check_clocks.tcl
	scripts/expect_failure.sh "clocks_core_clk_gated .*largest difference" \
	  env NETLIST=tests/cases/gated_skew.v TOP=gated_skew SDC=tests/cases/gated_skew.sdc PENDING=/dev/null \
	  $(OPENROAD_CHECK) scripts/check_clocks.tcl

.PHONY: ci test-model signoff-function signoff-early signoff check-floorplan check-utilization check-slvt \
        check-clocks check-clock-trees check-clocks-fails check-route check-bumps bumps check-faults

# PLACEMENT PICTURE
# The README's picture: the final placement with cells coloured by unit and no wires. The
# committed copy is made by this rule.
placement-picture: runs/placement.png
runs/placement.png: $(FINAL_DEF) scripts/layout_map.py
	python3 scripts/layout_map.py $(FINAL_DEF) $@ --lef $(SC_LEFS) $(MACRO_LEFS)

# The spare clusters alone in colour, for the run record of the spare cells
spare-picture: runs/spare_cells.png
runs/spare_cells.png: $(FINAL_DEF) scripts/layout_map.py
	python3 scripts/layout_map.py $(FINAL_DEF) $@ --lef $(SC_LEFS) $(MACRO_LEFS) --highlight "spare cells"

.PHONY: placement-picture spare-picture

# ARRAY SPREAD
# Where the PE cells sit by row and column, and the length of the row broadcast, the partial-sum
# chain and the tile data, on any placed or routed database (SPREAD_DATABASE=build/.../final.odb).
SPREAD_DATABASE ?= $(RESULTS_DIR)/3_place.odb
SPREAD_REPORT   ?= $(REPORTS_DIR)/array_spread.txt
array-spread: $(SPREAD_DATABASE)
	SPREAD_DATABASE=$< SPREAD_REPORT=$(SPREAD_REPORT) $(run_layout) scripts/array_spread.tcl

# Bad inputs: a layout without a PE, and the database with the row cells of row 3 cut off
# from their PEs
array-spread-fails: $(SPREAD_DATABASE)
	scripts/expect_failure.sh "array_spread_pe_cells" env SPREAD_DATABASE=tests/cases/crowded.def \
	  SPREAD_REPORT=$(REPORTS_DIR)/array_spread_fault.txt PENDING=/dev/null $(run_layout) scripts/array_spread.tcl
	scripts/expect_failure.sh "array_spread_broadcast .*row 3" env SPREAD_DATABASE=$< \
	  SPREAD_REPORT=$(REPORTS_DIR)/array_spread_fault.txt FAULTS=tests/cases/array_spread_faults.tcl \
	  PENDING=/dev/null $(run_layout) scripts/array_spread.tcl

.PHONY: array-spread array-spread-fails

# SPARE CELLS
# The spare cells by type and cluster, their ties, their share of the cell area, and the
# largest distance from a register of each control unit to a cluster, on any database
# (SPARE_DATABASE=build/.../final.odb). The placed database before the spare stage has none.
SPARE_DATABASE ?= $(RESULTS_DIR)/final.odb
SPARE_REPORT   ?= $(REPORTS_DIR)/spare_cells.txt
spare-cells: $(SPARE_DATABASE)
	set -o pipefail; SPARE_DATABASE=$< $(run_layout) scripts/check_spares.tcl | tee $(SPARE_REPORT)

spare-cells-fails: $(RESULTS_DIR)/3_place.odb
	scripts/expect_failure.sh "spare_cells 0 clusters" env SPARE_DATABASE=$< $(run_layout) scripts/check_spares.tcl

.PHONY: spare-cells spare-cells-fails

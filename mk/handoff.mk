# HAND-OFF VIEWS, READ BACK
# Each view is read by the tool that takes it at the level above. OpenROAD reads the abstract and
# each Liberty view as an instance of a wrapper, whose port timing must match the block's own on
# the final database at the same corner. OpenSTA times the netlist, SPEF and SDC views, one mode
# and one corner a session, and must find sign-off's worst slack.
HANDOFF_DIR     = $(REPORTS_DIR)/handoff
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/all/report.json
STA_CHECK       = sta -threads 1 -no_init -no_splash -exit
VIEW_RUNS       = $(foreach mode,$(MODES),$(VIEW_CORNERS:%=$(mode)-%))

# run_check(log, command): keeps the tool's log and shows the check's own lines
define run_check
	@mkdir -p $(HANDOFF_DIR)
	@$(2) > $(1) 2>&1; status=$$?; grep -E '^(PASS|FAIL|OPEN) |: [0-9]+ passed' $(1) || tail -n 20 $(1); exit $$status
endef

$(HANDOFF_DIR)/ports_%.tsv: $(RESULTS_DIR)/final.odb $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef constraints/func.sdc \
    scripts/port_timing.tcl scripts/port_slacks.tcl
	@mkdir -p $(@D)
	PORT_CORNER=$* PORT_TIMING=$@ $(run_layout) scripts/port_timing.tcl > $(HANDOFF_DIR)/ports_$*.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_DIR)/ports_$*.log; exit 1; }

.SECONDARY: $(VIEW_CORNERS:%=$(HANDOFF_DIR)/ports_%.tsv)
view-ports: $(VIEW_CORNERS:%=view-ports-%)
view-ports-%: $(HANDOFF_DIR)/ports_%.tsv $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib
	$(call run_check,$(HANDOFF_DIR)/view_ports_$*.log,PORT_CORNER=$* PORT_TIMING=$< \
	  PORT_COMPARISON=$(HANDOFF_DIR)/view_ports_$*.tsv $(OPENROAD_CHECK) scripts/check_view_ports.tcl)

# Bad inputs: the slow Liberty view read as the fast one, and an abstract with a pin drawn on the wrong edge
view-ports-fails: $(HANDOFF_DIR)/ports_slow.tsv $(HANDOFF_DIR)/ports_fast.tsv $(VIEWS_DIR)/$(DESIGN_NAME).lef \
    $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib
	scripts/expect_failure.sh "views_ports_output_setup" env PENDING=/dev/null PORT_CORNER=fast \
	  PORT_TIMING=$(HANDOFF_DIR)/ports_fast.tsv VIEW_LIB=$(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib \
	  $(OPENROAD_CHECK) scripts/check_view_ports.tcl
	scripts/expect_failure.sh "views_pin_edges .*adc_data\[0\] \(M5, east\)" env PENDING=/dev/null PORT_CORNER=slow \
	  PORT_TIMING=$(HANDOFF_DIR)/ports_slow.tsv FAULTS=tests/cases/view_pin_faults.tcl \
	  $(OPENROAD_CHECK) scripts/check_view_ports.tcl

# The views are read with the kit's own libraries, as chip integration reads them.
corner_lib_files = $(if $(filter slow,$(1)),$(LIB_FILES),$(if $(filter typical,$(1)),$(TYPICAL_LIB_FILES),$(FAST_LIB_FILES)))

view-timing: $(VIEW_RUNS:%=view-timing-%)
view-timing-%: $(VIEW_FILES) $(SIGNOFF_REPORT)
	$(call run_check,$(HANDOFF_DIR)/view_timing_$*.log,VIEW_MODE=$(word 1,$(subst -, ,$*)) \
	  VIEW_CORNER=$(word 2,$(subst -, ,$*)) SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	  VIEW_LIBERTY="$(call corner_lib_files,$(word 2,$(subst -, ,$*)))" \
	  $(STA_CHECK) scripts/check_view_timing.tcl)

# Bad inputs: a delay cell more in the netlist, in front of the worst setup endpoint, and the
# shift SDC with scan_en held at the port again
view-timing-fails: $(VIEW_FILES) $(SIGNOFF_REPORT)
	scripts/expect_failure.sh "view_timing_func_slow_setup" env PENDING=/dev/null VIEW_MODE=func VIEW_CORNER=slow \
	  SIGNOFF_REPORT=$(SIGNOFF_REPORT) VIEW_LIBERTY="$(LIB_FILES)" \
	  FAULTS=tests/cases/view_timing_faults.tcl $(STA_CHECK) scripts/check_view_timing.tcl
	scripts/expect_failure.sh "view_timing_scan_shift_slow_unclocked .* [1-9][0-9]* with no rising clock edge" \
	  env PENDING=/dev/null VIEW_MODE=scan_shift VIEW_CORNER=slow SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	  VIEW_LIBERTY="$(LIB_FILES)" FAULTS=tests/cases/view_clock_faults.tcl $(STA_CHECK) scripts/check_view_timing.tcl

view-checks: view-ports view-timing
view-checks-fails: view-ports-fails view-timing-fails

# REPORTS FOR EVERY MODE
# One session for each mode and corner, from the final database with the views' parasitics.
# At one thread each they can run four at a time under make -j in about 6 GB.
MODE_REPORTS   = $(REPORTS_DIR)/modes
REPORT_THREADS = 1
MODE_RUNS      = $(foreach mode,$(MODES),$(VIEW_CORNERS:%=$(mode)_%))

mode-reports: $(MODE_REPORTS)/summary.tsv

$(MODE_REPORTS)/summary.tsv: $(MODE_RUNS:%=$(MODE_REPORTS)/%.row)
	{ printf 'mode\tcorner\tsetup_wns_ps\tsetup_tns_ps\tsetup_failing\thold_wns_ps\thold_tns_ps\thold_failing\t'; \
	  printf 'setup_start\tsetup_end\thold_start\thold_end\n'; cat $^; } > $@
	@cut -f 1-8 $@ | column -t

$(MODE_REPORTS)/%.row: $(RESULTS_DIR)/final.odb $(VIEW_SPEFS) $(MODE_SDCS) scripts/mode_report.tcl scripts/test_holds.tcl \
    flow/reports.tcl
	@mkdir -p $(@D)
	$(call run_stage,mode_$*,MODE_REPORTS=$(MODE_REPORTS) REPORT_THREADS=$(REPORT_THREADS) \
	  REPORT_CORNER=$(lastword $(subst _, ,$*)) REPORT_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) \
	  $(run_layout) scripts/mode_report.tcl)

.PHONY: view-ports view-ports-fails view-timing view-timing-fails view-checks view-checks-fails mode-reports

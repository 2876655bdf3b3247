set_thread_count $::env(NUM_CORES)

# LIBRARIES
# Standard cells come first because the first library sets the units (ps, fF).
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_lef -tech $::env(TECH_LEF)

# RULES
# Registers stay one for one with the RTL, so that every flop can become a scan flop and
# the RTL checks can pair them by name. No register may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# PE stays a module of its own
set_keep_hierarchy pe

# DESIGN
read_rtl -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)
link_design $::env(DESIGN_NAME)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# SYNTHESIS
# The equivalence check asks for the inner stages as hints. They leave the netlist as it is.
set stages {}
if {[info exists ::env(SYNTH_STAGES)]} {
  set stages [list -stages $::env(SYNTH_STAGES)]
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$stages

# REPORTS
set reports $::env(REPORTS_DIR)
report_results
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 20 -group_path_count 5 > $reports/synth_paths.rpt

write_netlist $::env(SYNTH_NETLIST)

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corner $::env(VIEW_CORNER)
set library_corners [list $corner [dict get {slow LIB_FILES fast FAST_LIB_FILES} $corner]]
source $flow_dir/libraries.tcl

read_db $::env(RESULTS_DIR)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# TIMING MODEL
# The SDC's port drivers stay out of the model, which would count the driving cell into
# every arc and so hide hold at the level above.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

# ABSTRACT, NETLIST AND CONSTRAINTS
# These do not depend on the corner and come from the slow session. Each mode's SDC is
# written with the port budgets resolved against this layout's clock arrivals.
if {$corner eq "slow"} {
  write_abstract_lef $views/$design.lef
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $views/$design.v
  foreach mode $::env(MODES) {
    set_mode $mode
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc $views/${design}_$mode.sdc
  }
}

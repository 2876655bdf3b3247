set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $::env(VIEW_THREADS)
set step $::env(VIEW_STEP)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set corner_libraries {slow LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES}

# PARASITICS
# OpenROAD's extractor writes these from the final DEF, because it is the extraction that
# sign-off times. The router's own reads about 9% more capacitance and loses some 10 ps of
# setup at SS against it. The platform has one set of rules, whose model 0 serves every
# corner. Instance names of the PE level hold a '/', so the file declares '|' as its divider,
# and an OpenROAD session that reads it must set the same (sta::set_path_divider).
if {$step eq "parasitics"} {
  set corner $::env(VIEW_CORNER)
  source $flow_dir/libraries.tcl
  read_def $::env(RESULTS_DIR)/final.def
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
  set spef $views/${design}_$corner.spef
  write_spef $spef

  # Same length, so the header is mended in place.
  set file [open $spef r+]
  set header [read $file 1000]
  set at [string first "*DIVIDER /" $header]
  if {$at < 0} {
    error "views: no divider line in the head of $spef"
  }
  seek $file [expr {$at + 9}]
  puts -nonewline $file |
  close $file
  exit
}

if {[info exists ::env(VIEW_CORNER)]} {
  set library_corners [list $::env(VIEW_CORNER) [dict get $corner_libraries $::env(VIEW_CORNER)]]
} else {
  set library_corners $corner_libraries
}
source $flow_dir/libraries.tcl
read_db $::env(RESULTS_DIR)/final.odb

# ABSTRACT AND NETLIST
# Every layer that the block uses is blocked over the whole die, so the chip routes nothing
# across it and meets it only at the pins.
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $views/$design.v
  exit
}

# The parasitics go in before the constraints, whose port budgets read clock arrivals, and
# again after them, so that the SDC's loads reach the reduced nets.
proc read_parasitics {} {
  global views design
  foreach corner [dict keys $::library_corners] {
    read_spef -corner $corner $views/${design}_$corner.spef
  }
}
set ::clock_tree_built 1
read_parasitics

# TIMING MODEL
# The SDC's port drivers stay out of the model, which would count the driving cell into
# every arc and so hide hold at the level above.
if {$step eq "timing"} {
  set corner $::env(VIEW_CORNER)
  rename set_driving_cell set_driving_cell_of_sdc
  proc set_driving_cell {args} {}
  read_sdc constraints/func.sdc
  rename set_driving_cell {}
  rename set_driving_cell_of_sdc set_driving_cell
  set_propagated_clock [all_clocks]
  read_parasitics
  write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
  exit
}

# MODE CONSTRAINTS
# Written with all three corners loaded, so that each budget counts from the register that
# stays nearest the mean clock arrival at every corner. The test modes' constants on scan_en and
# test_mode are written on the loads of their trees, so that the registers behind the clock gates
# stay clocked in the timer that reads the SDC.
if {$step eq "constraints"} {
  set mode $::env(VIEW_MODE)
  source $flow_dir/../scripts/test_holds.tcl
  read_mode_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  set sdc $views/${design}_$mode.sdc
  write_sdc $sdc

  # The drivers are written with the first corner's library, which a session of another
  # corner does not load, so they keep only the cell's name, as the project's SDC has it.
  set file [open $sdc]
  set text [read $file]
  close $file
  set file [open $sdc w]
  puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
  close $file
  exit
}

error "views: unknown step $step"

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set library_corners {slow LIB_FILES fast FAST_LIB_FILES}
source $flow_dir/libraries.tcl
source $flow_dir/reports.tcl

read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_max_transition -clock_path $clock_slew [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $hold_cells
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives the bump mesh layers no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set reports $::env(REPORTS_DIR)
set rules $::env(PLATFORM_DIR)/$extraction_rules

# The layout is written as it stands before extraction, which drops the router's
# patches. An ECO round writes it again.
proc write_final {} {
  global fill_cells tap_cell
  write_db $::env(RESULTS_DIR)/final.odb
  write_def $::env(RESULTS_DIR)/final.def
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(RESULTS_DIR)/final.v
}
write_final

# TIMING ON THE ROUTED LAYOUT
extract_parasitics -for_timing -ext_model_file $rules
stage_summary 6_eco_before
set setup_failing [lindex [corner_slack slow max] 2]
set hold_failing [lindex [corner_slack fast min] 2]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_electrical.rpt
set file [open $reports/6_eco_electrical.rpt]
set electrical [string trim [read $file]]
close $file

# ECO ROUND
# Hold buffers and sizing on the extracted layout. Only new and changed cells move, and
# only their nets are routed again, so the rest of the layout stays as routed.
if {$setup_failing > 0 || $hold_failing > 0 || $electrical ne ""} {
  puts "eco: $setup_failing setup and $hold_failing hold ends fail, repairing"
  set block [ord::get_db_block]
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  if {$electrical ne ""} {
    repair_design
  }
  if {$hold_failing > 0} {
    repair_timing -hold -hold_margin 0
  }
  if {$setup_failing > 0} {
    repair_timing -setup -skip_cell_moves
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/6_final_drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  write_final
  extract_parasitics -for_timing -ext_model_file $rules
} else {
  puts "eco: timing and limits are met, nothing to change"
  if {[file exists $reports/5_route_drc.rpt]} {
    file copy -force $reports/5_route_drc.rpt $reports/6_final_drc.rpt
  }
}

# REPORTS
stage_summary 6_final
stage_paths 6_final
set summary [open $reports/6_final_summary.rpt a]
puts $summary "router violations        [marker_count $reports/6_final_drc.rpt]"
close $summary

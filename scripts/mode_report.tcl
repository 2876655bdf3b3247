set script_dir [file dirname [info script]]
set flow_dir [file join $script_dir .. flow]
source $script_dir/layout_common.tcl
source $script_dir/test_holds.tcl

# ONE MODE AT ONE CORNER
# The final database with the extracted parasitics of the hand-off views (the platform's one set
# of rules at every corner, as sign-off extracts them), under the mode's own SDC with its 5% OCV
# derates, clocks propagated
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set library_corners [list $corner [dict get {slow LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner]]
source $flow_dir/libraries.tcl
source $flow_dir/reports.tcl
set_thread_count [env_or REPORT_THREADS 1]
set database [env_or REPORT_DATABASE $::env(RESULTS_DIR)/final.odb]
set spef [env_or REPORT_SPEF $::env(RESULTS_DIR)/views/$::env(DESIGN_NAME)_$corner.spef]
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_mode_sdc [file join $script_dir .. constraints $mode.sdc]
set_propagated_clock [all_clocks]
read_spef $spef

# SLACK
set lines [list "mode $mode, corner $corner" "layout $database" "parasitics $spef" ""]
set row [list $mode $corner]
foreach {check path_delay} {setup max hold min} {
  lassign [corner_slack $corner $path_delay] worst total count
  lappend lines [format "%-5s WNS %8.1f ps  TNS %10.1f ps  %6d failing endpoints" $check $worst $total $count]
  lappend row [format %.1f $worst] [format %.1f $total] $count
  set ends($check) [lrange [lsort -real -index 0 [lmap path_end \
    [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
      list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]
    }]] 0 4]
}

# WORST PATHS
foreach check {setup hold} {
  lappend lines "" "worst $check paths" [format "%10s  %s" "slack ps" "start -> end"]
  foreach end $ends($check) {
    lassign $end slack start finish
    lappend lines [format "%10.1f  %s -> %s" $slack $start $finish]
  }
  lassign [lindex $ends($check) 0] - start finish
  lappend row $start $finish
}

set reports $::env(MODE_REPORTS)
set file [open $reports/${mode}_$corner.rpt w]
puts $file [join $lines \n]
puts $file ""
close $file
report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $reports/${mode}_$corner.rpt
report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $reports/${mode}_$corner.rpt
set file [open $reports/${mode}_$corner.row w]
puts $file [join $row \t]
close $file
puts [join $lines \n]

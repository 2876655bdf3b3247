set script_dir [file dirname [info script]]
source $script_dir/layout_common.tcl
package require json

# NETLIST, PARASITICS AND CONSTRAINTS OF THE VIEWS
# One mode at one corner, in a session of its own, as sign-off times them
set design [env_or DESIGN_NAME kiewa_trg]
set views [env_or VIEWS_DIR $::env(RESULTS_DIR)/views]
set mode [env_or VIEW_MODE func]
set corner [env_or VIEW_CORNER slow]
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set libraries [env_or VIEW_LIBERTY $::env([dict get {slow LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner])]
set netlist [env_or VIEW_NETLIST $views/$design.v]
set spef [env_or VIEW_SPEF $views/${design}_$corner.spef]
set sdc [env_or VIEW_SDC $views/${design}_$mode.sdc]
set report_file $::env(SIGNOFF_REPORT)
set tolerance [env_or VIEW_TOLERANCE_PS 0.5]
foreach path [concat $netlist $spef $sdc $report_file $libraries] {
  if {![file exists $path]} {
    error "view timing: no file $path"
  }
}
foreach lib [concat $libraries $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc
read_spef $spef
if {[info exists ::env(FAULTS)]} {
  source $::env(FAULTS)
}

# NETLIST
# The hand-off netlist carries the scan chains and the MBIST controller.
set scan_flops [llength [get_cells -quiet -filter "ref_name =~ SDF*" *]]
set mbist_cells [llength [get_cells -quiet u_mbist_controller*]]
set scan_ports [llength [concat [get_ports -quiet scan_in*] [get_ports -quiet scan_out*]]]
item ${mode}_${corner}_netlist [expr {$scan_flops > 0 && $mbist_cells > 0 && $scan_ports == 32}] \
  "$scan_flops scan flops, $mbist_cells MBIST controller cells, $scan_ports scan ports"

# CLOCKS
# As chip integration reads the views, with the kit's own libraries: every register, macro and
# clock gate clock pin takes a rising clock edge from the delivered SDC.
lassign [unclocked_clock_pins] clock_pins unclocked tied
item ${mode}_${corner}_unclocked [expr {[llength $clock_pins] > 0 && [llength $unclocked] == 0}] \
  "[llength $clock_pins] register, macro and gate clock pins, [llength $unclocked] with no rising clock edge\
    ([some $unclocked]), [llength $tied] spare clock pins tied"

# SLACK AGAINST SIGN-OFF
set file [open $report_file]
set figures [dict get [json::json2dict [read $file]] figures]
close $file
foreach {check path_delay} {setup max hold min} {
  set key ${check}_slack_${mode}_${kit_corner}_ns
  set worst ""
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end [get_full_name [get_property $path_end endpoint]]
    }
  }
  if {$worst eq "" || ![dict exists $figures $key]} {
    item ${mode}_${corner}_$check 0 "no timed path, or no figure $key in $report_file"
    continue
  }
  set signoff_slack [expr {1000.0 * [dict get $figures $key]}]
  set difference [expr {$worst - $signoff_slack}]
  item ${mode}_${corner}_$check [expr {abs($difference) <= $tolerance}] \
    [format "%+.2f ps at %s, sign-off %+.2f ps, difference %+.2f (at most %.1f)" \
      $worst $worst_end $signoff_slack $difference $tolerance]
}

finish view_timing

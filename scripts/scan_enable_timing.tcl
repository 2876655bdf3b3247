set constraints [file join [file dirname [info script]] .. constraints]

set database [expr {[info exists ::env(SCAN_TIMING_DATABASE)] ? $::env(SCAN_TIMING_DATABASE) : "$::env(RESULTS_DIR)/3_place.odb"}]
set report_file [expr {[info exists ::env(SCAN_TIMING_REPORT)] ? $::env(SCAN_TIMING_REPORT) : "$::env(REPORTS_DIR)/scan_enable_timing.rpt"}]

# CORNERS
# The fast view of each standard-cell library sits beside the slow one. The macros have
# one typical view, used at both corners.
define_corners ss ff
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
  set fast [string map {_SS_ _FF_} $lib]
  if {$fast eq $lib || ![file exists $fast]} {
    error "scan enable timing: no fast view beside $lib"
  }
  read_liberty -corner ff $fast
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty -corner ss $lib
  read_liberty -corner ff $lib
}
read_db $database

# CONSTRAINTS
# Clocks and environment as in every mode. test_mode is held, scan_en is left free.
source $constraints/clocks.sdc
source $constraints/test_clock.sdc
source $constraints/environment.sdc
set_case_analysis 1 [get_ports test_mode]

# The tester changes scan_en only while tck is low, so it is launched from the falling
# edge, at the earliest right at the edge and at the latest after the specification's 40 %
# of the test period. The chip holds core_clk and axi_aclk low meanwhile, which timing
# cannot express, so only test_clk is judged here.
set test_period [get_property [get_clocks test_clk] period]
set scan_en_delay [expr {[info exists ::env(SCAN_EN_DELAY)] ? $::env(SCAN_EN_DELAY) : 0.4 * $test_period}]
set_input_delay -clock test_clk -clock_fall -max $scan_en_delay [get_ports scan_en]
set_input_delay -clock test_clk -clock_fall -min 0 [get_ports scan_en]
set_clock_groups -asynchronous -group {core_clk axi_clk} -group {test_clk}

# PARASITICS AND CLOCKS
# A routed layout brings its own parasitics (a SPEF for each corner, or extracted here from
# its wires), and before routing they are estimated from the placement. Clocks are ideal until the tree is built.
if {[info exists ::env(SCAN_TIMING_SPEF_SS)]} {
  read_spef -corner ss $::env(SCAN_TIMING_SPEF_SS)
  read_spef -corner ff $::env(SCAN_TIMING_SPEF_FF)
} elseif {[info exists ::env(SCAN_TIMING_EXTRACT)]} {
  extract_parasitics -ext_model_file $::env(SCAN_TIMING_EXTRACT)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
if {![info exists ::env(SCAN_TIMING_CLOCKS)] || $::env(SCAN_TIMING_CLOCKS) ne "ideal"} {
  set_propagated_clock [all_clocks]
}

# ENDPOINTS
set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
set enable_pins [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
set mux_cells [get_cells -filter "ref_name =~ AND2*" *clock_mux*]
set select_pins [get_pins -of_objects $mux_cells -filter "lib_pin_name == B"]
# Every clock gate, the macros' too, takes scan_en as its test enable. The register gates'
# clocks arrive ahead of their registers'.
set gate_cells [get_cells -filter "ref_name =~ ICG*" *]
set gate_pins [get_pins -of_objects $gate_cells -filter "lib_pin_name == SE"]
if {[llength $enable_pins] == 0 || [llength $select_pins] == 0 || [llength $gate_pins] == 0} {
  error "scan enable timing: [llength $enable_pins] scan-enable pins, [llength $select_pins] clock-mux selects,\
    [llength $gate_pins] clock-gate test enables"
}

# CHECKS
file delete $report_file
set summary [list [format "%-22s %-6s %-5s %10s %10s" endpoints corner check paths "slack ps"]]
set failures {}
foreach {group pins} [list "clock-mux selects" $select_pins "scan-enable pins" $enable_pins \
                           "clock-gate test enables" $gate_pins] {
  foreach corner {ss ff} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $delay \
        -corner $corner -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set worst {}
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq {}} {
        lappend failures "$group, $corner $check: no timed path"
        continue
      }
      lappend summary [format "%-22s %-6s %-5s %10d %10.1f" $group $corner $check [llength $paths] $worst]
      if {$worst < 0} {
        lappend failures [format "%s, %s %s: slack %.1f ps" $group $corner $check $worst]
      }
      report_checks -from [get_ports scan_en] -to $pins -path_delay $delay -corner $corner \
        -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report_file
    }
  }
}
set report [open $report_file a]
puts $report [join $summary \n]
close $report
puts [join $summary \n]

foreach failure $failures {
  puts "FAIL scan_enable_timing: $failure"
}
if {[llength $failures] > 0} {
  puts "paths in $report_file"
  exit 1
}
puts "PASS scan_enable_timing"

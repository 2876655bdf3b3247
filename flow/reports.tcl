# Pins of the clock networks from each clock port: buffers, inverters, gates and muxes
# are followed, registers and macros end the walk.
proc clock_network_pins {} {
  set block [ord::get_db_block]
  set pins {}
  set seen {}
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
      }
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        lappend pins $name
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend pins $name
      set master_name [$master getName]
      if {[$master isBlock] || ([$master findMTerm CLK] ne "NULL" && ![string match ICG* $master_name])} {
        continue
      }
      # Only the clock input of a clock gate passes the clock on.
      if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Worst slew over the clock network pins, as {slew pin}
proc worst_clock_slew {} {
  set worst 0.0
  set worst_pin none
  foreach name [clock_network_pins] {
    set pin [get_pins $name]
    foreach property {actual_rise_transition_max actual_fall_transition_max} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
  return [list $worst $worst_pin]
}

# Worst slack, total negative slack and failing endpoints of one corner, as {wns tns count}
proc corner_slack {corner path_delay} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set count 0
  foreach path_end [find_timing_paths -path_delay $path_delay -scenes $corner -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path_end slack]}]
    incr count
  }
  return [list $worst $total $count]
}

# Summary of a stage: cells, utilization, SLVT share, slack at each corner and the clock trees.
# The clock latency and skew reports go to their own files.
proc stage_summary {stage} {
  set reports $::env(REPORTS_DIR)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set cells 0
  set slvt_cells 0
  set buffers 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      incr buffers
    }
  }

  set lines {}
  lappend lines [format "cells (no taps or fill)  %d" $cells]
  lappend lines [format "buffers                  %d" $buffers]
  lappend lines [format "cell area, taps in       %.0f um2" $cell_area]
  lappend lines [format "core utilization         %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  lappend lines [format "SLVT share of cells      %.1f %%" [expr {100.0 * $slvt_cells / $cells}]]
  foreach corner {slow fast} {
    foreach {path_delay check} {max setup min hold} {
      lassign [corner_slack $corner $path_delay] worst total count
      lappend lines [format "%-5s %-5s WNS %8.1f ps  TNS %10.1f ps  %6d failing ends" \
        $check $corner $worst $total $count]
    }
  }
  lassign [worst_clock_slew] slew pin
  lappend lines [format "worst clock slew         %.1f ps at %s" $slew $pin]

  foreach corner {slow fast} {
    set file $reports/${stage}_clocks_$corner.rpt
    report_clock_latency -corner $corner -digits 1 > $file
    report_clock_skew -setup -corner $corner -digits 1 >> $file
    report_clock_skew -hold -corner $corner -digits 1 >> $file
  }

  set file [open $reports/${stage}_summary.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# Path reports of a stage
proc stage_paths {stage} {
  set reports $::env(REPORTS_DIR)
  report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}

# Markers in a violation report of the router, none where there is no report
proc marker_count {path} {
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

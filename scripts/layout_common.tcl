set ::check_results {}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A DEF with the kit's LEFs, or a Verilog netlist linked without placement
proc read_layout {path} {
  set platform [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
  if {![file exists $path]} {
    error "no layout at $path"
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $path
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

proc box_width {box} {
  expr {double([$box xMax] - [$box xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_height {box} {
  expr {double([$box yMax] - [$box yMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# The die edge that a pin shape touches
proc edge_of {shape die} {
  if {[$shape xMin] <= [$die xMin]} { return west }
  if {[$shape xMax] >= [$die xMax]} { return east }
  if {[$shape yMin] <= [$die yMin]} { return south }
  if {[$shape yMax] >= [$die yMax]} { return north }
  return inside
}

proc is_repeater {master_name} {
  regexp {^(BUF|INV|HB)\w*_ASAP7} $master_name
}

# The port that drives a pin through buffers and inverters, or an empty string
proc enable_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$iterm eq "NULL"} { return "" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "" || ![is_repeater [[[$driver getInst] getMaster] getName]]} { return "" }
    set iterm [[$driver getInst] findITerm A]
  }
  return ""
}

# The next element of a chain after a net: a scan flop's SI, a lockup latch's D, or the chain's
# scan_out port, the nearest one through repeaters, which repair may have strung out. A flop
# kept out of the chains takes its D net on SI too, so such an SI is taken only if no other is.
proc chain_step {net end} {
  set waiting [list $net]
  set seen {}
  set doubtful ""
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen [$net getId]] || [dict size $seen] > 256} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $end} { return [list end {}] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF} $master_name] && $pin eq "SI"} {
        if {[[$inst findITerm D] getNet] ne $net} { return [list flop $inst] }
        if {$doubtful eq ""} { set doubtful $inst }
      } elseif {[regexp {^D[HL]L} $master_name] && $pin eq "D"} {
        return [list latch $inst]
      } elseif {[is_repeater $master_name] && $pin eq "A" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend waiting [[$inst findITerm Y] getNet]
      }
    }
  }
  if {$doubtful ne ""} { return [list flop $doubtful] }
  return ""
}

# Scan flops from scan_in[index] to scan_out[index], or -1 where the chain is open
proc chain_length {block index} {
  set start [$block findBTerm "scan_in\[$index\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} { return -1 }
  set end "scan_out\[$index\]"
  set net [$start getNet]
  set length 0
  set seen {}
  while {$net ne "NULL"} {
    set step [chain_step $net $end]
    if {$step eq ""} { return -1 }
    lassign $step kind inst
    if {$kind eq "end"} { return $length }
    if {[dict exists $seen [$inst getName]]} { return -1 }
    dict set seen [$inst getName] 1
    if {$kind eq "flop"} { incr length }
    set net [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
  }
  return -1
}

# A few names of a list, for a report line
proc some {names {count 3}} {
  if {![llength $names]} { return "none" }
  set shown [lrange $names 0 [expr {$count - 1}]]
  if {[llength $names] > $count} { lappend shown "and [expr {[llength $names] - $count}] more" }
  join $shown ", "
}

# RESULTS
# Each check prints a line an item. A failed item that signoff/pending lists under the key
# CHECK_ITEM is open, and does not fail the run.
proc item {name passed text} {
  lappend ::check_results [list $name $passed $text]
}

proc finish {check} {
  set listed {}
  set pending [env_or PENDING signoff/pending]
  if {[file exists $pending]} {
    set file [open $pending]
    while {[gets $file line] >= 0} {
      set key [lindex [split [string trim $line]] 0]
      if {$key ne "" && ![string match #* $key] && [string first : $key] < 0} {
        dict set listed $key 1
      }
    }
    close $file
  }
  set passed 0
  set failed 0
  set open 0
  foreach result $::check_results {
    lassign $result name ok text
    set key ${check}_$name
    if {$ok && [dict exists $listed $key]} {
      set word FAIL
      set text "$text; it passes, so its row in signoff/pending must go"
      incr failed
    } elseif {$ok} {
      set word PASS
      incr passed
    } elseif {[dict exists $listed $key]} {
      set word OPEN
      incr open
    } else {
      set word FAIL
      incr failed
    }
    puts [format "%-5s %-24s %s" $word $key $text]
  }
  puts "$check: $passed passed, $failed failed, $open open"
  exit [expr {$failed > 0}]
}

# Register, macro and clock gate clock pins without a rising clock edge, as {pins unclocked
# tied}. A spare cell's clock pin (instance spare_*) driven by a tie cell is counted apart.
proc unclocked_clock_pins {} {
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
  set pins [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $gates -filter "lib_pin_name == CLK"]]
  set unclocked {}
  set tied {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[llength [get_property $pin clocks]] && [string is double -strict $arrival] && abs($arrival) < 1e9} {
      continue
    }
    set tie 0
    if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
          set tie 1
        }
      }
    }
    if {$tie} {
      lappend tied [get_full_name $pin]
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }
  list $pins $unclocked $tied
}

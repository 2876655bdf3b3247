set scan_clock_ports {core_clk core axi_aclk axi tck test}

# Clock ports behind a net, each as {port inverted}
proc scan_clock_roots {net} {
  global scan_clock_ports scan_root_memo
  set key [$net getId]
  if {[info exists scan_root_memo($key)]} {
    return $scan_root_memo($key)
  }
  set scan_root_memo($key) {}

  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [dict exists $scan_clock_ports [$bterm getName]]} {
      lappend roots [list [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master findMTerm CLK] ne "NULL"} {
      # A register output is never a clock here. A clock gate passes its CLK input.
      if {![string match ICG* $master_name]} {
        continue
      }
      set inputs [list [$inst findITerm CLK]]
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
    }
    set inverting [regexp {^(INV|CKINV|NAND|NOR|AOI|OAI|XNOR)} $master_name]
    foreach input $inputs {
      set input_net [$input getNet]
      if {$input_net eq "NULL"} {
        continue
      }
      foreach root [scan_clock_roots $input_net] {
        lassign $root port inverted
        lappend roots [list $port [expr {$inverted ^ $inverting}]]
      }
    }
  }
  set roots [lsort -unique $roots]
  set scan_root_memo($key) $roots
  return $roots
}

# Domain (core, axi or test) and capture edge (rise or fall) of a register, from the clock
# ports behind its CLK pin. tck reaches every register behind a root clock mux too, so a
# functional clock found beside it names the domain.
proc scan_clock_domain {inst} {
  global scan_clock_ports
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "scan clocks: [$inst getName] has no clock"
  }
  set roots [scan_clock_roots [$clock_pin getNet]]
  set functional {}
  set test {}
  foreach root $roots {
    if {[lindex $root 0] eq "tck"} {
      lappend test $root
    } else {
      lappend functional $root
    }
  }
  set found [expr {[llength $functional] > 0 ? $functional : $test}]
  if {[llength $found] != 1} {
    error "scan clocks: [$inst getName] is reached from [expr {$roots eq {} ? "no clock port" : $roots}]"
  }
  lassign [lindex $found 0] port inverted
  set falling [string match {SDFL*} [[$inst getMaster] getName]]
  return [list [dict get $scan_clock_ports $port] [expr {$inverted ^ $falling ? "fall" : "rise"}]]
}

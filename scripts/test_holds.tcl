# TEST CONTROL HOLDS
# The kit's clock gates carry when conditions on their CLK to GCLK arcs, and OpenSTA passes no
# rising edge through a gate whose SE is held at 1, so every register and macro behind it goes
# unclocked. A mode's constant on scan_en or test_mode is therefore put on the loads of the
# port's repeater tree instead of the port, on every load but the gate SE pins that it would
# hold at 1. Those stay free, which keeps the gate open in the analysis as the constant does in
# the circuit. The constant is placed before the SDC's port budgets read the clock arrivals. A
# gate whose SE the port reaches through other logic keeps the constant, and the clock checks
# then count its registers as unclocked.
set test_hold_ports {scan_en test_mode}

# {gate enables, {pin value}...} for the loads that a driver pin reaches, the gate SE pins held
# at 1 left out. A repeater whose tree reaches no such pin takes the constant at its input.
proc test_hold_loads {driver value} {
  set enables 0
  set holds {}
  set loads {}
  set connected [$driver connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_load]} {
      lappend loads $pin
    }
  }
  $connected finish
  foreach pin $loads {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$value == 1 && [string match ICG* $master] && [get_property $pin lib_pin_name] eq "SE"} {
      incr enables
      continue
    }
    if {[regexp {^(BUF|INV|HB)\w*_ASAP7} $master]} {
      set inverted [string match INV* $master]
      lassign [test_hold_loads [get_pins -of_objects $cell -filter "direction == output"] \
        [expr {$inverted ? !$value : $value}]] below below_holds
      if {$below > 0} {
        incr enables $below
        lappend holds {*}$below_holds
        continue
      }
    }
    lappend holds [list $pin $value]
  }
  return [list $enables $holds]
}

# set_case_analysis while a mode's SDC is read
proc set_case_analysis_held {value objects} {
  set bits {0 0 zero 0 1 1 one 1}
  set value_bit [expr {[dict exists $bits $value] ? [dict get $bits $value] : ""}]
  set rest {}
  foreach object $objects {
    if {$value_bit eq "" || ![sta::is_object $object] || [sta::object_type $object] ne "Port"
        || [get_name $object] ni $::test_hold_ports} {
      lappend rest $object
      continue
    }
    lassign [test_hold_loads [sta::get_port_pin $object] $value_bit] enables holds
    if {$enables == 0} {
      lappend rest $object
      continue
    }
    foreach hold $holds {
      set_case_analysis_of_sdc [lindex $hold 1] [lindex $hold 0]
    }
    dict set ::test_holds [get_name $object] [list $value_bit $enables [llength $holds]]
  }
  if {[llength $rest]} {
    set_case_analysis_of_sdc $value $rest
  }
}

# A mode's SDC with the holds. A port that has left its constant for its loads takes the
# budget of the mode's other test inputs, 40% of the test period from the rising edge of
# test_clk at the register nearest its mean arrival, so that no path from it goes
# unconstrained. The port is static in the mode, so scan_en does not take its falling-edge
# budget of the other modes. Where the gates run on a functional clock (test_mode in capture),
# the port also gets the bound of one test period that scan_in has there, which overrides the
# crossing bound of one core period. TEST_HOLDS=off reads the SDC as it is.
proc read_mode_sdc {path} {
  set ::test_holds {}
  if {[info exists ::env(TEST_HOLDS)] && $::env(TEST_HOLDS) eq "off"} {
    read_sdc $path
    return
  }
  rename set_case_analysis set_case_analysis_of_sdc
  rename set_case_analysis_held set_case_analysis
  try {
    read_sdc $path
  } finally {
    rename set_case_analysis set_case_analysis_held
    rename set_case_analysis_of_sdc set_case_analysis
  }
  if {![dict size $::test_holds]} {
    return
  }
  set test [at_mean_arrival test_clk]
  set period [get_property [get_clocks test_clk] period]
  set functional [lsearch -all -inline -not -exact [lmap clock [all_clocks] {get_name $clock}] test_clk]
  dict for {port hold} $::test_holds {
    set_input_delay {*}$test -max [expr {0.4 * $period}] [get_ports $port]
    set_input_delay {*}$test -min 0 [get_ports $port]
    if {[llength $functional]} {
      set_max_delay $period -ignore_clock_latency -from [get_ports $port] -to [get_clocks $functional]
    }
    lassign $hold value enables loads
    puts "test holds: $port at $value on $loads loads of its tree, $enables gate enables left free"
  }
}

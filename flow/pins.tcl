set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc ports_like {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc track_snap {layer_name along coordinate} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set tracks [expr {$along eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set dbu [$block getDbUnitsPerMicron]
  set index [expr {round(($coordinate * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

# Pins are spread evenly between low and high along one edge, in the order given,
# taking the edge's layers in turn.
proc spread_pins {names edge low high} {
  global die_width die_height pin_layers_we pin_layers_ns
  set count [llength $names]
  if {$count == 0} {
    error "pins: nothing to place on the $edge edge"
  }
  set layers [expr {$edge in {west east} ? $pin_layers_we : $pin_layers_ns}]
  set step [expr {($high - $low) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 [track_snap $layer y $along]] }
      east  { set location [list $die_width [track_snap $layer y $along]] }
      south { set location [list [track_snap $layer x $along] 0] }
      north { set location [list [track_snap $layer x $along] $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# CORRIDOR
# Kept on the block for placement of the through-bus stages.
lassign [[odb::dbStringProperty_find $block band_box] getValue] - band_bottom - band_top
lassign [[odb::dbStringProperty_find $block weight_box] getValue] weight_left - weight_right
set band_centre [expr {($band_bottom + $band_top) / 2.0}]
set thru_low  [expr {$band_centre - $thru_pin_span / 2.0}]
set thru_high [expr {$band_centre + $thru_pin_span / 2.0}]
odb::dbStringProperty_create $block corridor_box [list 0 $thru_low $die_width $thru_high]

# WEST
# Through-bus entry over the band, ADC below it towards the trace macros.
spread_pins [ports_like thru_in_data* thru_in_valid] west $thru_low $thru_high
spread_pins [ports_like adc_data* adc_valid] west [expr {$thru_low - $adc_pin_span}] $thru_low

# EAST
# Exit bits face their entry bits, readout and trigger above them beside the array.
spread_pins [ports_like thru_out_data* thru_out_valid] east $thru_low $thru_high
spread_pins [ports_like trig_* ro_*] east $thru_high [expr {$thru_high + $readout_pin_span}]

# NORTH
# Both functional clocks and their resets enter between the weight macros and the array,
# beside the root muxes, the rest of AXI over the weights.
set clock_x [expr {$weight_right + $array_gap / 2.0}]
set clock_ports {axi_aresetn axi_aclk core_clk core_rst_n}
spread_pins $clock_ports north [expr {$clock_x - 4.0}] [expr {$clock_x + 4.0}]
spread_pins [lsearch -all -inline -not -regexp [ports_like axi_*] {^axi_a(clk|resetn)$}] north \
  $weight_left $weight_right

# SOUTH
# Chain ends spread over the whole edge, TAP and mode pins in the middle.
set chain_ends {}
foreach in [ports_like scan_in*] out [ports_like scan_out*] {
  lappend chain_ends $in $out
}
set half [expr {[llength $chain_ends] / 2}]
set south [concat [lrange $chain_ends 0 [expr {$half - 1}]] \
  [ports_like tck tms tdi tdo trst_n test_mode scan_en] [lrange $chain_ends $half end]]
spread_pins $south south $test_pin_margin [expr {$die_width - $test_pin_margin}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: no place for [join $unplaced]"
}

set script_dir [file dirname [info script]]
source $script_dir/layout_common.tcl

set def_file [env_or DEF build/kiewa_trg/final.def]
set power_file $::env(IR_POWER)
set output_dir $::env(IR_OUT)
set supply_volts [env_or IR_VOLTS 0.7]
set macro_mw [env_or IR_MACRO_MW ""]
file mkdir $output_dir

proc stop {message} {
  puts "FAIL mode_ir: $message"
  exit 1
}

# IR_NETS picks the rails, so that make can solve each in a session of its own.
set nets [env_or IR_NETS {VDD VSS}]
foreach net $nets {
  if {$net ni {VDD VSS}} {
    stop "no rail $net"
  }
}

# No Liberty is read, so that the solver takes the power of each instance from the table alone.
read_layout $def_file
set block [ord::get_db_block]

# GRID RESISTANCE
# Without Liberty the session has no units for set_layer_rc. So the platform's values, in kOhm
# per um and per cut, go onto the technology layers as ohms per square and per cut. The platform
# gives M8 and M9 none, and they take the kit's extraction rules.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set layer_kohm [dict create M8 8.4e-3 M9 8.9e-3]
set rc_file [open [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]/setRC.tcl]
while {[gets $rc_file line] >= 0} {
  if {[regexp {^set_layer_rc -(?:layer|via) (\S+) -resistance (\S+)} $line -> name kohm]} {
    dict set layer_kohm $name $kohm
  }
}
close $rc_file
dict for {name kohm} $layer_kohm {
  set layer [$tech findLayer $name]
  if {[$layer getType] eq "ROUTING"} {
    $layer setResistance [expr {$kohm * 1000.0 * [$layer getWidth] / $dbu}]
  } else {
    $layer setResistance [expr {$kohm * 1000.0}]
  }
}

# A sheet table (IR_SHEETS: layer and ohms per square or per cut on each line) replaces them,
# for a drop read with the sign-off analysis's resistances.
if {[env_or IR_SHEETS ""] ne ""} {
  set sheet_file [open $::env(IR_SHEETS)]
  set sheets 0
  while {[gets $sheet_file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+([0-9.eE+-]+)\s*$} $line -> name ohms]} {
      stop "unread line in $::env(IR_SHEETS): $line"
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      stop "no layer $name in the technology"
    }
    $layer setResistance $ohms
    incr sheets
  }
  close $sheet_file
  puts "mode_ir: $sheets layer and cut resistances from $::env(IR_SHEETS)"
}

# INSTANCE POWER
set table [open $power_file]
gets $table
set watts [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $table

# A macro given here takes this power in place of its Liberty's.
set replaced [dict create]
foreach entry $macro_mw {
  lassign [split $entry =] master milliwatts
  dict set replaced $master [expr {$milliwatts / 1000.0}]
}

set total 0.0
set macro_total 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $replaced $master]} {
    set power [dict get $replaced $master]
    set macro_total [expr {$macro_total + $power}]
  } elseif {[dict exists $watts $name]} {
    set power [dict get $watts $name]
  } else {
    # Taps and fill have only their supply pins, and no power of their own.
    if {[[$inst getMaster] getMTermCount] > 2} {
      lappend unknown $name
    }
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total [expr {$total + $power}]
}
if {[llength $unknown]} {
  stop "no power for [llength $unknown] instances ([some $unknown])"
}
foreach master [dict keys $replaced] {
  if {![llength [get_cells -quiet -filter "ref_name == $master" *]]} {
    stop "no instance of $master"
  }
}
puts [format "POWER %.3f mW, of which %.3f mW macros given" [expr {$total * 1e3}] [expr {$macro_total * 1e3}]]

# FEED POINTS AND DROP
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net $nets {
  analyze_power_grid -net $net -vsrc $output_dir/$net.loc -voltage_file $output_dir/$net.voltage.csv
}
puts "mode_ir: $output_dir"

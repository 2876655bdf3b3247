# METAL-ONLY ECO ON THE RELEASED LAYOUT
# A change list rewires spare cells that the layout already holds, and only the nets that it
# touches are routed again. No cell is placed, moved, resized or added, so every base layer
# stays as released and only metal and via masks change.
#
# The change list is plain text, one statement a line, with comments from # to the end of
# the line. Names are the database's, with or without the backslashes before brackets.
# Synthesis and layout number their own nets and cells afresh on every new base (_012345_,
# net12345, hold12345, clknet_*), so a list names registers, ports and spare types only, and
# finds the rest with the queries 'net ... after', 'net ... root of', 'loads' and 'cell'.
#   use NAME TYPE near INSTANCE         the nearest free spare of TYPE (a master such as
#                                       INVx1_ASAP7_75t_R or INVx1, or a function such as INV,
#                                       NAND2, SDFH, ICG) to INSTANCE, called NAME on later lines
#   cell NAME TYPE on NET               the one cell of TYPE with an input on NET or behind the
#                                       buffers that NET drives, called NAME on later lines
#   net NAME                            a new net
#   net NAME of INSTANCE/PIN            the net that is on that pin now, called NAME on later lines
#   net NAME after INSTANCE/PIN         the net that carries the functional loads of that output
#                                       pin, past the hold and slew buffers between them; fails
#                                       unless one net carries them all
#   net NAME root of INSTANCE/PIN       the net after the root buffer of the clock tree on that
#                                       clock pin, found up the tree through its buffers and
#                                       clock gates
#   loads NAME of NET                   the functional loads of NET as a group: every cell input
#                                       on it but the chain loads (SI of a scan flop, D of a
#                                       lockup latch) and the buffers that lead to chain loads
#                                       only; 'disconnect' and 'connect' take NAME in place of
#                                       INSTANCE/PIN and act on each pin (ports stay on NET)
#   disconnect INSTANCE/PIN             takes the pin off its net
#   disconnect INSTANCE/PIN from NET    the same, and fails unless the pin is on NET
#   connect INSTANCE/PIN NET            puts the pin on NET (a NAME from above or a net of the
#                                       database); a spare's input leaves its tie net by itself,
#                                       any other connected pin must be disconnected first, and a
#                                       clock pin takes 'clock' instead
#   clock INSTANCE/PIN NET              joins the clock pin of a used spare (CLK of a flop or an
#                                       ICG) to NET, a leaf net of a clock tree: driven by a tree
#                                       buffer (clkbuf_*) and on the clock pin of a register already
#   scan INSTANCE after ELEMENT         stitches the used spare scan flop INSTANCE into the chain
#                                       after ELEMENT, a scan flop (chain output QN) or a lockup
#                                       latch (scan_lockup_*, chain output Q). The chain runs from
#                                       that output through any buffers to one chain load (SI of a
#                                       scan flop, D of a lockup latch or a scan_out port);
#                                       INSTANCE/SI takes the net that the load is on, and the load
#                                       moves to INSTANCE/QN (a scan_out port keeps its net, which
#                                       QN takes over).
#   rename INSTANCE NEWNAME             gives a used spare the name of its RTL register; later
#                                       lines may use either name
# Statements run in order. A spare is free while every input is on a spare tie net
# (spare_<cluster>_low) and no output is connected. After the edits every used spare flop must
# have D, SI and CLK off the tie nets and SE on the scan-enable tree, that is on a net that
# reaches the SE pin of a scan flop of the design.
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set eco_name $::env(ECO_NAME)
set eco_list $::env(ECO_LIST)
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$::env(RESULTS_DIR)/final.odb"}]
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco/$eco_name"}]
set ::env(REPORTS_DIR) $eco_dir/reports
set reports $::env(REPORTS_DIR)
file mkdir $eco_dir $reports

proc eco_fail {message} {
  puts "FAIL metal_eco $message"
  exit 1
}

# CHANGE LIST
# Read and checked for form before the database is loaded.
set statements {}
set file [open $eco_list]
set number 0
foreach line [split [read $file] \n] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {[llength $words] == 0} {
    continue
  }
  set where "$eco_list line $number"
  set count [llength $words]
  switch -- [lindex $words 0] {
    use {
      set valid [expr {$count == 5 && [lindex $words 3] eq "near"}]
      set form "use NAME TYPE near INSTANCE"
    }
    cell {
      set valid [expr {$count == 5 && [lindex $words 3] eq "on"}]
      set form "cell NAME TYPE on NET"
    }
    net {
      set valid [expr {$count == 2 || ($count == 4 && [lindex $words 2] in {of after}) ||
        ($count == 5 && [lrange $words 2 3] eq {root of})}]
      set form "net NAME, or net NAME of|after|root of INSTANCE/PIN"
    }
    loads {
      set valid [expr {$count == 4 && [lindex $words 2] eq "of"}]
      set form "loads NAME of NET"
    }
    disconnect {
      set valid [expr {$count == 2 || ($count == 4 && [lindex $words 2] eq "from")}]
      set form "disconnect INSTANCE/PIN, or disconnect INSTANCE/PIN from NET"
    }
    connect {
      set valid [expr {$count == 3}]
      set form "connect INSTANCE/PIN NET"
    }
    clock {
      set valid [expr {$count == 3}]
      set form "clock INSTANCE/PIN NET"
    }
    scan {
      set valid [expr {$count == 4 && [lindex $words 2] eq "after"}]
      set form "scan INSTANCE after ELEMENT"
    }
    rename {
      set valid [expr {$count == 3}]
      set form "rename INSTANCE NEWNAME"
    }
    default {
      eco_fail "$where: unknown statement '[lindex $words 0]'"
    }
  }
  if {!$valid} {
    eco_fail "$where: expected '$form'"
  }
  lappend statements [list $where {*}$words]
}
close $file
if {[llength $statements] == 0} {
  eco_fail "$eco_list: no statement"
}

# DESIGN
set library_corners {slow LIB_FILES fast FAST_LIB_FILES}
source $flow_dir/libraries.tcl
source $flow_dir/reports.tcl

read_db $eco_input
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_max_transition -clock_path $clock_slew [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives the bump mesh layers no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set rules $::env(PLATFORM_DIR)/$extraction_rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING BEFORE THE CHANGE
extract_parasitics -for_timing -ext_model_file $rules
stage_summary eco_${eco_name}_before

# STATE BEFORE THE CHANGE
# Every instance with its master, place and orientation, and every signal net's wire as
# the router's encoding, to count afterwards what moved and which wires changed.
proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc wire_codes {} {
  set codes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    set code {}
    if {$wire ne "NULL"} {
      set length [$wire count]
      for {set index 0} {$index < $length} {incr index} {
        lappend code [$wire getOpcode $index] [$wire getData $index]
      }
    }
    dict set codes [$net getName] $code
  }
  return $codes
}

set places_before [instance_places]
set wires_before [wire_codes]

# SPARES
proc is_tie_net {net} {
  return [expr {$net ne "NULL" && [string match spare_*_low [$net getName]]}]
}

proc is_free_spare {inst} {
  if {![string match spare_* [$inst getName]] || [string match spare_*_tie [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# A master answers to its own name, to its name without the library suffix (INVx1) and to
# its function without the drive strength (INV).
proc master_types {master_name} {
  set short [regsub {_ASAP7_.*$} $master_name ""]
  set function [regsub {x[0-9p]+$} $short ""]
  return [lsort -unique [list [string toupper $master_name] [string toupper $short] [string toupper $function]]]
}

set free_spares {}
foreach inst [$block getInsts] {
  if {[is_free_spare $inst]} {
    lappend free_spares $inst
  }
}
puts "metal_eco: [llength $free_spares] free spares in $eco_input"

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# NAMES
set cells {}
set nets {}
set used {}
set spare_of {}
set former_names {}
set groups {}
set queries {}

proc find_instance {name} {
  global cells former_names block
  if {[dict exists $cells $name]} {
    return [dict get $cells $name]
  }
  if {[dict exists $former_names $name]} {
    return [dict get $former_names $name]
  }
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

proc find_net {name} {
  global nets block
  if {[dict exists $nets $name]} {
    return [dict get $nets $name]
  }
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc find_pin {where text} {
  if {![regexp {^(.+)/([^/]+)$} $text - inst_name pin_name]} {
    eco_fail "$where: '$text' is not INSTANCE/PIN"
  }
  set inst [find_instance $inst_name]
  if {$inst eq "NULL"} {
    eco_fail "$where: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set master [$inst getMaster]
  if {$iterm eq "NULL"} {
    set pins [lmap mterm [$master getMTerms] {$mterm getName}]
    eco_fail "$where: [$inst getName] ([$master getName]) has no pin $pin_name, only [join [lsort $pins] {, }]"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    eco_fail "$where: [$inst getName]/$pin_name is a supply pin"
  }
  return $iterm
}

proc found_by_query {name text} {
  global queries
  lappend queries [list $name $text]
  puts "metal_eco: $name is $text"
}

# A group of 'loads', or one INSTANCE/PIN
proc find_pins {where text} {
  global groups
  if {[dict exists $groups $text]} {
    return [dict get $groups $text]
  }
  return [list [find_pin $where $text]]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc check_new_name {where name} {
  global cells nets groups block
  if {[dict exists $cells $name] || [dict exists $nets $name] || [dict exists $groups $name]} {
    eco_fail "$where: $name is named twice"
  }
  if {[$block findInst $name] ne "NULL"} {
    eco_fail "$where: $name is an instance of the design already"
  }
}

# Drivers of a net: output pins of cells and the design's input ports
proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [$bterm getName]
    }
  }
  return $drivers
}

# CELL ROLES
proc is_clock_pin {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  foreach pin {SI SE QN} {
    if {[$master findMTerm $pin] eq "NULL"} {
      return 0
    }
  }
  return 1
}

proc is_lockup_latch {inst} {
  set master [$inst getMaster]
  return [expr {[string match scan_lockup_* [$inst getName]] && [$master findMTerm D] ne "NULL" &&
    [$master findMTerm Q] ne "NULL"}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)[0-9x]} [[$inst getMaster] getName]]
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc is_chain_load {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  return [expr {($pin eq "SI" && [is_scan_flop $inst]) || ($pin eq "D" && [is_lockup_latch $inst])}]
}

# Chain loads of a net, through the hold, slew and port buffers between two chain elements.
# Returns the loads (pin ITERM or port BTERM) and the buffers passed. Functional loads on the
# way are passed by.
proc chain_loads {net} {
  set loads {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_chain_load $iterm]} {
        lappend loads [list pin $iterm]
      } elseif {[is_buffer $inst]} {
        lappend buffers [$inst getName]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [list port $bterm]
      }
    }
  }
  return [list $loads $buffers]
}

proc load_name {load} {
  lassign $load kind object
  return [expr {$kind eq "pin" ? [pin_name $object] : "port [$object getName]"}]
}

# Functional loads of a net, past its hold and slew buffers: cell inputs other than buffers
# and chain loads, and output ports other than scan_out. Returns each load with its net.
proc functional_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_chain_load $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_buffer $inst]} {
        lappend loads [list [pin_name $iterm] $net]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
        lappend loads [list "port [$bterm getName]" $net]
      }
    }
  }
  return $loads
}

# Cells with an input on a net or behind the buffers that it drives
proc cells_on {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst ni $found} {
        lappend found $inst
      }
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# The root of a clock net: drivers are followed up through buffers, inverters and clock
# gates to the clock mux output or the port. Returns the root, the gates passed and the net
# after the highest clock-tree buffer (clkbuf_*) on the way.
proc clock_root {net} {
  set gates {}
  set tree_root NULL
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [list [expr {[llength $ports] ? "port [lindex $ports 0]" : "undriven net [$net getName]"}] $gates \
        $tree_root]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_* [$inst getName]]} {
      set tree_root $net
    }
    if {[is_buffer $inst] || [string match INV* $master]} {
      set input [signal_input $inst]
    } elseif {[string match ICG* $master]} {
      lappend gates [$inst getName]
      set input [$inst findITerm CLK]
    } else {
      break
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list "[pin_name $driver] (net [$net getName])" $gates $tree_root]
}

# A used spare, by the name of its 'use' line or by its database name, old or new
proc used_spare {where name} {
  global spare_of
  set inst [find_instance $name]
  if {$inst eq "NULL"} {
    eco_fail "$where: no instance $name"
  }
  if {![dict exists $spare_of $inst]} {
    eco_fail "$where: [$inst getName] is not a used spare (a 'use' line takes one)"
  }
  return $inst
}

proc escaped_name {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

proc cell_distance {first second} {
  lassign [center $first] first_x first_y
  lassign [center $second] second_x second_y
  return [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
}

# A new chain net beside a stitched flop
proc new_chain_net {where} {
  global eco_name scan_stitches created block
  set name eco_${eco_name}_scan_[expr {[llength $scan_stitches] + 1}]
  if {[find_net $name] ne "NULL"} {
    eco_fail "$where: net $name exists already"
  }
  lappend created $name
  return [odb::dbNet_create $block $name]
}

# Spare gates and the tie nets are dont_touch in the release. The flag is lifted for the
# edits and set again after them.
set held {}
proc lift_dont_touch {args} {
  global held
  foreach object $args {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
}

# EDITS
# The incremental session of the global router follows every connection made or removed
# until it ends.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set touched {}
set created {}
set opened {}
set clock_joins {}
set scan_stitches {}
set renames {}
foreach statement $statements {
  set words [lassign $statement where keyword]
  switch -- $keyword {
    use {
      lassign $words name type - anchor_name
      check_new_name $where $name
      set anchor [find_instance $anchor_name]
      if {$anchor eq "NULL"} {
        eco_fail "$where: no instance $anchor_name"
      }
      lassign [center $anchor] anchor_x anchor_y
      set best NULL
      foreach spare $free_spares {
        if {[dict exists $used [$spare getName]]} {
          continue
        }
        if {[string toupper $type] ni [master_types [[$spare getMaster] getName]]} {
          continue
        }
        lassign [center $spare] x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $spare
          set best_distance $distance
        }
      }
      if {$best eq "NULL"} {
        set left {}
        foreach spare $free_spares {
          if {![dict exists $used [$spare getName]]} {
            dict incr left [regsub {_ASAP7_.*$} [[$spare getMaster] getName] ""]
          }
        }
        set inventory [join [lmap {master count} $left {format "%s %d" $master $count}] {, }]
        eco_fail "$where: no free spare of type $type is left (free: [expr {$inventory eq "" ? "none" : $inventory}])"
      }
      dict set cells $name $best
      dict set used [$best getName] [list $name $type [$anchor getName] $best_distance $best]
      dict set spare_of $best [$best getName]
    }
    cell {
      lassign $words name type - net_name
      check_new_name $where $name
      set net [find_net $net_name]
      if {$net eq "NULL"} {
        eco_fail "$where: no net $net_name"
      }
      set found {}
      foreach inst [cells_on $net] {
        if {[string toupper $type] in [master_types [[$inst getMaster] getName]]} {
          lappend found $inst
        }
      }
      if {[llength $found] != 1} {
        set names [expr {[llength $found] ? [join [lmap inst $found {$inst getName}] {, }] : "none"}]
        eco_fail "$where: $net_name needs exactly one cell of type $type on it or behind its buffers, found $names"
      }
      set inst [lindex $found 0]
      dict set cells $name $inst
      found_by_query $name "[$inst getName] ([[$inst getMaster] getName]), $type on $net_name"
    }
    net {
      set name [lindex $words 0]
      set pin [lindex $words end]
      check_new_name $where $name
      if {[llength $words] == 1} {
        if {[find_net $name] ne "NULL"} {
          eco_fail "$where: net $name exists already"
        }
        set net [odb::dbNet_create $block $name]
        lappend created $name
      } else {
        set iterm [find_pin $where $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          eco_fail "$where: $pin is on no net"
        }
      }
      switch -- [lindex $words 1] {
        after {
          if {![$iterm isOutputSignal]} {
            eco_fail "$where: [pin_name $iterm] is not an output"
          }
          set carriers {}
          foreach load [functional_loads $net] {
            dict set carriers [[lindex $load 1] getName] [lindex $load 1]
          }
          if {[dict size $carriers] != 1} {
            set found [expr {[dict size $carriers] ? "on [dict size $carriers] nets ([join [dict keys $carriers] {, }])" : "nowhere"}]
            eco_fail "$where: [pin_name $iterm] needs its functional loads on one net, found them $found"
          }
          set net [lindex [dict values $carriers] 0]
          found_by_query $name "[$net getName], after [pin_name $iterm]"
        }
        root {
          if {![is_clock_pin $iterm] || ![$iterm isInputSignal]} {
            eco_fail "$where: [pin_name $iterm] is not a clock input"
          }
          set net [lindex [clock_root $net] 2]
          if {$net eq "NULL"} {
            eco_fail "$where: no clock-tree buffer (clkbuf_*) drives the clock of [pin_name $iterm]"
          }
          found_by_query $name "[$net getName], root of the tree on [pin_name $iterm]"
        }
      }
      dict set nets $name $net
    }
    loads {
      lassign $words name - net_name
      check_new_name $where $name
      set net [find_net $net_name]
      if {$net eq "NULL"} {
        eco_fail "$where: no net $net_name"
      }
      set members {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_chain_load $iterm]} {
          continue
        }
        # A buffer belongs to the group when functional loads lie behind it.
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          set reach {}
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend reach {*}[functional_loads [$output getNet]]
            }
          }
          if {[llength $reach] == 0} {
            continue
          }
        }
        lappend members $iterm
      }
      if {[llength $members] == 0} {
        eco_fail "$where: $net_name has no functional load"
      }
      dict set groups $name $members
      found_by_query $name "the functional loads of $net_name ([llength $members]): [join [lmap iterm $members {pin_name $iterm}] {, }]"
    }
    disconnect {
      lassign $words pin - expected_name
      foreach iterm [find_pins $where $pin] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          eco_fail "$where: [pin_name $iterm] is on no net"
        }
        if {$expected_name ne ""} {
          set expected [find_net $expected_name]
          if {$expected eq "NULL"} {
            eco_fail "$where: no net $expected_name"
          }
          if {$expected ne $net} {
            eco_fail "$where: [pin_name $iterm] is on net [$net getName], not on $expected_name"
          }
        }
        dict set touched [$net getName] $net
        lift_dont_touch [$iterm getInst] $net
        $iterm disconnect
        if {[$iterm isInputSignal]} {
          dict set opened $iterm 1
        }
      }
    }
    connect {
      lassign $words pin net_name
      foreach iterm [find_pins $where $pin] {
        if {[is_clock_pin $iterm]} {
          eco_fail "$where: [pin_name $iterm] is a clock pin; join it to a leaf net of its clock tree with 'clock'"
        }
        set net [find_net $net_name]
        if {$net eq "NULL"} {
          eco_fail "$where: no net $net_name (a new one needs 'net $net_name')"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
          eco_fail "$where: $net_name is a supply net"
        }
        set current [$iterm getNet]
        if {$current ne "NULL"} {
          if {!([$iterm isInputSignal] && [is_tie_net $current])} {
            eco_fail "$where: [pin_name $iterm] is on net [$current getName]; disconnect it first"
          }
          dict set touched [$current getName] $current
          lift_dont_touch [$iterm getInst] $current
          $iterm disconnect
        }
        if {[$iterm isOutputSignal] && [llength [net_drivers $net]] > 0} {
          eco_fail "$where: $net_name is driven by [join [net_drivers $net] {, }] already"
        }
        lift_dont_touch [$iterm getInst] $net
        $iterm connect $net
        dict set touched [$net getName] $net
        dict unset opened $iterm
      }
    }
    clock {
      lassign $words pin net_name
      set iterm [find_pin $where $pin]
      set inst [$iterm getInst]
      if {![dict exists $spare_of $inst]} {
        eco_fail "$where: [$inst getName] is not a used spare (a 'use' line takes one)"
      }
      if {![is_clock_pin $iterm] || ![$iterm isInputSignal]} {
        eco_fail "$where: [pin_name $iterm] is not a clock input"
      }
      set current [$iterm getNet]
      if {$current ne "NULL" && ![is_tie_net $current]} {
        eco_fail "$where: [pin_name $iterm] is on net [$current getName] already"
      }
      set net [find_net $net_name]
      if {$net eq "NULL"} {
        eco_fail "$where: no net $net_name"
      }

      # Leaf of a clock tree
      set label [expr {$net_name eq [$net getName] ? $net_name : "$net_name (net [$net getName])"}]
      set drivers [net_drivers $net]
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        set source [expr {[llength $drivers] ? "driven by [join $drivers {, }]" : "driven by nothing"}]
        eco_fail "$where: $label is not a leaf net of a clock tree: it is $source, not by a clock-tree buffer (clkbuf_*)"
      }
      set registers 0
      foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT" && [is_clock_pin $load] && ![string match clkbuf_* [[$load getInst] getName]]} {
          incr registers
        }
      }
      if {$registers == 0} {
        eco_fail "$where: $label is not a leaf net of a clock tree: it reaches the clock pin of no register"
      }

      if {$current ne "NULL"} {
        dict set touched [$current getName] $current
        lift_dont_touch $inst $current
        $iterm disconnect
      }
      lift_dont_touch $inst $net
      $iterm connect $net
      dict set touched [$net getName] $net
      dict unset opened $iterm
      lassign [clock_root $net] root gates
      lappend clock_joins [list $inst [[$iterm getMTerm] getName] [$net getName] [pin_name $driver] \
        [cell_distance $inst [$driver getInst]] $registers $root $gates]
    }
    scan {
      lassign $words name - element_name
      set inst [used_spare $where $name]
      if {![is_scan_flop $inst]} {
        eco_fail "$where: [$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
      }
      set scan_in [$inst findITerm SI]
      if {![is_tie_net [$scan_in getNet]]} {
        set current [expr {[$scan_in getNet] eq "NULL" ? "no net" : "net [[$scan_in getNet] getName]"}]
        eco_fail "$where: [pin_name $scan_in] is on $current, not free on a tie net"
      }
      set element [find_instance $element_name]
      if {$element eq "NULL"} {
        eco_fail "$where: no instance $element_name"
      }
      if {[is_scan_flop $element]} {
        set chain_pin QN
      } elseif {[is_lockup_latch $element]} {
        set chain_pin Q
      } else {
        eco_fail "$where: [$element getName] ([[$element getMaster] getName]) is neither a scan flop nor a lockup latch (scan_lockup_*), so it has no chain load"
      }
      set chain_net [[$element findITerm $chain_pin] getNet]
      if {$chain_net eq "NULL"} {
        eco_fail "$where: [$element getName]/$chain_pin is on no net, so it has no chain load"
      }
      lassign [chain_loads $chain_net] loads buffers
      if {[llength $loads] != 1} {
        set found [expr {[llength $loads] ? [join [lmap load $loads {load_name $load}] {, }] : "no chain load"}]
        eco_fail "$where: [$element getName]/$chain_pin (net [$chain_net getName]) needs exactly one chain load (SI of a scan flop, D of a lockup latch or a scan_out port), found $found"
      }
      lassign [lindex $loads 0] kind load
      set load_net [$load getNet]
      set scan_out [$inst findITerm QN]
      set out_net [$scan_out getNet]
      if {$kind eq "port" && $out_net ne "NULL"} {
        eco_fail "$where: [pin_name $scan_out] is on net [$out_net getName] already, and the flop before [load_name [lindex $loads 0]] must drive the port's own net; stitch it first and reach QN with 'net NAME of [pin_name $scan_out]'"
      }

      set tie [$scan_in getNet]
      dict set touched [$tie getName] $tie
      lift_dont_touch $inst $tie $load_net
      $scan_in disconnect
      if {$kind eq "port"} {
        # The port keeps its net, which QN takes over, and the pins on it move to a new net
        # before the flop.
        set in_net [new_chain_net $where]
        foreach iterm [$load_net getITerms] {
          lift_dont_touch [$iterm getInst]
          $iterm disconnect
          $iterm connect $in_net
        }
        $scan_in connect $in_net
        $scan_out connect $load_net
        set out_net $load_net
      } else {
        if {$out_net eq "NULL"} {
          set out_net [new_chain_net $where]
          $scan_out connect $out_net
        }
        $scan_in connect $load_net
        lift_dont_touch [$load getInst] $out_net
        $load disconnect
        $load connect $out_net
        set in_net $load_net
      }
      foreach net [list $in_net $out_net] {
        dict set touched [$net getName] $net
      }
      lappend scan_stitches [list $inst "[$element getName]/$chain_pin" $buffers [load_name [lindex $loads 0]] \
        [$in_net getName] [$out_net getName]]
    }
    rename {
      lassign $words name new_name
      set inst [used_spare $where $name]
      set stored [escaped_name $new_name]
      if {[dict exists $cells $new_name] || [dict exists $nets $new_name]} {
        eco_fail "$where: $new_name is a name of the change list already"
      }
      if {[find_instance $new_name] ne "NULL" || [$block findInst $stored] ne "NULL"} {
        eco_fail "$where: $new_name is an instance of the design already"
      }
      set old_name [$inst getName]
      lift_dont_touch $inst
      if {![$inst rename $stored]} {
        eco_fail "$where: [$inst getName] cannot take the name $new_name"
      }
      dict set former_names $old_name $inst
      lappend renames [list [dict get $spare_of $inst] $old_name $stored]
    }
  }
}

foreach object $held {
  $object setDoNotTouch 1
}

# CONNECTIVITY AFTER THE EDITS
foreach iterm [dict keys $opened] {
  eco_fail "$eco_list: input [pin_name $iterm] is left on no net"
}
foreach {name net} $touched {
  set drivers [net_drivers $net]
  if {[llength $drivers] != 1} {
    eco_fail "$eco_list: net $name has [llength $drivers] drivers[expr {[llength $drivers] ? " ([join $drivers {, }])" : ""}]"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    if {$name in $created} {
      eco_fail "$eco_list: new net $name drives nothing"
    }
    puts "metal_eco: net $name drives nothing now"
  }
}
foreach {spare_name use} $used {
  set inst [lindex $use 4]
  set driving 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driving 1
    }
  }
  if {!$driving} {
    eco_fail "$eco_list: spare $spare_name ([lindex $use 0]) is used, and its output is on no net"
  }
}

# Used spare flops and clock gates
# A scan flop's SE is on the scan-enable tree when a scan flop of the design shares its net.
foreach {spare_name use} $used {
  set inst [lindex $use 4]
  set label "spare [$inst getName] ([lindex $use 0])"
  set pins [expr {[is_scan_flop $inst] ? {D SI CLK} : {}}]
  foreach iterm [$inst getITerms] {
    if {[is_clock_pin $iterm] && [$iterm isInputSignal]} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  foreach pin [lsort -unique $pins] {
    if {[is_tie_net [[$inst findITerm $pin] getNet]]} {
      eco_fail "$eco_list: $label has $pin on its tie net still"
    }
  }
  if {![is_scan_flop $inst]} {
    continue
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [is_tie_net $enable]} {
    eco_fail "$eco_list: $label has SE on its tie net still; connect it to the scan-enable net of a scan flop beside it"
  }
  set shared 0
  foreach iterm [$enable getITerms] {
    set other [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE" && [is_scan_flop $other] && ![dict exists $spare_of $other] &&
        ![string match spare_* [$other getName]]} {
      set shared 1
      break
    }
  }
  if {!$shared} {
    eco_fail "$eco_list: $label has SE on net [$enable getName], which is on the SE pin of no scan flop of the design"
  }
}

# ROUTING
# The touched nets lose their wires and are routed again; the router loads every other wire
# as it stands, and may move some of them to make way.
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set drc_report $reports/eco_${eco_name}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations [marker_count $drc_report]

# CHECKS
# A renamed spare is compared under its name of the release.
set places_after [instance_places]
foreach rename [lreverse $renames] {
  lassign $rename - old_name new_name
  if {[dict exists $places_after $new_name]} {
    dict set places_after $old_name [dict get $places_after $new_name]
    dict unset places_after $new_name
  }
}
set added {}
set removed {}
set moved {}
set resized {}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    lappend removed $name
    continue
  }
  set after [dict get $places_after $name]
  if {[lindex $after 0] ne [lindex $place 0]} {
    lappend resized $name
  }
  if {[lrange $after 1 end] ne [lrange $place 1 end]} {
    lappend moved $name
  }
}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    lappend added $name
  }
}

set unrouted {}
foreach {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}

set wires_after [wire_codes]
set changed {}
dict for {name code} $wires_after {
  if {[dict exists $touched $name]} {
    continue
  }
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $code} {
    lappend changed $name
  }
}

# REPORT
set lines {}
lappend lines "metal-only ECO $eco_name, written by flow/metal_eco.tcl"
lappend lines "change list              $eco_list"
lappend lines "start                    $eco_input"
lappend lines "free spares at start     [llength $free_spares]"
lappend lines ""
lappend lines "cells used               [dict size $used]"
foreach {spare_name use} $used {
  lassign $use name type anchor distance inst
  lassign [$inst getLocation] x y
  lappend lines [format "  %-16s %-6s %-18s %-20s at (%.3f, %.3f) um, %.2f um from %s" $name $type \
    $spare_name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($distance) / $dbu}] $anchor]
}

proc spare_label {inst} {
  global used spare_of
  return [lindex [dict get $used [dict get $spare_of $inst]] 0]
}

lappend lines "" "names found by query     [llength $queries]"
foreach query $queries {
  lassign $query name text
  lappend lines [format "  %-16s %s" $name $text]
}
lappend lines "" "clock joins              [llength $clock_joins]"
foreach join $clock_joins {
  lassign $join inst pin net driver distance registers root gates
  lappend lines [format "  %-16s %-40s %s, %d register clock pins" [spare_label $inst]/$pin $net $driver $registers]
  lappend lines [format "  %-16s %-40s %.2f um from the spare, root %s%s" "" "" [expr {double($distance) / $dbu}] \
    $root [expr {[llength $gates] ? ", through the clock gate [join $gates {, }]" : ""}]]
}
lappend lines "" "scan stitches            [llength $scan_stitches]"
foreach stitch $scan_stitches {
  lassign $stitch inst element buffers load in_net out_net
  lappend lines [format "  %-16s after %s%s" [spare_label $inst] $element \
    [expr {[llength $buffers] ? " through the buffers [join $buffers {, }]" : ""}]]
  lappend lines [format "  %-16s SI on %s, QN on %s to %s" "" $in_net $out_net $load]
}
lappend lines "" "instances renamed        [llength $renames]"
foreach rename $renames {
  lassign $rename spare_name old_name new_name
  lappend lines [format "  %-16s %-20s -> %s" [lindex [dict get $used $spare_name] 0] $old_name $new_name]
}
lappend lines ""
lappend lines "nets changed             [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set status [expr {$name in $created ? "new" : "existing"}]
  lappend lines [format "  %-40s %-8s %d pins, driver %s" $name $status \
    [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] [join [net_drivers $net] {, }]]
}
lappend lines "nets rerouted            [expr {[dict size $touched] - [llength $unrouted]}]"
# The router may shift a wire of a net beside a rerouted one; the frozen check must allow both.
set excepted [lsort -unique [concat [dict keys $touched] $changed]]
lappend lines "frozen except            \[[join [lmap name $excepted {string cat ' $name '}] {, }]\]"
lappend lines "nets left unrouted       [llength $unrouted] [lrange $unrouted 0 9]"
lappend lines "other nets with changed wires [llength $changed] [lrange $changed 0 19]"
lappend lines "router violations        $violations"
lappend lines "instances added          [llength $added] [lrange $added 0 9]"
lappend lines "instances removed        [llength $removed] [lrange $removed 0 9]"
lappend lines "instances moved          [llength $moved] [lrange $moved 0 9]"
lappend lines "instances resized        [llength $resized] [lrange $resized 0 9]"

proc write_report {lines} {
  global reports eco_name
  set file [open $reports/eco_${eco_name}.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# VERDICT
# Only wires may change in a metal-only ECO. A failing change writes its report and no layout.
set placed [expr {[llength $added] + [llength $removed] + [llength $moved] + [llength $resized]}]
set failure ""
if {$placed > 0} {
  set failure "[llength $added] instances added, [llength $removed] removed, [llength $moved] moved, [llength $resized] resized"
} elseif {[llength $unrouted] > 0} {
  set failure "[llength $unrouted] changed nets have no wire: [lrange $unrouted 0 9]"
} elseif {$violations > 0} {
  set failure "the router left $violations violations, see $drc_report"
}
if {$failure ne ""} {
  write_report $lines
  eco_fail "$eco_name: $failure"
}

# LAYOUT
# Written before extraction, which drops the router's patches.
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $eco_dir/final.v

# TIMING AFTER THE CHANGE
extract_parasitics -for_timing -ext_model_file $rules
stage_summary eco_${eco_name}
stage_paths eco_${eco_name}

# Worst paths through each changed net but the tie nets, whose constant is not timed
set path_file $reports/eco_${eco_name}_changed_paths.rpt
file delete -force $path_file
lappend lines "" "worst slack through the changed nets (ps)"
lappend lines [format "  %-40s %12s %12s" net "setup slow" "hold fast"]
foreach name [lsort [dict keys $touched]] {
  set timed_net [get_nets -quiet $name]
  if {[is_tie_net [dict get $touched $name]] || $timed_net eq ""} {
    continue
  }
  set slacks {}
  foreach {corner path_delay} {slow max fast min} {
    set path_ends [find_timing_paths -through $timed_net -path_delay $path_delay -scenes $corner -group_path_count 1]
    set worst ""
    foreach path_end $path_ends {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks [expr {$worst eq "" ? "untimed" : [format %.1f $worst]}]
    report_checks -through $timed_net -path_delay $path_delay -scenes $corner -fields {slew cap fanout} \
      -digits 1 >> $path_file
  }
  lappend lines [format "  %-40s %12s %12s" $name {*}$slacks]
}

foreach {title stage} [list "before the change" eco_${eco_name}_before "after the change" eco_${eco_name}] {
  set file [open $reports/${stage}_summary.rpt]
  lappend lines "" $title [string trimright [read $file]]
  close $file
}
write_report $lines

source [file join [file dirname [info script]] .. flow libraries.tcl]
source [file join [file dirname [info script]] .. flow scan_clocks.tcl]

set database [expr {[info exists ::env(CHAIN_DATABASE)] ? $::env(CHAIN_DATABASE) : "$::env(RESULTS_DIR)/final.odb"}]
set output [expr {[info exists ::env(CHAIN_FILE)] ? $::env(CHAIN_FILE) : "$::env(RESULTS_DIR)/chains.json"}]
read_db $database
set block [ord::get_db_block]

# A fault script edits the database first, to show that the checks catch what it breaks.
if {[info exists ::env(CHAIN_FAULTS)]} {
  source $::env(CHAIN_FAULTS)
}

set chain_count 16
set length_spread 0.02

# A chain that cannot be followed ends the check at once.
proc stop {message} {
  puts "FAIL chains: $message"
  exit 1
}

# Names as the netlist spells them, without the database's escapes
proc netlist_name {name} {
  return [regsub -all {\\(.)} $name {\1}]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# A scan flop whose SI shares the D net is parked outside the chains.
proc parked {inst} {
  return [expr {[[$inst findITerm SI] getNet] eq [[$inst findITerm D] getNet]}]
}

# Next chain stage after a net: the SI pin of a scan flop, the D pin of a lockup or a
# scan_out port, reached through buffers and inverters only. Repair may size an inverter up to
# a clock inverter (CKINVDC). Returns {kind object inverted}.
proc next_stage {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master_name] && $pin eq "SI" && ![parked $inst]} {
      lappend found [list flop $inst $inverted]
    } elseif {[string match DLL* $master_name] && $pin eq "D"} {
      lappend found [list lockup $inst $inverted]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set buffer_output [$inst findITerm Y]
      if {[$buffer_output getNet] ne "NULL"} {
        lappend found {*}[next_stage [$buffer_output getNet] \
          [expr {$inverted ^ [regexp {^(INV|CKINV)} $master_name]}]]
      }
    }
  }
  return $found
}

# CHAINS
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![parked $inst]} {
    incr scan_flops
  }
}

set failures {}
set chains {}
set seen [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    stop "scan_in\[$chain\] is not connected"
  }
  set elements {}
  set counts [dict create test 0 axi 0 core 0]
  set length 0
  set lockups 0
  set net [$scan_in getNet]
  set inverted 0
  set previous_domain {}
  while {1} {
    set found [next_stage $net $inverted]
    if {[llength $found] != 1} {
      stop "chain $chain reaches [llength $found] stages after [$net getName]"
    }
    lassign [lindex $found 0] kind object inverted
    if {$kind eq "port"} {
      break
    }
    set name [netlist_name [$object getName]]
    if {[dict exists $seen $name]} {
      stop "$name is reached twice"
    }
    dict set seen $name $object
    lassign [scan_clock_domain $object] domain edge
    set cell [[$object getMaster] getName]
    if {$kind eq "flop"} {
      if {$previous_domain ne {} && $domain ne $previous_domain} {
        lappend failures "chain $chain: $name changes domain from $previous_domain to $domain without a lockup"
      }
      if {$edge ne "rise"} {
        lappend failures "chain $chain: $name captures on the falling edge"
      }
      incr length
      dict incr counts $domain
      lappend elements [format {{"kind": "flop", "position": %d, "instance": %s, "cell": %s, "domain": %s, "inverted": %s}} \
        $length [json_string $name] [json_string $cell] [json_string $domain] [expr {$inverted ? "true" : "false"}]]
      set net [[$object findITerm QN] getNet]
      set inverted [expr {!$inverted}]
      set last_name $name
    } else {
      if {$domain ne $previous_domain} {
        lappend failures "chain $chain: lockup $name is clocked from $domain after a $previous_domain flop"
      }
      incr lockups
      lappend elements [format {{"kind": "lockup", "after": %d, "instance": %s, "cell": %s, "domain": %s}} \
        $length [json_string $name] [json_string $cell] [json_string $domain]]
      set net [[$object findITerm Q] getNet]
      set domain {}
    }
    set previous_domain $domain
    if {$net eq "NULL"} {
      stop "chain $chain ends at $name with no output"
    }
  }
  set scan_out [$object getName]
  if {$scan_out ne "scan_out\[$chain\]"} {
    lappend failures "chain $chain ends at $scan_out"
  }
  if {[string match *first_stage* $last_name]} {
    lappend failures "chain $chain ends on the synchronizer stage $last_name"
  }
  lappend chains [list $chain $length $lockups $inverted $counts $elements]
}

# SCAN ENABLE TREE
# Every chain flop must take SE from scan_en through buffers and inverter pairs alone.
set enable_nets [dict create]
set pending [list [list [[$block findBTerm scan_en] getNet] 0 0]]
set tree_cells 0
set tree_depth 0
set tree_fanout 0
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net depth inverted
  dict set enable_nets [$net getId] $inverted
  set tree_depth [expr {max($tree_depth, $depth)}]
  set tree_fanout [expr {max($tree_fanout, [llength [$net getITerms]] - ($depth > 0))}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      incr tree_cells
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$depth + 1}] \
        [expr {$inverted ^ [regexp {^(INV|CKINV)} $master_name]}]]
    }
  }
}
set off_tree 0
foreach inst [dict values $seen] {
  set enable [$inst findITerm SE]
  if {$enable eq "NULL"} {
    continue
  }
  set net [$enable getNet]
  if {$net eq "NULL" || ![dict exists $enable_nets [$net getId]] || [dict get $enable_nets [$net getId]]} {
    incr off_tree
  }
}
if {$off_tree > 0} {
  lappend failures "$off_tree chain flops do not take scan_en through its buffer tree"
}

# CHECKS
if {[dict size $seen] - [tcl::mathop::+ {*}[lmap entry $chains {lindex $entry 2}]] != $scan_flops} {
  lappend failures "the chains hold [dict size $seen] cells, lockups included, against $scan_flops scan flops"
}
set lengths [lsort -integer [lmap entry $chains {lindex $entry 1}]]
set spread [expr {double([lindex $lengths end] - [lindex $lengths 0]) / [lindex $lengths 0]}]
if {$spread > $length_spread} {
  lappend failures [format "chain lengths spread by %.2f %%" [expr {100 * $spread}]]
}

# DESCRIPTION
set file [open $output.new w]
puts $file "\{"
puts $file "  \"generator\": \"scripts/write_chains.tcl\","
puts $file "  \"note\": [json_string "generated from the stitched database [file tail $database], do not edit"],"
puts $file "  \"design\": [json_string [$block getName]],"
puts $file "  \"idcode\": [json_string $::env(CHAIN_IDCODE)],"
puts $file "  \"id_revision\": $::env(CHAIN_REVISION),"
puts $file "  \"polarity\": \"an inverted flop holds the complement of the bit applied at scan_in, because every scan flop passes its bit on through QN\","
puts $file "  \"scan_flops\": $scan_flops,"
puts $file "  \"chains\": \["
set chain_texts {}
foreach entry $chains {
  lassign $entry chain length lockups inverted counts elements
  set text "    \{\n"
  append text "      \"chain\": $chain,\n"
  append text "      \"scan_in\": \"scan_in\[$chain\]\",\n"
  append text "      \"scan_out\": \"scan_out\[$chain\]\",\n"
  append text "      \"length\": $length,\n"
  append text "      \"lockups\": $lockups,\n"
  append text "      \"scan_out_inverted\": [expr {$inverted ? "true" : "false"}],\n"
  append text "      \"domains\": \{[join [lmap {domain count} $counts {format {"%s": %d} $domain $count}] {, }]\},\n"
  append text "      \"elements\": \[\n        [join $elements ",\n        "]\n      \]\n"
  append text "    \}"
  lappend chain_texts $text
}
puts $file [join $chain_texts ",\n"]
puts $file "  \]"
puts $file "\}"
close $file
file rename -force $output.new $output

# The scan shift simulation runs on a netlist of the same database.
if {[info exists ::env(CHAIN_NETLIST)]} {
  write_verilog $::env(CHAIN_NETLIST)
}

puts [format "%-6s %7s %8s %6s %6s %6s %9s" chain length lockups test axi core inverted]
foreach entry $chains {
  lassign $entry chain length lockups inverted counts
  puts [format "%-6d %7d %8d %6d %6d %6d %9s" $chain $length $lockups \
    [dict get $counts test] [dict get $counts axi] [dict get $counts core] [expr {$inverted ? "yes" : "no"}]]
}
puts [format "%d scan flops, length spread %.2f %%, written to %s" $scan_flops [expr {100 * $spread}] $output]
puts "scan_en tree: $tree_cells cells, $tree_depth levels, fan-out up to $tree_fanout"
foreach failure $failures {
  puts "FAIL chains: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}

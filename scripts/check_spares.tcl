set script_dir [file dirname [info script]]
source $script_dir/layout_common.tcl
source $script_dir/../flow/settings.tcl

# A database is read by the router's own tool, a DEF by either.
set database [env_or SPARE_DATABASE build/kiewa_trg/final.odb]
set share_min [env_or SPARE_SHARE_MIN 1.5]
set share_max [env_or SPARE_SHARE_MAX 3.0]
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_layout $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc item {name passed text} {
  global failures
  puts "[expr {$passed ? {PASS} : {FAIL}}]  $name $text"
  if {!$passed} {
    incr failures
  }
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# SPARES AND CLUSTERS
set clusters [dict create]
set types [dict create]
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match FILLER* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^spare_(c\d+)_} [plain_name $inst] - cluster]} {
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  dict lappend clusters $cluster $inst
  dict incr types [$master getName]
}
item spare_cells [expr {[dict size $clusters] > 0}] "[dict size $clusters] clusters of [tcl::mathop::+ 0 {*}[dict values $types]] cells"
if {![dict size $clusters]} {
  puts "spares: 1 failed"
  exit 1
}

# TIES
# A free spare has every input on its cluster's tie net and no output wired. A spare that a
# metal change has taken is counted as used, and its inputs are no longer checked.
set cluster_centres {}
set used 0
set untied {}
set table {}
dict for {cluster insts} $clusters {
  set x 0.0
  set y 0.0
  set tie_net NULL
  set counts [dict create]
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
    dict incr counts [[$inst getMaster] getName]
    if {[string match *_tie [plain_name $inst]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie_net [$iterm getNet]
        }
      }
    }
  }
  set x [expr {$x / [llength $insts]}]
  set y [expr {$y / [llength $insts]}]
  lappend cluster_centres [list $cluster $x $y]
  if {$tie_net eq "NULL"} {
    lappend untied "$cluster has no tie cell driving a net"
    continue
  }
  set free 0
  foreach inst $insts {
    if {[string match *_tie [plain_name $inst]]} {
      continue
    }
    set wired_output 0
    set loose {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set wired_output 1
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
        lappend loose [[$iterm getMTerm] getName]
      }
    }
    if {$wired_output} {
      incr used
    } elseif {[llength $loose]} {
      lappend untied "[plain_name $inst] [join $loose ,]"
    } else {
      incr free
    }
  }
  lappend table [format "%-5s %8.1f %8.1f %5d %5d" $cluster $x $y [llength $insts] $free]
}
item spare_ties [expr {[llength $untied] == 0}] "[llength $untied] spares with an input off the tie net and no output wired\
  [lrange $untied 0 4]; $used spares used by metal changes"

# CLOCKS AND CHAINS
# The clock, scan and enable pins of a free spare flop or clock gate stay on the tie net, so it
# is no clock sink and no chain stage. A spare that a metal change has taken is left to the
# equivalence check.
set on_tree {}
dict for {cluster insts} $clusters {
  foreach inst $insts {
    set wired_output 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set wired_output 1
      }
    }
    if {$wired_output} {
      continue
    }
    foreach pin {CLK SI SE} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        lappend on_tree "[plain_name $inst]/$pin"
      }
    }
  }
}
item spare_clocks_chains [expr {[llength $on_tree] == 0}] "[llength $on_tree] clock, scan or enable pins of free spares off their tie nets [lrange $on_tree 0 4]"

# AREA
set share [expr {100.0 * $spare_area / $cell_area}]
item spare_area [expr {$share >= $share_min && $share <= $share_max}] [format "%.1f um2 of %.1f um2 of standard cells, %.2f %% (%.1f to %.1f %%)" \
  $spare_area $cell_area $share $share_min $share_max]

# REACH
# The largest distance from a register of each control unit to the nearest cluster centre
set registers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
    continue
  }
  set name [plain_name $inst]
  foreach {unit pattern} $spare_control_units {
    if {[string match $pattern $name]} {
      dict lappend registers $unit [centre $inst]
      break
    }
  }
}
foreach {unit pattern} $spare_control_units {
  if {![dict exists $registers $unit]} {
    item spare_reach_$unit 0 "no register matches $pattern"
    continue
  }
  set worst 0.0
  set worst_at {}
  foreach point [dict get $registers $unit] {
    lassign $point x y
    set nearest 1e9
    foreach cluster_centre $cluster_centres {
      lassign $cluster_centre - cx cy
      set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at [format "%.1f %.1f" $x $y]
    }
  }
  item spare_reach_$unit [expr {$worst <= $spare_reach}] [format "%d registers, farthest %.1f um from a cluster (at %s um), limit %.1f um" \
    [llength [dict get $registers $unit]] $worst $worst_at $spare_reach]
}

# LISTING
puts "\nspare cells by type"
dict for {type count} $types {
  puts [format "  %-22s %5d" $type $count]
}
puts "\ncluster  centre x y (um)  cells  free"
puts [join $table \n]
puts "\nspares: [expr {$failures ? "$failures failed" : "passed"}]"
exit [expr {$failures ? 1 : 0}]

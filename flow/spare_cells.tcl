set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_register {master} {
  regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]
}

# REGISTERS OF THE CONTROL UNITS
# Registers are binned on a fine grid, so that the cover below weighs bins, not flops.
set bin_size $spare_bin
set register_bins [dict create]
set unit_registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_register $master]} {
    continue
  }
  set name [plain_name $inst]
  foreach {unit pattern} $spare_control_units {
    if {[string match $pattern $name]} {
      lassign [$inst getLocation] x y
      set x [expr {($x + [$master getWidth] / 2.0) / $dbu}]
      set y [expr {($y + [$master getHeight] / 2.0) / $dbu}]
      set key [list [expr {int(floor($x / $bin_size))}] [expr {int(floor($y / $bin_size))}]]
      dict incr register_bins $key
      dict incr unit_registers $unit
      break
    }
  }
}
dict for {unit count} $unit_registers {
  puts "spares: $unit has $count registers"
}
foreach {unit pattern} $spare_control_units {
  if {![dict exists $unit_registers $unit]} {
    error "spares: no register matches $pattern ($unit)"
  }
}

# FREE GROUND
# A cluster centre must leave room for its cells between the macros and their halos.
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list \
      [expr {double([$box xMin]) / $dbu - $spare_macro_clearance}] [expr {double([$box yMin]) / $dbu - $spare_macro_clearance}] \
      [expr {double([$box xMax]) / $dbu + $spare_macro_clearance}] [expr {double([$box yMax]) / $dbu + $spare_macro_clearance}]]
  }
}

proc free_point {x y} {
  global keepouts core_x0 core_y0 core_x1 core_y1 spare_macro_clearance
  if {$x < $core_x0 + $spare_macro_clearance || $x > $core_x1 - $spare_macro_clearance ||
      $y < $core_y0 + $spare_macro_clearance || $y > $core_y1 - $spare_macro_clearance} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# CONTROL CLUSTERS
# A greedy cover: each new cluster goes to the free bin centre that reaches the most registers
# not yet within the planning radius of a cluster. The radius leaves room under the reach
# that the specification asks for, for the bin size and the legalizer's moves.
set radius_bins [expr {int(ceil($spare_plan_radius / $bin_size))}]
set candidates [dict create]
dict for {key count} $register_bins {
  lassign $key i j
  for {set di -$radius_bins} {$di <= $radius_bins} {incr di} {
    for {set dj -$radius_bins} {$dj <= $radius_bins} {incr dj} {
      set candidate [list [expr {$i + $di}] [expr {$j + $dj}]]
      if {[dict exists $candidates $candidate]} {
        continue
      }
      set x [expr {([lindex $candidate 0] + 0.5) * $bin_size}]
      set y [expr {([lindex $candidate 1] + 0.5) * $bin_size}]
      if {[free_point $x $y]} {
        dict set candidates $candidate {}
      }
    }
  }
}
dict for {candidate -} $candidates {
  lassign $candidate ci cj
  set reached {}
  dict for {key count} $register_bins {
    lassign $key i j
    if {hypot($i - $ci, $j - $cj) * $bin_size <= $spare_plan_radius} {
      lappend reached $key
    }
  }
  dict set candidates $candidate $reached
}

set uncovered $register_bins
set centres {}
while {[dict size $uncovered]} {
  set best {}
  set best_count 0
  dict for {candidate reached} $candidates {
    set count 0
    foreach key $reached {
      if {[dict exists $uncovered $key]} {
        incr count [dict get $uncovered $key]
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  if {$best eq ""} {
    dict for {key count} $uncovered {
      puts "spares: out of reach: [lmap v $key {expr {$v * $bin_size}}] um, $count registers"
    }
    error "spares: [dict size $uncovered] register bins are out of reach of any free point"
  }
  foreach key [dict get $candidates $best] {
    dict unset uncovered $key
  }
  dict unset candidates $best
  lappend centres [list [expr {([lindex $best 0] + 0.5) * $bin_size}] [expr {([lindex $best 1] + 0.5) * $bin_size}] control]
}
set control_clusters [llength $centres]

# COARSE CLUSTERS
# The band, the array, the accumulators and the memories get a cluster at each point of a
# coarser grid that no control cluster already serves.
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_coarse_pitch))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_coarse_pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
    set served 0
    foreach centre $centres {
      if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) < $spare_coarse_pitch / 2.0} {
        set served 1
      }
    }
    if {$served} {
      continue
    }
    # A point on a macro moves to the nearest free ground within half a pitch.
    set found 0
    for {set step 0} {$step <= $spare_coarse_pitch / 2.0 && !$found} {set step [expr {$step + $bin_size}]} {
      foreach {dx dy} [list 0 0 $step 0 -$step 0 0 $step 0 -$step $step $step -$step $step $step -$step -$step -$step] {
        if {[free_point [expr {$x + $dx}] [expr {$y + $dy}]]} {
          lappend centres [list [expr {$x + $dx}] [expr {$y + $dy}] coarse]
          set found 1
          break
        }
      }
    }
  }
}
puts "spares: $control_clusters control clusters, [expr {[llength $centres] - $control_clusters}] coarse clusters"

# CELLS
# Each cluster is laid out as a small block of rows around its centre and legalized with the
# rest. Every input, clock, scan and enable pins included, is held by the cluster's tie cell, and
# every output stays open, so the cells carry no function until a metal change wires them in.
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set cluster_index 0
set spare_count 0
set spare_area 0.0
foreach centre $centres {
  lassign $centre cx cy kind
  set cluster [format c%02d $cluster_index]
  incr cluster_index
  set tie_master [$db findMaster $spare_tie_cell]
  set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
  set low [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach {function master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${function}_${index}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend cells $inst
    }
  }

  set width 0.0
  foreach inst $cells {
    set width [expr {$width + double([[$inst getMaster] getWidth]) / $dbu}]
  }
  set row_width [expr {$width / $spare_cluster_rows}]
  set x [expr {$cx - $row_width / 2.0}]
  set row 0
  foreach inst $cells {
    set cell_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    if {$x + $cell_width > $cx + $row_width / 2.0 + $site_width && $row < $spare_cluster_rows - 1} {
      incr row
      set x [expr {$cx - $row_width / 2.0}]
    }
    set y [expr {$cy + ($row - $spare_cluster_rows / 2.0) * $row_height}]
    set snapped_x [expr {round(round($x / $site_width) * $site_width * $dbu)}]
    set snapped_y [expr {round(round($y / $row_height) * $row_height * $dbu)}]
    $inst setLocation $snapped_x $snapped_y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $cell_width}]
    incr spare_count
    set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
  }

  # Repair must neither buffer the tie net nor size or remove the gates. The flops and the
  # clock gate stay free, because the clock tree builder stops on a flop that is dont_touch.
  $low setDoNotTouch 1
  foreach inst $cells {
    if {![is_register [$inst getMaster]] && ![string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose

# SUMMARY
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set summary {}
lappend summary [format "spare clusters           %d (%d control, %d coarse)" [llength $centres] $control_clusters \
  [expr {[llength $centres] - $control_clusters}]]
lappend summary [format "spare cells              %d" $spare_count]
lappend summary [format "spare area               %.1f um2" $spare_area]
lappend summary [format "standard-cell area       %.1f um2, taps out" $cell_area]
lappend summary [format "spare share              %.2f %%" [expr {100.0 * $spare_area / $cell_area}]]
set summary_file [open $::env(REPORTS_DIR)/3_spares_summary.rpt w]
puts $summary_file [join $summary \n]
close $summary_file
puts [join $summary \n]

write_db $::env(RESULTS_DIR)/3_spares.odb
write_def $::env(RESULTS_DIR)/3_spares.def

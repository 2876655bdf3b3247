set script_dir [file dirname [info script]]
source $script_dir/layout_common.tcl

set def_file [env_or DEF build/kiewa_trg/3_place.def]
read_layout $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# LIMITS
# Cells and macros over the area, as sign-off counts utilization. The core starts at 62% of
# the synthesized cells (scripts/check_floorplan.tcl holds that) and the array region at
# 60%, and scan, the tree and repair may add up to 24% to the cells, which gives the limits
# for any later layout.
set core_limit  [env_or CORE_LIMIT 77.0]
set array_limit [env_or ARRAY_LIMIT 74.0]

# CORE
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + [master_area $master]}]
    lappend cells $inst
  }
}
set core_area [expr {[box_width $core] * [box_height $core]}]
set core_used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
item core [expr {[llength $cells] > 0 && $core_used <= $core_limit}] \
  [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; at most %.1f%%)" \
    $core_used $cell_area $macro_area $core_area $core_limit]

# ARRAY REGION
# The region that placement keeps the PE array in. Every cell whose centre lies in it
# counts, whichever unit it belongs to, and macros that reach into it count by their overlap.
set region [$block findRegion array]
if {$region eq "NULL" || ![llength [$region getBoundaries]]} {
  item array 0 "the layout has no region named array"
} else {
  set box [lindex [$region getBoundaries] 0]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  set inside 0.0
  foreach inst $cells {
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set inside [expr {$inside + [master_area [$inst getMaster]]}]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    set overlap_x [expr {min([$macro xMax], $right) - max([$macro xMin], $left)}]
    set overlap_y [expr {min([$macro yMax], $top) - max([$macro yMin], $bottom)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set inside [expr {$inside + double($overlap_x) * $overlap_y / ($dbu * $dbu)}]
    }
  }
  set region_area [expr {[box_width $box] * [box_height $box]}]
  set array_used [expr {100.0 * $inside / $region_area}]
  item array [expr {$array_used <= $array_limit}] \
    [format "%.2f%% (%.0f um2 in %.1f x %.1f um; at most %.1f%%)" \
      $array_used $inside [box_width $box] [box_height $box] $array_limit]
}

finish utilization

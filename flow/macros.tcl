set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

proc find_macros {master_name path_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $path_pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Sizes and places are whole steps of the macro grid, widths and channels rounded up.
proc grid_x {value} {
  global macro_grid_x
  return [expr {ceil($value / $macro_grid_x - 1e-6) * $macro_grid_x}]
}

proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set weight_macros [find_macros fakeram_256x128 *u_weight_memory*]
set trace_macros  [find_macros fakeram_256x64 *u_trace*]
set act_macros    [find_macros fakeram_256x64 *u_act_memory*]
if {[llength $weight_macros] != 6 || [llength $trace_macros] != 9 || [llength $act_macros] != 4} {
  error "macros: found [llength $weight_macros] weight, [llength $trace_macros] trace and [llength $act_macros] activation macros"
}

set master64  [[ord::get_db] findMaster fakeram_256x64]
set master128 [[ord::get_db] findMaster fakeram_256x128]
set width64   [grid_x [expr {double([$master64 getWidth]) / $dbu}]]
set height64  [expr {double([$master64 getHeight]) / $dbu}]
set width128  [grid_x [expr {double([$master128 getWidth]) / $dbu}]]
set height128 [expr {double([$master128 getHeight]) / $dbu}]
set weight_channel [grid_x $weight_channel]
set memory_channel [grid_x $memory_channel]
set pair_gap [grid_x $pair_gap]

# Pins sit on the west edge in R0. The west macro of each pair is mirrored (MY) so that
# both pin edges face the shared channel.

# WEIGHTS
# Three pairs along the top edge from the west, the read data heading east to the array.
set x [expr {$core_left + [grid_x $macro_west_margin]}]
set y [expr {$core_bottom + floor(($core_top - $height128 - $core_bottom) / $macro_grid_y) * $macro_grid_y}]
foreach {west east} $weight_macros {
  put_macro $west $x $y MY
  put_macro $east [expr {$x + $width128 + $weight_channel}] $y R0
  set x [expr {$x + 2 * $width128 + $weight_channel + $pair_gap}]
}
set weight_right [expr {$x - $pair_gap}]
set weight_bottom $y

# TRACE
# Four pairs and a single along the bottom edge from the west.
set x [expr {$core_left + [grid_x $macro_west_margin]}]
set y $core_bottom
foreach {west east} $trace_macros {
  put_macro $west $x $y MY
  if {$east ne ""} {
    put_macro $east [expr {$x + $width64 + $memory_channel}] $y R0
    set x [expr {$x + 2 * $width64 + $memory_channel + $pair_gap}]
  }
}

# ACTIVATIONS
# Two pairs along the bottom edge, ending at the east strip, under the array.
set x [expr {$core_right - [grid_x $macro_east_margin] - 2 * (2 * $width64 + $memory_channel) - $pair_gap}]
foreach {west east} $act_macros {
  put_macro $west $x $y MY
  put_macro $east [expr {$x + $width64 + $memory_channel}] $y R0
  set x [expr {$x + 2 * $width64 + $memory_channel + $pair_gap}]
}

# AREAS
# Kept on the block for pins and placement: the band between the macro rows, the weight
# macros, and the array region east of them.
set band_box   [list $core_left [expr {$core_bottom + $height64}] $core_right $weight_bottom]
set weight_box [list [expr {$core_left + [grid_x $macro_west_margin]}] $weight_bottom $weight_right $core_top]
set array_box  [list [expr {$weight_right + $array_gap}] [expr {$core_bottom + $height64 + $array_strip}] \
  [expr {$core_right - [grid_x $macro_east_margin]}] $core_top]
foreach {name box} [list band_box $band_box weight_box $weight_box array_box $array_box] {
  odb::dbStringProperty_create $block $name $box
  puts "macros: $name [format {%.3f %.3f %.3f %.3f} {*}$box]"
}

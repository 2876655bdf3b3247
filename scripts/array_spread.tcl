set script_dir [file dirname [info script]]
source $script_dir/layout_common.tcl

# A database is read by the router's own tool, a DEF by either.
set database [env_or SPREAD_DATABASE build/kiewa_trg/final.odb]
set report_path [env_or SPREAD_REPORT build/kiewa_trg/reports/array_spread.txt]
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_layout $database
}
if {[info exists ::env(FAULTS)]} {
  source $::env(FAULTS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Nearest-rank percentile of a list of numbers
proc percentile {values share} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int(floor($share * ([llength $sorted] - 1)))}]
}

proc inside {x y box} {
  lassign $box left bottom right top
  expr {$x >= $left && $x < $right && $y >= $bottom && $y < $top}
}

# OWNERS
# PE cells by row and column, cells of a row outside its PEs (skew and mid-row registers, clock
# gates), and the column accumulators and requantization by column
array set owner {}
set pe_cells {}
set row_cells {}
set column_cells {}
set rows 0
set columns 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^u_classifier\.u_pe_array\.g_row\[(\d+)\]\.g_column\[(\d+)\]\.u_pe[./]} $name - row column]} {
    set owner([$inst getId]) [list pe $row $column]
    dict lappend pe_cells [list $row $column] $inst
    set rows [expr {max($rows, $row + 1)}]
    set columns [expr {max($columns, $column + 1)}]
  } elseif {[regexp {^u_classifier\.u_pe_array\.g_row\[(\d+)\]\.} $name - row]} {
    set owner([$inst getId]) [list row $row]
    dict lappend row_cells $row $inst
  } elseif {[regexp {^u_classifier\.g_column\[(\d+)\]\.} $name - column]} {
    set owner([$inst getId]) [list column $column]
    dict lappend column_cells $column $inst
  }
}

set missing {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $pe_cells [list $row $column]]} {
      lappend missing "($row, $column)"
    }
  }
}
set pe_count [tcl::mathop::+ 0 {*}[lmap key [dict keys $pe_cells] {llength [dict get $pe_cells $key]}]]
item pe_cells [expr {$pe_count > 0 && ![llength $missing]}] \
  "$pe_count cells in $rows rows of $columns PEs, missing PEs: [some $missing]"
if {$pe_count == 0} {
  finish array_spread
}

# TILES
# The box of tiles that placement used where the layout has one, else the array region. Its
# tiles split it evenly, row 0 at the north edge and column 0 at the west edge.
proc region_box {name} {
  set region [[ord::get_db_block] findRegion $name]
  if {$region eq "NULL" || ![llength [$region getBoundaries]]} {
    return {}
  }
  set box [lindex [$region getBoundaries] 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
}

set array_box [region_box array]
if {![llength $array_box] && [set property [odb::dbStringProperty_find $block array_box]] ne "NULL"} {
  set array_box [$property getValue]
}
if {![llength $array_box]} {
  item array_region 0 "the layout has no array region"
  finish array_spread
}
set tiles_box [region_box array_tiles]
set tiles_source "the placement's tiles"
if {![llength $tiles_box]} {
  set tiles_box $array_box
  set tiles_source "the array region split evenly"
}
lassign $tiles_box tiles_left tiles_bottom tiles_right tiles_top
set tile_width [expr {($tiles_right - $tiles_left) / $columns}]
set tile_height [expr {($tiles_top - $tiles_bottom) / $rows}]

proc tile_box {row column} {
  global tiles_left tiles_top tile_width tile_height
  list [expr {$tiles_left + $column * $tile_width}] [expr {$tiles_top - ($row + 1) * $tile_height}] \
    [expr {$tiles_left + ($column + 1) * $tile_width}] [expr {$tiles_top - $row * $tile_height}]
}

# PLACEMENT BY ROW AND COLUMN
array set xs {}
array set ys {}
array set in_array {}
array set in_tile {}
dict for {key insts} $pe_cells {
  lassign $key row column
  set tile [tile_box $row $column]
  foreach inst $insts {
    lassign [centre $inst] x y
    foreach group [list row$row column$column] {
      lappend xs($group) $x
      lappend ys($group) $y
      if {![info exists in_array($group)]} {
        set in_array($group) 0
        set in_tile($group) 0
      }
      incr in_array($group) [inside $x $y $array_box]
      incr in_tile($group) [inside $x $y $tile]
    }
  }
}

# A row's own cells are at home in the row's band of tiles, a column's cells under its tiles.
array set row_home {}
dict for {row insts} $row_cells {
  set band [list $tiles_left [expr {$tiles_top - ($row + 1) * $tile_height}] $tiles_right \
    [expr {$tiles_top - $row * $tile_height}]]
  set row_home($row) 0
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs(row_cells$row) $x
    lappend ys(row_cells$row) $y
    incr row_home($row) [inside $x $y $band]
  }
}
array set column_home {}
dict for {column insts} $column_cells {
  set under [list [expr {$tiles_left + $column * $tile_width}] 0 \
    [expr {$tiles_left + ($column + 1) * $tile_width}] $tiles_bottom]
  set column_home($column) 0
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs(column_cells$column) $x
    lappend ys(column_cells$column) $y
    incr column_home($column) [inside $x $y $under]
  }
}

# NET CLASSES
# A class is a set of trees, each from a driving cell through repeaters outside the PEs to its
# loads. Clock and scan pins are no loads. The row broadcast is driven by a cell of a row and
# loads PEs of that row, the partial-sum chain is driven by a PE and loads cells outside it, and
# the tile data is driven by a register outside the array and loads PEs.
proc owner_of {inst} {
  set id [$inst getId]
  if {[info exists ::owner($id)]} {
    return $::owner($id)
  }
  return {}
}

proc is_tree_repeater {inst} {
  expr {[is_repeater [[$inst getMaster] getName]] && [lindex [owner_of $inst] 0] ne "pe"}
}

proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {(double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}
}

proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  expr {double([$wire getLength]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Nets and load cells of the tree that a driving pin starts
proc tree {iterm} {
  set nets {}
  set loads {}
  set pending [list [$iterm getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[[$load getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      if {[is_tree_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend loads $inst
      }
    }
  }
  list $nets $loads
}

# Class and keys of a tree: the row broadcast by row and row half, the partial sums by column
# and by the row they leave, and the tile data from the weight registers by column
proc tree_keys {source loads} {
  global rows columns
  lassign $source kind row column
  set pe_loads [lmap load $loads {
    set load_owner [owner_of $load]
    if {[lindex $load_owner 0] ne "pe"} continue
    set load_owner
  }]
  if {$kind eq "row"} {
    set halves [lsort -unique [lmap load $pe_loads {
      if {[lindex $load 1] != $row} continue
      expr {[lindex $load 2] < $columns / 2 ? "left" : "right"}
    }]]
    if {![llength $halves]} {
      return {}
    }
    set half [expr {[llength $halves] == 1 ? $halves : "both"}]
    return [list broadcast$row broadcast_$half$row broadcast]
  }
  if {$kind eq "pe"} {
    foreach load $loads {
      if {[lrange [owner_of $load] 0 2] ne $source} {
        set step [expr {$row == $rows - 1 ? "accumulator" : "psum"}]
        return [list $step$column ${step}_row$row $step]
      }
    }
    return {}
  }
  if {[llength $pe_loads]} {
    return [list tile[lindex $pe_loads 0 2] tile]
  }
  return {}
}

set routed 0
array set hpwl {}
array set wire {}
array set trees {}
foreach inst [$block getInsts] {
  set source [owner_of $inst]
  if {[is_tree_repeater $inst] || ($source eq "" && ![[$inst getMaster] isSequential])} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [tree $iterm] nets loads
    set keys [tree_keys $source $loads]
    if {![llength $keys]} {
      continue
    }
    set length 0.0
    set routed_sum 0.0
    foreach net $nets {
      set length [expr {$length + [net_hpwl $net]}]
      set routed_sum [expr {$routed_sum + [routed_length $net]}]
    }
    if {$routed_sum > 0} {
      set routed 1
    }
    foreach key $keys {
      if {![info exists trees($key)]} {
        set trees($key) 0
        set hpwl($key) 0.0
        set wire($key) 0.0
      }
      incr trees($key)
      set hpwl($key) [expr {$hpwl($key) + $length}]
      set wire($key) [expr {$wire($key) + $routed_sum}]
    }
  }
}

set empty {}
for {set row 0} {$row < $rows} {incr row} {
  if {![info exists trees(broadcast$row)]} {
    lappend empty "row $row"
  }
}
item broadcast [expr {![llength $empty]}] \
  "[expr {[info exists trees(broadcast)] ? $trees(broadcast) : 0}] trees, rows without one: [some $empty]"
set empty {}
for {set column 0} {$column < $columns} {incr column} {
  foreach step {psum accumulator} {
    if {![info exists trees($step$column)]} {
      lappend empty "$step $column"
    }
  }
}
for {set row 0} {$row < $rows - 1} {incr row} {
  if {![info exists trees(psum_row$row)]} {
    lappend empty "from row $row"
  }
}
item psum [expr {![llength $empty]}] \
  "[expr {[info exists trees(psum)] ? $trees(psum) : 0}] trees down the columns and \
[expr {[info exists trees(accumulator)] ? $trees(accumulator) : 0}] into the accumulators, empty: [some $empty]"

# WEIGHT PATH
# From the read data pins of the weight macros (the 256 x 128 macros) forward through repeaters to
# the next registers, four times: the channel registers, the first and the last tile stage, and
# the PE weight registers. A net counts where it leads to a register of the next stage, so a
# branch into other logic alone (MBIST compare, host read mux) is left out, while a net that also
# feeds such logic counts with all its wire. Pairs are the macros taken two by two from west to east.
set weight_stages {"macro to channel" "channel to first" "first to last" "last to PE"}

# Repair drives two of the last stage's nets with CKINVDC inverters, which count as repeaters here.
proc is_path_repeater {master_name} {
  expr {[is_repeater $master_name] || [string match CKINVDC* $master_name]}
}

# Nets from a net forward through repeaters that lead to a register's data pin, and those registers
proc path_hop {net} {
  set nets {}
  set registers {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[$load getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend registers $inst
    } elseif {[is_path_repeater [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [path_hop [$output getNet]] branch_nets branch_registers
          lappend nets {*}$branch_nets
          lappend registers {*}$branch_registers
        }
      }
    }
  }
  if {[llength $registers]} {
    set nets [linsert $nets 0 $net]
  }
  list $nets $registers
}

proc outline_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
}

set weight_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend weight_macros [list $inst [lindex [centre $inst] 0]]
  }
}
set weight_macros [lmap entry [lsort -real -index 1 $weight_macros] {lindex $entry 0}]
set pairs [expr {[llength $weight_macros] / 2}]
set macro_boxes [lmap inst $weight_macros {$inst getBBox}]
set faults {}
if {![llength $weight_macros] || [llength $weight_macros] % 2} {
  lappend faults "[llength $weight_macros] weight macros, not pairs"
}

# A pair's channel lies between its two macros, over their height.
array set channel_box {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  lassign [outline_um [lindex $weight_macros [expr {2 * $pair}]]] - west_bottom west_right west_top
  lassign [outline_um [lindex $weight_macros [expr {2 * $pair + 1}]]] east_left east_bottom - east_top
  set channel_box($pair) [list $west_right [expr {min($west_bottom, $east_bottom)}] $east_left \
    [expr {max($west_top, $east_top)}]]
}

set front {}
set unconnected {}
foreach inst $weight_macros {
  set pair [expr {[lsearch $weight_macros $inst] / 2}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      dict incr unconnected $pair
    } else {
      lappend front $pair [$iterm getNet]
    }
  }
}
dict for {pair count} $unconnected {
  lappend faults "pair $pair has $count macro outputs unconnected"
}

array set path_nets {}
array set path_wire {}
array set path_over {}
array set layer_length {}
array set stage_registers {}
set seen {}
set in_channel {}
set unrouted 0
set pe_weights {}
set outside_pes {}
set m6 [[$block getTech] findLayer M6]
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach stage {0 1 2 3} {
  set next {}
  set open {}
  foreach {pair net} $front {
    lassign [path_hop $net] nets registers
    if {![llength $registers]} {
      dict incr open $pair
    }
    foreach net $nets {
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      set key $stage,$pair
      foreach name [list path_nets($key) path_wire($key) path_over($key)] {
        if {![info exists $name]} {
          set $name 0
        }
      }
      incr path_nets($key)
      set net_wire [$net getWire]
      if {$net_wire eq "NULL" || [$net_wire getLength] == 0} {
        incr unrouted
        continue
      }
      incr path_wire($key) [$net_wire getLength]
      $itr begin $net_wire
      while {[$itr next $shape]} {
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        if {![info exists layer_length($layer)]} {
          set layer_length($layer) 0
        }
        incr layer_length($layer) [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        if {[$shape getTechLayer] ne $m6} {
          continue
        }
        foreach box $macro_boxes {
          set overlap_x [expr {min([$shape xMax], [$box xMax]) - max([$shape xMin], [$box xMin])}]
          set overlap_y [expr {min([$shape yMax], [$box yMax]) - max([$shape yMin], [$box yMin])}]
          if {$overlap_x > 0 && $overlap_y > 0} {
            incr path_over($key) [expr {max($overlap_x, $overlap_y)}]
          }
        }
      }
    }
    foreach register $registers {
      set name [regsub -all {\[\d+\]} [plain_name $register] {[*]}]
      dict incr stage_registers($stage) $name
      lassign [centre $register] x y
      lappend xs(weight$stage,$pair) $x
      lappend ys(weight$stage,$pair) $y
      if {$stage == 0} {
        dict incr in_channel $pair [inside $x $y $channel_box($pair)]
      }
      if {$stage < 3} {
        foreach output [$register getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next $pair [$output getNet]
          }
        }
      } elseif {[lindex [owner_of $register] 0] eq "pe"} {
        dict incr pe_weights [lrange [owner_of $register] 1 2]
      } else {
        lappend outside_pes [plain_name $register]
      }
    }
  }
  dict for {pair count} $open {
    lappend faults "$count bits of pair $pair reach no register ([lindex $weight_stages $stage])"
  }
  for {set pair 0} {$pair < $pairs} {incr pair} {
    if {![info exists path_nets($stage,$pair)]} {
      lappend faults "pair $pair has no net [lindex $weight_stages $stage]"
    }
  }
  set front $next
}

# Sum of a weight path figure over stages and pairs, and the same in um
proc path_sum {array {stage *} {pair *}} {
  upvar #0 $array values
  set sum 0
  foreach key [array names values $stage,$pair] {
    incr sum $values($key)
  }
  return $sum
}

proc path_um {array {stage *} {pair *}} {
  expr {double([path_sum $array $stage $pair]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set weight_nets [path_sum path_nets]
if {$weight_nets > 0 && $unrouted == $weight_nets} {
  lappend faults "no routed wire on its $weight_nets nets"
} elseif {$unrouted} {
  lappend faults "$unrouted of $weight_nets nets without routed wire"
}
set unfed {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $pe_weights [list $row $column]]} {
      lappend unfed "($row, $column)"
    }
  }
}
if {[llength $unfed]} {
  lappend faults "[llength $unfed] PEs without weight bits: [some $unfed]"
}
if {[llength $outside_pes]} {
  lappend faults "[llength $outside_pes] registers after the last stage outside the PEs: [some $outside_pes]"
}
set weight_bits [tcl::mathop::+ 0 {*}[dict values $pe_weights]]
item weight_path [expr {![llength $faults]}] [format \
  "%d macros in %d pairs to %d weight bits in %d PEs, %d nets, routed wire %.0f um, M6 over the macros %.0f um%s" \
  [llength $weight_macros] $pairs $weight_bits [dict size $pe_weights] $weight_nets [path_um path_wire] \
  [path_um path_over] [expr {[llength $faults] ? "; [join $faults {; }]" : ""}]]

# REPORT
proc spread {group} {
  if {![info exists ::xs($group)]} {
    return [format "%6s %6s %6s %6s %6s %6s" - - - - - -]
  }
  format "%6.1f %6.1f %6.1f %6.1f %6.1f %6.1f" \
    [percentile $::xs($group) 0.1] [percentile $::xs($group) 0.5] [percentile $::xs($group) 0.9] \
    [percentile $::ys($group) 0.1] [percentile $::ys($group) 0.5] [percentile $::ys($group) 0.9]
}

proc share {count total} {
  if {$total == 0} {
    return "     -"
  }
  format "%5.1f%%" [expr {100.0 * $count / $total}]
}

proc length {array key} {
  upvar #0 $array values
  if {![info exists values($key)]} {
    return "       -"
  }
  format "%8.0f" $values($key)
}

set lines {}
lappend lines "database $database"
lappend lines [format "array region %.1f %.1f %.1f %.1f um, %d rows of %d PEs" {*}$array_box $rows $columns]
lappend lines [format "tiles %.2f x %.2f um from %.1f %.1f to %.1f %.1f um, %s" $tile_width $tile_height \
  {*}$tiles_box $tiles_source]
lappend lines "lengths in um: hpwl from the placed pins, wire from the routed wires\
[expr {$routed ? "" : " (none in this database)"}]"
lappend lines ""
lappend lines "PE ROWS                  x10    x50    x90    y10    y50    y90  array   tile    bcast hpwl   wire  left hpwl  right hpwl"
for {set row 0} {$row < $rows} {incr row} {
  set count [llength $xs(row$row)]
  lappend lines [format "row %-2d %6d cells  %s %s %s %5d %s %s %s %s" $row $count [spread row$row] \
    [share $in_array(row$row) $count] [share $in_tile(row$row) $count] \
    [expr {[info exists trees(broadcast$row)] ? $trees(broadcast$row) : 0}] \
    [length hpwl broadcast$row] [length wire broadcast$row] \
    [length hpwl broadcast_left$row] [length hpwl broadcast_right$row]]
}
lappend lines ""
lappend lines "PE COLUMNS               x10    x50    x90    y10    y50    y90  array   tile    psum hpwl    wire   acc hpwl    wire  tile data hpwl    wire"
for {set column 0} {$column < $columns} {incr column} {
  set count [llength $xs(column$column)]
  lappend lines [format "column %-2d %6d cells %s %s %s %5d %s %s %s %s %s %s" $column $count \
    [spread column$column] [share $in_array(column$column) $count] [share $in_tile(column$column) $count] \
    [expr {[info exists trees(psum$column)] ? $trees(psum$column) : 0}] \
    [length hpwl psum$column] [length wire psum$column] \
    [length hpwl accumulator$column] [length wire accumulator$column] \
    [length hpwl tile$column] [length wire tile$column]]
}
lappend lines ""
lappend lines "PARTIAL SUMS BY ROW         trees  hpwl      wire"
for {set row 0} {$row < $rows} {incr row} {
  set step [expr {$row == $rows - 1 ? "accumulator" : "psum"}]
  lappend lines [format "row %d to %-16s %5d %s  %s" $row \
    [expr {$row == $rows - 1 ? "accumulators" : "row [expr {$row + 1}]"}] \
    [expr {[info exists trees(${step}_row$row)] ? $trees(${step}_row$row) : 0}] \
    [length hpwl ${step}_row$row] [length wire ${step}_row$row]]
}
lappend lines ""
lappend lines "ROW CELLS OUTSIDE THE PES                     x10    x50    x90    y10    y50    y90  in row band"
dict for {row insts} [lsort -stride 2 -integer -index 0 $row_cells] {
  lappend lines [format "row %-2d %6d cells                       %s %s" $row [llength $insts] \
    [spread row_cells$row] [share $row_home($row) [llength $insts]]]
}
lappend lines ""
lappend lines "COLUMN CELLS BY NAME (accumulator, requant)     x10    x50    x90    y10    y50    y90  under column"
dict for {column insts} [lsort -stride 2 -integer -index 0 $column_cells] {
  lappend lines [format "column %-2d %6d cells                    %s %s" $column [llength $insts] \
    [spread column_cells$column] [share $column_home($column) [llength $insts]]]
}
lappend lines ""
set all_x {}
set all_in_array 0
set all_in_tile 0
for {set row 0} {$row < $rows} {incr row} {
  lappend all_x {*}$xs(row$row)
  incr all_in_array $in_array(row$row)
  incr all_in_tile $in_tile(row$row)
}
set west 0
foreach x $all_x {
  incr west [expr {$x < [lindex $array_box 0]}]
}
lappend lines [format "all PEs %d cells, %s in the array region, %s in their tiles, %d west of x = %.1f um" \
  [llength $all_x] [share $all_in_array [llength $all_x]] [share $all_in_tile [llength $all_x]] $west \
  [lindex $array_box 0]]
foreach {label key} {"row broadcast" broadcast "partial sums down the columns" psum \
    "partial sums into the accumulators" accumulator "tile data from the weight registers" tile} {
  lappend lines [format "%-36s %5d trees, hpwl %s um, wire %s um" $label \
    [expr {[info exists trees($key)] ? $trees($key) : 0}] [length hpwl $key] [length wire $key]]
}

lappend lines [format "%-36s %5d nets,  wire %8.0f um, M6 over the weight macros %.0f um" \
  "weight path, macro pins to PE weights" $weight_nets [path_um path_wire] [path_um path_over]]

# Weight path by pair and stage
lappend lines ""
lappend lines "WEIGHT PATH, ROUTED WIRE IN UM  [join [lmap stage $weight_stages {format %17s $stage}] {}]            total   M6 over macros"
for {set pair 0} {$pair < $pairs} {incr pair} {
  set macros [lrange $weight_macros [expr {2 * $pair}] [expr {2 * $pair + 1}]]
  set label [format "pair %d, x %.1f to %.1f um" $pair [lindex [outline_um [lindex $macros 0]] 0] \
    [lindex [outline_um [lindex $macros end]] 2]]
  lappend lines [format "%-31s %s %16.0f %16.0f" $label \
    [join [lmap stage {0 1 2 3} {format %17.0f [path_um path_wire $stage $pair]}] {}] \
    [path_um path_wire * $pair] [path_um path_over * $pair]]
}
lappend lines [format "%-31s %s %16.0f %16.0f" "all pairs" \
  [join [lmap stage {0 1 2 3} {format %17.0f [path_um path_wire $stage]}] {}] \
  [path_um path_wire] [path_um path_over]]
lappend lines [format "%-31s %s" "M6 over the weight macros" \
  [join [lmap stage {0 1 2 3} {format %17.0f [path_um path_over $stage]}] {}]]
lappend lines [format "%-31s %s %16d" "nets" \
  [join [lmap stage {0 1 2 3} {format %17d [path_sum path_nets $stage]}] {}] $weight_nets]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set names [lmap inst [lrange $weight_macros [expr {2 * $pair}] [expr {2 * $pair + 1}]] {plain_name $inst}]
  lappend lines "pair $pair: [join $names {, }]"
}
lappend lines ""
lappend lines "WEIGHT PATH REGISTERS                     x10    x50    x90    y10    y50    y90"
foreach stage {0 1 2 3} label {"channel registers" "first stage" "last stage" "PE weight registers"} {
  for {set pair 0} {$pair < $pairs} {incr pair} {
    lappend lines [format "%-20s pair %d %6d  %s" $label $pair \
      [expr {[info exists xs(weight$stage,$pair)] ? [llength $xs(weight$stage,$pair)] : 0}] [spread weight$stage,$pair]]
  }
}
lappend lines "channel registers in their pair's channel: [join [lmap {pair count} $in_channel {
  format "pair %d %d of %d" $pair $count [llength $xs(weight0,$pair)]
}] {, }]"
foreach stage {0 1 2 3} {
  set ends {}
  if {[info exists stage_registers($stage)]} {
    dict for {name count} $stage_registers($stage) {
      lappend ends "$count $name"
    }
  }
  lappend lines "[lindex $weight_stages $stage] ends at [some $ends]"
}
set layer_total [tcl::mathop::+ 0 {*}[lmap layer [array names layer_length] {set layer_length($layer)}]]
if {$layer_total > 0} {
  set shares [lmap layer [lsort -dictionary [array names layer_length]] {
    format "%s %.1f%%" $layer [expr {100.0 * $layer_length($layer) / $layer_total}]
  }]
  lappend lines [format "layers of the weight path, from its wire shapes (%.0f um): %s" \
    [expr {double($layer_total) / $dbu}] [join $shares {, }]]
}

# ROUTED WIRE
# Wire on each layer inside the array region, against what its tracks could hold there
if {$routed} {
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  lassign [lmap value $array_box {expr {round($value * $dbu)}}] left bottom right top
  array set layer_wire {}
  foreach net [$block getNets] {
    set net_wire [$net getWire]
    if {$net_wire eq "NULL"} {
      continue
    }
    $itr begin $net_wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set overlap_x [expr {min([$shape xMax], $right) - max([$shape xMin], $left)}]
      set overlap_y [expr {min([$shape yMax], $top) - max([$shape yMin], $bottom)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set layer [[$shape getTechLayer] getName]
        if {![info exists layer_wire($layer)]} {
          set layer_wire($layer) 0
        }
        incr layer_wire($layer) [expr {max($overlap_x, $overlap_y)}]
      }
    }
  }
  lappend lines ""
  lappend lines "ROUTED WIRE IN THE ARRAY REGION    wire um   track um   share"
  foreach layer [lsort -dictionary [array names layer_wire]] {
    set tech_layer [[$block getTech] findLayer $layer]
    set pitch [$tech_layer getPitch]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
      set tracks [expr {double($top - $bottom) / $pitch * ($right - $left) / $dbu}]
    } else {
      set tracks [expr {double($right - $left) / $pitch * ($top - $bottom) / $dbu}]
    }
    lappend lines [format "%-30s %10.0f %10.0f %6.1f%%" $layer [expr {double($layer_wire($layer)) / $dbu}] \
      $tracks [expr {100.0 * $layer_wire($layer) / $dbu / $tracks}]]
  }
}

file mkdir [file dirname $report_path]
set file [open $report_path w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
finish array_spread

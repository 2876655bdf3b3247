set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set library_corners {slow LIB_FILES fast FAST_LIB_FILES}
source $flow_dir/libraries.tcl
source $flow_dir/reports.tcl

read_db $::env(RESULTS_DIR)/3_spares.odb
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $hold_cells
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# CLOCK ROOTS
# Each root mux is moved to the centre of the box of the register and macro clock pins
# that it reaches, through the clock gates, and the tree is then built from there. The placer
# had put the core mux between its clock inputs, about 25 um below and 30 um west of that
# centre, so that the clock ran down from the north pin past the tree's root and back up.
proc clock_pin_box {net} {
  set box {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set gate [string match ICG* [$master getName]]
      if {$gate && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {!$gate && ([$master isBlock] || [$master findMTerm CLK] ne "NULL")} {
        lassign [$iterm getAvgXY] - x y
        if {![llength $box]} {
          set box [list $x $y $x $y]
        }
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $box
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach mux $clock_root_muxes {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match $mux.* [$inst getName]]} {
      lappend cells $inst
    }
  }
  set output [[$block findInst $mux.u_cell] findITerm Y]
  lassign [clock_pin_box [$output getNet]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  foreach inst $cells {
    $inst setLocation $x $y
  }
  puts [format "cts: %d cells of %s to (%.1f, %.1f) um, the centre of its clock pins" [llength $cells] $mux \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
detailed_placement

# CLOCK TREES
# One tree for each root mux output and one for tck. The SRAM clock pins sit behind the
# clock gates of their wrappers, whose clock inputs are sinks of the register tree, so
# each macro is clocked from the same tree as the registers in its channel.
# The slew limit is set on the whole clock network, so that every level of the tree meets
# it and not only the register pins.
set_max_transition -clock_path $clock_slew [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_slew -max_skew $clock_skew
set_propagated_clock [all_clocks]

# SCAN ORDER
# The chains were stitched by placement, before the tree existed, and neighbours in a chain
# often hung on different leaves, where the shift path needed hold delay for the skew. Each
# chain keeps its flops and is walked again leaf by leaf down the built tree.
source $flow_dir/scan_order.tcl

# CONSTRAINTS AGAIN
# Port delays count from the mean clock arrival at the registers, which the SDC reads
# off the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_max_transition -clock_path $clock_slew [all_clocks]
estimate_parasitics -placement
stage_summary 4_cts_built

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
stage_summary 4_cts
stage_paths 4_cts

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def

set script_dir [file dirname [info script]]
source $script_dir/layout_common.tcl
source $script_dir/../flow/reports.tcl
source $script_dir/test_holds.tcl

# LAYOUT
# A layout with its clock tree (DEF), or a netlist alone (NETLIST and TOP)
set corner [env_or CORNER SS]
set platform [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set libraries $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach pattern [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                     OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
                     SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
    read_liberty $libraries/asap7sc7p5t_$pattern
  }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $libraries/$macro.lib
}
if {[info exists ::env(NETLIST)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_verilog $::env(NETLIST)
  link_design [env_or TOP kiewa_trg]
} else {
  read_layout [env_or DEF build/kiewa_trg/final.def]
}
set ::clock_tree_built 1
set sdc_file [env_or SDC constraints/func.sdc]
set mode [file rootname [file tail $sdc_file]]
read_mode_sdc $sdc_file
# PARASITICS
# Extracted from the routed wires with the platform's rules, or read from SPEF, whose divider
# ('|' where instance names hold a '/') the session takes while it reads the file. The platform's
# estimate for unrouted clock nets is far above the M5 that the tree runs on.
if {[env_or SPEF ""] ne ""} {
  set divider /
  set file [open $::env(SPEF)]
  while {[gets $file line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $file
  sta::set_path_divider $divider
  read_spef $::env(SPEF)
  sta::set_path_divider /
  set parasitics_key ""
} elseif {![info exists ::env(NETLIST)]} {
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics_key _platform_rc
} else {
  set parasitics_key ""
}
set_propagated_clock [all_clocks]

# SKEW AND INSERTION
# For each clock that reaches registers, over all its sinks, macros behind their clock gates
# too: the spread of its rising edge at most a tenth of its period, and the insertion delay
# at most half the core period, so that the 5% derate on the tree stays under 18 ps. The
# item names the corner, so that a miss at one corner can stand open without hiding another.
# Without the sign-off's SPEF the item also names the session's own parasitics, because that
# figure is coarser and must not stand for the sign-off's.
set skew_pct      [env_or SKEW_PCT 10.0]
set insertion_max [env_or INSERTION_PS 357.0]
set skews {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![llength [all_registers -clock $name -clock_pins]]} continue
  set period [get_property $clock period]
  sta::redirect_string_begin
  report_clock_latency -clock $name -digits 2
  set latency_report [sta::redirect_string_end]
  if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n\s+(-?[\d.]+) skew} $latency_report -> early late skew]} {
    item ${name}_$corner$parasitics_key 0 "no latency reported"
    continue
  }
  dict set skews $name $skew
  set skew_limit [expr {$period * $skew_pct / 100.0}]
  item ${name}_$corner$parasitics_key [expr {$skew <= $skew_limit && $late <= $insertion_max}] \
    [format "insertion %.1f to %.1f ps (at most %.0f), skew %.1f ps (at most %.1f) at %s in %s" \
      $early $late $insertion_max $skew $skew_limit $corner $mode]
}

# UNCLOCKED PINS
# Every register, macro and clock gate clock pin takes a rising clock edge. The clock pins of
# spare cells are tied off on purpose and counted apart.
lassign [unclocked_clock_pins] clock_pins unclocked tied
item unclocked [expr {[llength $clock_pins] > 0 && [llength $unclocked] == 0}] \
  "[llength $clock_pins] register, macro and gate clock pins, [llength $unclocked] with no rising clock edge\
    ([some $unclocked]), [llength $tied] spare clock pins tied at $corner in $mode"

# GATED BRANCHES
# Each register or macro clock pin belongs to the free tree or to the branch behind the last
# clock gate on its way from the port. For each clock the difference between any gated sink and
# any free sink stays within the same tenth of the period.
proc clock_sinks_by_gate {} {
  set block [ord::get_db_block]
  set sinks {}
  set seen {}
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend pending [list [$bterm getNet] free]
      }
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net branch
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
      set pin [[$iterm getMTerm] getName]
      set gate [string match ICG* [$master getName]]
      if {$gate && $pin ne "CLK"} {
        continue
      }
      if {!$gate && ([$master isBlock] || [$master findMTerm CLK] ne "NULL")} {
        dict set sinks [string map {\\ {}} [$inst getName]]/$pin [list $branch [$master isBlock]]
        continue
      }
      set next $branch
      if {$gate} {
        set next [$inst getName]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $next]
        }
      }
    }
  }
  return $sinks
}

# Count, then min, mean and max of the late and of the early arrivals of one class of sinks
proc spread {class arrivals} {
  if {![dict exists $arrivals "$class late"]} {
    return "$class none"
  }
  set text "$class [llength [dict get $arrivals "$class late"]]"
  foreach side {late early} {
    set times [dict get $arrivals "$class $side"]
    append text [format ", %s %.1f/%.1f/%.1f" $side [tcl::mathfunc::min {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
  }
  return $text
}

set sink_branches [clock_sinks_by_gate]
set notes {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set free {}
  set gated {}
  set gates {}
  set unplaced {}
  set classes {}
  set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
  foreach pin [all_registers -clock $name -clock_pins] {
    if {$name ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
      continue
    }
    if {![dict exists $sink_branches [get_full_name $pin]]} {
      lappend unplaced [get_full_name $pin]
      continue
    }
    lassign [dict get $sink_branches [get_full_name $pin]] branch macro
    # A pin without a rising edge is counted by the unclocked item. A sink on the inverted
    # clock, such as the TAP's falling-edge tdo flop, counts from the clock's falling edge.
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set fall [get_property $pin arrival_max_fall]
    if {[string is double -strict $fall] && $fall < $arrival} {
      set arrival [expr {$arrival - $fall_edge}]
      set early [expr {$early - $fall_edge}]
    }
    if {$branch eq "free"} {
      lappend free $arrival
      set class free
    } else {
      lappend gated $arrival
      dict set gates $branch 1
      set class [expr {$macro ? "behind macro gates" : "behind register gates"}]
    }
    dict lappend classes "$class late" $arrival
    dict lappend classes "$class early" $early
    lappend sink_rows($name) [list [get_full_name $pin] $branch $class $arrival $early]
  }
  if {[llength $unplaced]} {
    item ${name}_gated 0 "[llength $unplaced] register clock pins of $name not reached from a clock port ([some $unplaced]) at $corner in $mode"
    continue
  }
  if {![llength $gated]} {
    continue
  }
  lappend notes "$name insertion in ps (min/mean/max) at $corner in $mode: [spread free $classes];\
    [spread "behind register gates" $classes]; [spread "behind macro gates" $classes]"
  if {![llength $free]} {
    item ${name}_gated 0 "no free sink of $name to compare its gated branches with at $corner in $mode"
    continue
  }
  set free [lsort -real $free]
  set gated [lsort -real $gated]
  set difference [expr {max([lindex $gated end] - [lindex $free 0], [lindex $free end] - [lindex $gated 0])}]
  set limit [expr {[get_property $clock period] * $skew_pct / 100.0}]
  item ${name}_gated [expr {$difference <= $limit}] \
    [format "%d gates, gated sinks %.1f to %.1f ps, free sinks %.1f to %.1f ps, largest difference %.1f ps (at most %.1f) at %s in %s" \
      [dict size $gates] [lindex $gated 0] [lindex $gated end] [lindex $free 0] [lindex $free end] $difference $limit \
      $corner $mode]
}

# CLOCK SLEW
# Every pin of the clock trees, from each clock port through buffers, gates and muxes to the
# register and macro clock pins, within the specification's limit at this corner too
set slew_limit [env_or CLOCK_SLEW_PS 60.0]
set tree_pins [clock_network_pins]
set worst_slew 0.0
set worst_pin none
set over {}
foreach name $tree_pins {
  set slew [get_property [get_pins $name] slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
  if {$slew > $slew_limit} {
    lappend over $name
  }
}
item slew [expr {[llength $tree_pins] > 0 && [llength $over] == 0}] \
  [format "%d tree pins, worst %.1f ps at %s (at most %.0f), %d over%s at %s in %s" [llength $tree_pins] \
    $worst_slew $worst_pin $slew_limit [llength $over] \
    [expr {[llength $over] ? " ([some $over])" : ""}] $corner $mode]

# BRANCHES AND CROSSINGS
# Not items, and only on request (CLOCK_BRANCHES=1), for comparing trees between layouts: each
# clock's classes and each group of its branches with their insertion and own skew, and the clock
# pins at both ends of the worst setup paths between axi_clk and core_clk. A group is one gate
# name without its indices, or for free sinks the unit that holds the register.
proc arrival_text {rows} {
  set late [lmap row $rows {lindex $row 3}]
  set early [lmap row $rows {lindex $row 4}]
  format "late %.1f/%.1f/%.1f, early %.1f/%.1f/%.1f, skew %.1f" [tcl::mathfunc::min {*}$late] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] \
    [tcl::mathfunc::max {*}$early] [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
}

proc group_name {name} {
  regsub -all {\[\d+\]} [string map {\\ {}} $name] {[*]}
}

if {[env_or CLOCK_BRANCHES 0]} {
  foreach name [lsort [array names sink_rows]] {
    set by_class {}
    set by_group {}
    set gates_of {}
    foreach row $sink_rows($name) {
      lassign $row pin branch class
      dict lappend by_class $class $row
      if {$branch eq "free"} {
        set parts [split [group_name [regsub {/[^/]*$} $pin {}]] .]
        if {[llength $parts] == 1} {
          set group "free, top level"
        } else {
          set group "free, [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]"
        }
      } else {
        set group [group_name $branch]
        dict set gates_of $group $branch 1
      }
      dict lappend by_group $group $row
    }
    lappend notes "$name insertion in ps (min/mean/max) and skew by class and branch at $corner in $mode, [llength $sink_rows($name)] sinks"
    dict for {class rows} $by_class {
      lappend notes [format "  class %-24s %6d sinks, %s" $class [llength $rows] [arrival_text $rows]]
    }
    set groups [lsort -real -decreasing -index 1 [lmap {group rows} $by_group {
      list $group [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
    }]]
    foreach entry $groups {
      set group [lindex $entry 0]
      set rows [dict get $by_group $group]
      set gates [expr {[dict exists $gates_of $group] ? [dict size [dict get $gates_of $group]] : 0}]
      lappend notes [format "  branch %s, %d gates, %d sinks, %s" $group $gates [llength $rows] [arrival_text $rows]]
    }
  }

  set crossings {}
  set clock_names [lmap clock [all_clocks] {get_name $clock}]
  if {"axi_clk" in $clock_names && "core_clk" in $clock_names} {
    foreach {from to} {axi_clk core_clk core_clk axi_clk} {
      foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
          -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_cells -of_objects [get_property $path_end startpoint]]
        set end [get_cells -of_objects [get_property $path_end endpoint]]
        lappend crossings [list [get_property $path_end slack] $from $to $start $end]
      }
    }
  }
  set shown {}
  foreach crossing [lsort -real -index 0 $crossings] {
    lassign $crossing slack from to start end
    set key "[group_name [get_full_name $start]] [group_name [get_full_name $end]]"
    if {[dict exists $shown $key] || [dict size $shown] >= [env_or CROSSING_PATHS 6]} {
      continue
    }
    dict set shown $key 1
    set launch_pin [get_pins -of_objects $start -filter "lib_pin_name == CLK"]
    set capture_pin [get_pins -of_objects $end -filter "lib_pin_name == CLK"]
    set launch [get_property $launch_pin arrival_max_rise]
    set capture [get_property $capture_pin arrival_min_rise]
    lappend notes [format "crossing %s to %s, setup slack %.1f ps: %s %s late %.1f ps, %s %s early %.1f (late %.1f) ps,\
      capture early less launch late %.1f ps, at %s in %s" $from $to $slack [get_full_name $launch_pin] $from $launch \
      [get_full_name $capture_pin] $to $capture [get_property $capture_pin arrival_max_rise] [expr {$capture - $launch}] \
      $corner $mode]
  }
}

# DERATE ON THE TREE
# Not an item: each clock's skew again with the 5% derate taken off the clock network, to show
# how much of the skew the derate makes.
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -clock $side $kind 1.0
  }
}
dict for {name skew} $skews {
  sta::redirect_string_begin
  report_clock_latency -clock $name -digits 2
  set latency_report [sta::redirect_string_end]
  if {[regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n\s+(-?[\d.]+) skew} $latency_report -> early late plain]} {
    lappend notes [format "%s skew %.1f ps, %.1f ps with the clock network at derate 1.0, so %.1f ps from the derate, at %s in %s" \
      $name $skew $plain [expr {$skew - $plain}] $corner $mode]
  }
}
foreach note $notes {
  puts "NOTE  $note"
}

finish clocks

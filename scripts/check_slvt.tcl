set script_dir [file dirname [info script]]
source $script_dir/layout_common.tcl

set def_file [env_or DEF build/kiewa_trg/3_place.def]
read_layout $def_file

# SLVT SHARE
# The specification's limit counts cells. Macros, taps, fill and decap are no logic.
set limit 28.0
set counted 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr counted
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$counted ? 100.0 * $slvt / $counted : 100.0}]
item share [expr {$counted > 0 && $share <= $limit}] \
  [format "%.2f%% (%d SLVT of %d cells; at most %.0f%%)" $share $slvt $counted $limit]

finish slvt

# The read data of the second weight pair from the west is cut from its channel registers.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend macros [list $inst [[$inst getBBox] xMin]]
  }
}
foreach entry [lrange [lsort -integer -index 1 $macros] 2 3] {
  foreach iterm [[lindex $entry 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
}

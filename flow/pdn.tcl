add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power $power_net -ground $ground_net

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left   [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# CORE GRID
define_pdn_grid -name core -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset] -starts_with POWER
}

# BUMP MESH
# Each bump lands on a VDD and VSS strap pair centred under it, with one more pair
# between bumps.
set mesh_width   [dict get $mesh_strap width]
set mesh_spacing [dict get $mesh_strap spacing]
set mesh_pitch   [expr {$bump_pitch / $mesh_per_bump}]
set pair_centre  [expr {$mesh_width + $mesh_spacing / 2.0}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$bump_offset - $core_bottom - $pair_centre}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$bump_offset - $core_left - $pair_centre}] -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches: the default via arrays above M6 break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MEMORIES
# The M5 straps of the core grid cross each macro and drop onto its M4 supply pins.
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo [list $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Standard cells first, so that times and loads read in ps and fF. A stage that sets
# library_corners (corner name and the variable of its files) times each corner, with the
# typical-only macro views in all of them.
if {[info exists library_corners]} {
  define_corners {*}[dict keys $library_corners]
  dict for {corner variable} $library_corners {
    foreach lib [concat $::env($variable) $::env(MACRO_LIB_FILES)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

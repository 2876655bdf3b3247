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

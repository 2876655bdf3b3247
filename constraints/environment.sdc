# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they take twice the margin, on their
# checks as well as their delays.
set macro_views [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $macro_views
set_timing_derate -late -cell_delay 1.10 $macro_views
set_timing_derate -early -cell_check 1.10 $macro_views
set_timing_derate -late -cell_check 1.10 $macro_views

source /opt/signoff/sdc.tcl
create_clock -name test_clk -period 10000 [get_ports tck]
set_case_analysis 1 [get_ports scan_en]
set test [at_mean_arrival test_clk]
set_input_delay {*}$test -max 4000 [get_ports d]
set_input_delay {*}$test -min 0 [get_ports d]
set_output_delay {*}$test -max 4000 [get_ports q]
set_output_delay {*}$test -min 0 [get_ports q]

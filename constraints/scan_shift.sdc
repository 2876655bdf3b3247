set constraints [file dirname [info script]]
source $constraints/test_clock.sdc

# MODE
# Shift: the clock muxes give every register tck
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints/environment.sdc

# PORTS
# Every port is held to 40% of the test period while shifting, the resets too.
source /opt/signoff/sdc.tcl
set test [at_mean_arrival test_clk]
set shift_inputs [get_ports {adc_* thru_in_* ro_ready core_rst_n axi_aresetn
                             axi_awaddr* axi_awprot* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid
                             axi_bready axi_araddr* axi_arprot* axi_arvalid axi_rready
                             tms tdi trst_n scan_in*}]
set shift_outputs [all_outputs]
set_input_delay {*}$test -max 4000 $shift_inputs
set_input_delay {*}$test -min 0 $shift_inputs
set_output_delay {*}$test -max 4000 $shift_outputs
set_output_delay {*}$test -min 0 $shift_outputs

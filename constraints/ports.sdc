source /opt/signoff/sdc.tcl

# ADC
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 300 [get_ports adc_*]
set_input_delay {*}$core -min 0 [get_ports adc_*]

# THROUGH-BUS
set_input_delay {*}$core -max 360 [get_ports thru_in_*]
set_input_delay {*}$core -min 0 [get_ports thru_in_*]
set_output_delay {*}$core -max 360 [get_ports thru_out_*]
set_output_delay {*}$core -min 0 [get_ports thru_out_*]

# READOUT AND TRIGGER
set_input_delay {*}$core -max 320 [get_ports ro_ready]
set_input_delay {*}$core -min 0 [get_ports ro_ready]
set readout_outputs [get_ports {ro_data* ro_valid ro_last trig_*}]
set_output_delay {*}$core -max 320 $readout_outputs
set_output_delay {*}$core -min 0 $readout_outputs

# AXI4-LITE
set axi [at_mean_arrival axi_clk]
set axi_inputs [get_ports {axi_awaddr* axi_awprot* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid
                           axi_bready axi_araddr* axi_arprot* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready
                            axi_rdata* axi_rresp* axi_rvalid}]
set_input_delay {*}$axi -max 700 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 700 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# TEST PORTS
set test [at_mean_arrival test_clk]
set test_inputs [get_ports {tms tdi scan_in*}]
set test_outputs [get_ports {tdo scan_out*}]
set_input_delay {*}$test -max 4000 $test_inputs
set_input_delay {*}$test -min 0 $test_inputs
set_output_delay {*}$test -max 4000 $test_outputs
set_output_delay {*}$test -min 0 $test_outputs

# scan_en is launched from the falling edge of tck
set_input_delay {*}$test -clock_fall -max 4000 [get_ports scan_en]
set_input_delay {*}$test -clock_fall -min 0 [get_ports scan_en]

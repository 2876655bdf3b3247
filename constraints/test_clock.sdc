# TEST CLOCK
create_clock -name test_clk -period 10000 -waveform {0 5000} [get_ports tck]
set_clock_uncertainty -setup 21 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# CLOCK MUXES
# tck and a functional clock both pass each root mux, so its select (test_mode & scan_en) must
# change only while tck is low. It is checked as a clock gate, at the clock's margins.
set_clock_gating_check -setup 21 -hold 8 [get_cells {u_core_clock_mux.* u_axi_clock_mux.*}]

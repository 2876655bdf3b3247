# CORE AND AXI CLOCKS
# axi_aclk is core_clk divided by two outside the block, with rising edges aligned at our pins,
# so the two are timed as one synchronous pair on a common 1428 ps base.
create_clock -name core_clk -period 714 -waveform {0 357} [get_ports core_clk]
create_clock -name axi_clk -period 1428 -waveform {0 714} [get_ports axi_aclk]
set_clock_uncertainty -setup 21 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]

# The chip holds the two pins within 30 ps of each other, and paths between the clocks
# carry that skew on top of their own uncertainty.
set_clock_uncertainty -setup 51 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 51 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 38 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 38 -from [get_clocks axi_clk] -to [get_clocks core_clk]

# WEIGHT STAGING INTO THE WEIGHT MACROS
# The AXI slave takes no staging write while a weight write is pending, and the core writes
# the macros only between the request and its acknowledgement. A core reset clears the
# staging words from its second axi_clk edge on, two core edges after the last write edge
# that the reset lets through. So the staging buffer never changes at an edge where the
# macros write, and stands still for at least one axi_clk cycle after it, with or without
# a reset (the RTL asserts it as staging_stable in the weight memory, in reset too). The
# hold check on these paths moves back one cycle of the launching clock, which spares about
# 1,800 hold buffers for the macros' 50 ps hold on wd_in. Setup stays timed in one cycle.
# In scan shift the macros are written at random and their contents are not observed, so
# the same holds there.
set_multicycle_path -hold 1 -from [get_cells {u_axi_regs.g_stage*.stage_word*}] \
  -to [get_pins {u_classifier.u_weight_memory.g_bank*.u_sram.u_macro/wd_in*}]

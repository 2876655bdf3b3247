# Release 1.3: forced candidate and revision 3, in metal on the base layout of release 1.2.
# Nets are named as in the base's final netlist. Polarities: a scan flop has only QN, so
# each register's QN net carries its complement.

# CELLS
use force_request SDFH near u_axi_regs.cfg_enable$_SDFFE_PP0P_
use force_set NOR2 near u_axi_regs.cfg_enable$_SDFFE_PP0P_
use force_seen SDFH near u_trace.u_pretrigger.candidate$_SDFF_PP0_
use force_seen_next NOR2 near u_trace.u_pretrigger.candidate$_SDFF_PP0_
use candidate_next AO22 near u_trace.u_pretrigger.candidate$_SDFF_PP0_
use force_delay_1 BUF near u_trace.u_pretrigger.candidate$_SDFF_PP0_
use force_delay_2 BUF near u_trace.u_pretrigger.candidate$_SDFF_PP0_
use force_delay_3 BUF near u_trace.u_pretrigger.candidate$_SDFF_PP0_
use force_delay_4 INV near u_trace.u_pretrigger.candidate$_SDFF_PP0_
use force_delay_5 INV near u_trace.u_pretrigger.candidate$_SDFF_PP0_
use revision_bit AO22 near u_axi_regs.axi_rdata[1]$_DFFE_PP_

# NETS
# _061784_ is the complement of the enable of CTRL bits 1:0 (an applied CTRL write with
# strobe 0), _000782_ the complement of write_data[2], net5480 the core reset asserted,
# net13358 the coincidence candidate behind the core reset, net12706 the ID register's
# select on the read data, and _053837_ one term of read data bit 1.
net force_set_d
net force_request_n
net force_delayed_1
net force_delayed_2
net force_delayed_3
net force_delayed_4
net force_delayed_5
net force_seen_d
net force_seen_n
net candidate_d
net revision_value

# FORCE REQUEST ON AXI_CLK
connect force_set/A _061784_
connect force_set/B _000782_
connect force_set/Y force_set_d
connect force_request/D force_set_d
connect force_request/QN force_request_n
clock force_request/CLK clknet_leaf_13__018876_
connect force_request/SE net9834

# FORCE SEEN ON CORE_CLK, CLEARED BY THE CORE RESET
# The core_clk leaves arrive about 58 ps after the axi_clk leaves at the fast corner, so three
# buffers and an inverter pair delay the request for the hold time of force_seen and the
# candidate register.
connect force_delay_1/A force_request_n
connect force_delay_1/Y force_delayed_1
connect force_delay_2/A force_delayed_1
connect force_delay_2/Y force_delayed_2
connect force_delay_3/A force_delayed_2
connect force_delay_3/Y force_delayed_3
connect force_delay_4/A force_delayed_3
connect force_delay_4/Y force_delayed_4
connect force_delay_5/A force_delayed_4
connect force_delay_5/Y force_delayed_5
connect force_seen_next/A net5480
connect force_seen_next/B force_delayed_5
connect force_seen_next/Y force_seen_d
connect force_seen/D force_seen_d
connect force_seen/QN force_seen_n
clock force_seen/CLK clknet_leaf_340__018883_
connect force_seen/SE net9837

# CANDIDATE REGISTER
disconnect u_trace.u_pretrigger.candidate$_SDFF_PP0_/D from net13358
connect candidate_next/A1 net13358
connect candidate_next/A2 net13358
connect candidate_next/B1 force_seen_d
connect candidate_next/B2 force_seen_n
connect candidate_next/Y candidate_d
connect u_trace.u_pretrigger.candidate$_SDFF_PP0_/D candidate_d

# REVISION 3
# The ID select joins the term of bit 1 with the most setup slack, off the path that limits it.
disconnect _101990_/B from _053837_
connect revision_bit/A1 _053837_
connect revision_bit/A2 _053837_
connect revision_bit/B1 net12706
connect revision_bit/B2 net12706
connect revision_bit/Y revision_value
connect _101990_/B revision_value

# SCAN
# Chain 3 crosses from axi_clk to core_clk at scan_lockup_3_1. force_request goes in just
# before the latch and force_seen just after it, so the chain grows by two and keeps its parity.
scan force_request after u_axi_regs.g_layer[0].layer_desc[3]$_SDFFE_PP0P_
scan force_seen after scan_lockup_3_1

# NAMES
rename force_request u_axi_regs.force_request$_SDFF_PP0_
rename force_seen u_trace.u_pretrigger.force_seen$_SDFF_PP0_

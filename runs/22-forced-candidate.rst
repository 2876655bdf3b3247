Forced candidate, a metal-only change on the base of 1.2
========================================================

Release 1.3 adds the forced candidate (CTRL bit 2) and revision 3 of the ID register as a metal-only change on the routed base of release 1.2 (*kiewa-trg specification*, section Release 1.3: forced candidate in metal). The RTL and testbench change is ``eco/force.patch``, the layout change ``eco/force.eco``, and ``make CHANGE=force`` builds both under build/change/force.

Base
----

``make CHANGE=force change`` first runs the flow without the change, which rebuilds the layout of 1.2 from the frozen RTL and scripts, and compares the final DEF with ``eco/force.base``::

    base: build/kiewa_trg/final.def matches eco/force.base
    2de63f1cc6bfa709c99a89bff919657dd6d4a9bea80147573677394cb6652a07  build/kiewa_trg/final.def

That is the SHA-256 of the final DEF of the recording and release runs of 1.2 (runs/21-release-1.2). The first try of the change target failed here, and rightly. The change's RTL list is exported to the flow's environment, so the base was synthesized from the patched copy, laid out again in 7 min and came out with another DEF, which the hash check stopped before any change was applied. The base target now passes the frozen list to the flow, and the layout of 1.2 was restored from the clean release build.

Logic
-----

The patched RTL adds force_request to the AXI registers, force_seen and the OR to the coincidence stage and revision 3 to the package, in 21 added lines and 2 changed ones. The patched copy synthesized again gives the change's synthesis netlist (91,724 cells in the sign-off's count, 1,048 more than for 1.2's RTL; the new logic is a handful of cells, so most of the difference is synthesis mapping the rest of the design differently). Our own equivalence run (``make CHANGE=force equivalence``) proved the changed netlist equal to the patched RTL, and failed with no answer on the netlist of 1.2 against the same RTL.

The first change list put force_request straight on the NOR gate of force_seen. It missed hold at FF by 24.7 ps into force_seen and by 6.9 ps into the candidate register, because the core_clk leaves there arrive at 194.7 ps and the axi_clk leaf at 136.7 ps, and the inter-clock uncertainty adds 38 ps. Three spare buffers brought it to +8.2 ps in the stage's own timing and an inverter pair after them to +18.6 ps. The released list then joins each flop to the clock leaf nearest its spare rather than nearest its neighbour register (leaf 13 of axi_clk and leaf 340 of core_clk, against 11 and 338 in the trials), which reads +32.2 ps, with 255 ps of setup slack left. The ID select first went behind the OR3 that collects read data bit 1, where it cost 2.6 ps of setup on the block's second-worst path (from COUNT and state registers of the core to axi_rdata[1]). It now enters that OR3 through the input with the most slack, and the path keeps +32.6 ps.

Change
------

``make CHANGE=force change`` applied the list to the base in 36 s at 8 threads, and the GDS merge took 27 s::

    cells used               11
      force_request    SDFH   spare_c10_flop_5   SDFHx1_ASAP7_75t_R   at (82.674, 77.490) um, 7.29 um from u_axi_regs.cfg_enable$_SDFFE_PP0P_
      force_set        NOR2   spare_c10_nor_2    NOR2x1_ASAP7_75t_R   at (85.158, 77.760) um, 9.53 um from u_axi_regs.cfg_enable$_SDFFE_PP0P_
      force_seen       SDFH   spare_c29_flop_8   SDFHx1_ASAP7_75t_R   at (84.564, 101.790) um, 5.67 um from u_trace.u_pretrigger.candidate$_SDFF_PP0_
      force_seen_next  NOR2   spare_c29_nor_4    NOR2x1_ASAP7_75t_R   at (82.080, 100.980) um, 7.86 um from u_trace.u_pretrigger.candidate$_SDFF_PP0_
      candidate_next   AO22   spare_c29_mux_4    AO22x1_ASAP7_75t_R   at (83.646, 102.600) um, 7.83 um from u_trace.u_pretrigger.candidate$_SDFF_PP0_
      force_delay_1    BUF    spare_c29_buf_1    BUFx2_ASAP7_75t_R    at (83.862, 100.980) um, 6.10 um from u_trace.u_pretrigger.candidate$_SDFF_PP0_
      force_delay_2    BUF    spare_c29_buf_2    BUFx2_ASAP7_75t_R    at (84.942, 102.060) um, 6.10 um from u_trace.u_pretrigger.candidate$_SDFF_PP0_
      force_delay_3    BUF    spare_c29_buf_3    BUFx2_ASAP7_75t_R    at (77.490, 102.600) um, 14.09 um from u_trace.u_pretrigger.candidate$_SDFF_PP0_
      force_delay_4    INV    spare_c29_inv_5    INVx1_ASAP7_75t_R    at (84.024, 101.790) um, 6.80 um from u_trace.u_pretrigger.candidate$_SDFF_PP0_
      force_delay_5    INV    spare_c29_inv_6    INVx1_ASAP7_75t_R    at (83.376, 101.250) um, 6.91 um from u_trace.u_pretrigger.candidate$_SDFF_PP0_
      revision_bit     AO22   spare_c01_mux_1    AO22x1_ASAP7_75t_R   at (78.192, 62.370) um, 7.94 um from u_axi_regs.axi_rdata\[1\]$_DFFE_PP_
    clock joins              2
      force_request/CLK clknet_leaf_13__018876_   5.29 um from the spare, root u_axi_clock_mux.u_cell/Y
      force_seen/CLK   clknet_leaf_340__018883_   1.40 um from the spare, root u_core_clock_mux.u_cell/Y
    scan stitches            2
      force_request    after u_axi_regs.g_layer\[0\].layer_desc\[3\]$_SDFFE_PP0P_/QN, QN to scan_lockup_3_1/D
      force_seen       after scan_lockup_3_1/Q through the buffers hold14013, hold14014, hold14719, hold14905,
                       QN to u_classifier.u_layer_sequencer.desc\[18\]$_DFFE_PP_/SI
    instances renamed        2
      force_request    spare_c10_flop_5     -> u_axi_regs.force_request$_SDFF_PP0_
      force_seen       spare_c29_flop_8     -> u_trace.u_pretrigger.force_seen$_SDFF_PP0_
    nets rerouted            26
    other nets with changed wires 3 _029344_ _048163_ _052216_
    router violations        0
    instances added          0
    instances removed        0
    instances moved          0
    instances resized        0

Slack through the changed nets in the stage's own timing (ps):

===========================================  ==========  =========
net                                          setup, SS   hold, FF
===========================================  ==========  =========
force_set_d (into force_request)             95.3        35.8
force_request_n to force_seen_d (the delay)  255.2       32.2
force_seen_n                                 396.3       54.0
candidate_d                                  126.5       52.6
revision_value                               32.6        88.4
_000093_, net14456 (chain 3)                 270.3       32.4
===========================================  ==========  =========

The block's worst slack in the same timing moved from +16.4 to +16.8 ps at SS, and stayed at +10.1 ps for hold at FF.

The sign-off's frozen check on the changed layout (``signoff run signoff/kiewa_trg_force.toml --only frozen,design,lock``, 4 min): PASS, 22 of 22 items, base layers, pins, pin order and outline with 0 changes, and M1 to M9 with changes only on the 29 nets under except. Its figures are cells_added 2, cells_removed 2, cells_resized 0, cells_moved 0 and nets_rerouted 29. The two cells added and removed are the two renamed spare flops, which keep their master and place.

.. image:: force_change.png
   :alt: the used spare cells in red, in a channel between two macros and below it

The picture shows the eleven used spares in red over the grey cells from 55 to 115 um in x and 50 to 110 um in y (``make CHANGE=force change-picture``): cluster c29 in the channel between two macros beside the coincidence stage, c10 at the channel's foot beside the AXI configuration registers, and c01 below them beside the read data registers.

Chains and own checks
---------------------

The chain description from the changed database (``make CHANGE=force chains``) has 20,994 scan flops in 16 chains, chain 3 with 1,314 (1 test, 141 axi, 1,172 core) and every other chain 1,312, a spread of 0.15%. The scan shift simulation on the changed netlist passed, 42,329 checks with 0 errors. The clock checks read 385 spare clock pins tied (387 on 1.2) and no unclocked pin in any mode or corner, the spare check 2,148 spares with 9 used in place (the two renamed flops are no longer spares) and 319.0 um2, 1.97% of the cell area. check-gates ran the 12 testbench runs of the patched copy on its RTL with 248 gates and no pulse, and printed force_latency_cycles 5.

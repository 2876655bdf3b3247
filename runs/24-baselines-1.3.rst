Baselines on the layout of 1.3
==============================

Release 2.0 redoes the weight path, the clock trees and the bump grid on new base layers (*kiewa-trg specification*, section Release 2.0). We measured the three on the final layout of release 1.3 (build/change/force, final DEF SHA-256 06bf47b4...), so that 2.0 can be compared with them. Each measure is a make target that runs on main's own layout too, and each has bad inputs on which it fails. Nothing of the layout was rebuilt: every make call below found the base and the change up to date (``base: build/kiewa_trg/final.def matches eco/force.base``).

Weight path
-----------

``make array-spread`` (``scripts/array_spread.tcl``) now also measures the whole weight path. It starts at the read data pins of the 256 x 128 macros and follows each bit forward through buffers and inverters to the next register, four times. The registers found that way are the RTL's stages: ``g_channel[*].slice`` (768), ``g_tile_column[*].first`` (768), ``g_tile_column[*].last`` (768) and the PE shadow registers ``u_pe/shadow`` (768, 8 in each of the 96 PEs). A net counts if it leads to a register of the next stage. A net that also feeds other logic (the MBIST compare, the host read mux, the next scan input) counts with all its routed wire. Pairs are the macros taken two by two from west to east. The measure fails if a macro output is open, if a bit reaches no register, if a pair has no net in a stage, if a PE gets no weight bit, or if a net has no routed wire. The target now reads the final database by default (``SPREAD_DATABASE``), because the placed one has no routes.

``make CHANGE=force array-spread``, routed wire in um (``dbWire`` length per net, all layers)::

    PASS  array_spread_weight_path 6 macros in 3 pairs to 768 weight bits in 96 PEs, 6048 nets, routed wire 182456 um, M6 over the macros 26199 um

.. list-table::
   :header-rows: 1

   * - pair (macros, x)
     - macro to channel
     - channel to first
     - first to last
     - last to PE
     - total
     - M6 over the weight macros
   * - 0 (g_bank[0], g_bank[1], 7.2 to 58.7 um)
     - 31,115
     - 20,035
     - 7,453
     - 19,032
     - 77,635
     - 16,698
   * - 1 (g_bank[2], g_bank[3], 59.2 to 110.7 um)
     - 13,950
     - 12,890
     - 5,893
     - 30,037
     - 62,770
     - 5,985
   * - 2 (g_bank[4], g_bank[5], 111.3 to 162.8 um)
     - 1,999
     - 7,705
     - 5,690
     - 26,658
     - 42,052
     - 3,516
   * - all pairs
     - 47,063
     - 40,631
     - 19,036
     - 75,726
     - 182,456
     - 26,199
   * - of it M6 over the weight macros
     - 12,957
     - 6,943
     - 1,961
     - 4,337
     - 26,199
     -
   * - nets
     - 880
     - 1,657
     - 1,637
     - 1,874
     - 6,048
     -

The M6 figure clips each M6 wire shape of these nets to the six macro outlines. By layer, from the wire shapes (184,155 um, 0.9% over the net lengths because shapes carry their end extensions), the path runs 7.4% on M2, 10.6% on M3, 25.0% on M4, 17.2% on M5, 33.8% on M6 and 6.1% on M7. The 2.0 target of at least 20% less is therefore at most 145,965 um in all and at most 20,959 um on M6 over the macros. ``make array-spread`` on the layout of 1.2 (build/kiewa_trg/final.odb) reads the same figures to the micron, as expected, since the change of 1.3 touches none of these nets.

The last stage into the PEs matches the tile-data figure that the report already had (766 trees, 75,701 um). The difference is two trees whose first repeater is a CKINVDC cell, which the older figure does not follow. The rest, 106,730 um, was not measured before. Most of pair 0's wire lies ahead of the tile stages, because its channel registers are not in its channel. The report counts the registers inside each pair's channel (between its two macros, over their height): pair 0 has 0 of 256 there, pair 1 37 and pair 2 236. The channel registers of pairs 0 and 1 lie at a median x of 113.0 and 111.5 um (the report's register table), about 80 and 25 um east of the middle of their channels, so their read data crosses the macros east of them on M6 before the first register (12,957 um of M6 over the macros in that stage alone). The specification puts this register in the macro's own channel, behind at most the bank mux (*kiewa-trg specification*, section Memories), but no placement rule holds it there, so 2.0 needs one.

``make CHANGE=force array-spread-fails`` sees the measure fail on its own two bad inputs, beside the two older ones::

    FAIL  array_spread_weight_path 6 macros in 3 pairs to 512 weight bits in 64 PEs, 4014 nets, routed wire 119687 um, M6 over the macros 20214 um; pair 1 has 256 macro outputs unconnected; pair 1 has no net macro to channel; ... 32 PEs without weight bits: (2, 8), (2, 9), (2, 10), and 29 more
    FAIL  array_spread_weight_path 6 macros in 3 pairs to 768 weight bits in 96 PEs, 5929 nets, routed wire 0 um, M6 over the macros 0 um; no routed wire on its 5929 nets

The first input is the final database with the read data of the second pair from the west cut (``tests/cases/weight_path_faults.tcl``), and the second is the placed database of the base.

Clock insertion by branch
-------------------------

``make CHANGE=force clock-branches`` runs the clock check (``scripts/check_clocks.tcl``) in func at SS with the whole sign-off's parasitics (build/change/force/signoff/all/parasitics/SS.spef, read with its divider) and writes, as notes, each clock's classes and branch groups and the clock pins at both ends of the worst setup paths between axi_clk and core_clk. A group is one gate name without its indices, or, for free sinks, the unit that holds the register. The target fails if the SPEF is missing, and did so with ``CLOCK_SPEF`` pointed at an empty folder. The same run in scan_capture (``CLOCK_BRANCH_MODE=scan_capture``) gave the same figures to 0.1 ps.

core_clk insertion at SS in ps, with the 5% derate. The own skew of a class is its latest late arrival less its earliest early arrival.

.. list-table::
   :header-rows: 1

   * - class or group
     - sinks
     - late min / mean / max
     - early min / mean / max
     - own skew
   * - free tree leaves
     - 5,582
     - 282.3 / 297.9 / 311.6
     - 244.6 / 257.4 / 270.3
     - 67.0
   * - behind register gates (215 gates)
     - 14,034
     - 280.7 / 296.2 / 311.4
     - 236.6 / 253.8 / 268.6
     - 74.8
   * - macro clock pins, behind their gates
     - 19
     - 277.7 / 291.5 / 297.7
     - 240.2 / 251.6 / 254.8
     - 57.5
   * - free, u_trace.u_trace_buffer (latest)
     - 886
     - 292.5 / 300.2 / 311.6
     - 253.0 / 259.7 / 270.3
     - 58.6
   * - weight last stage gates (12)
     - 768
     - 287.5 / 298.7 / 311.4
     - 247.5 / 257.2 / 268.6
     - 63.9
   * - weight channel gates (6)
     - 768
     - 284.8 / 299.7 / 309.8
     - 247.7 / 258.7 / 267.1
     - 62.1
   * - weight first stage gates (12)
     - 768
     - 287.1 / 299.8 / 308.8
     - 245.8 / 258.5 / 267.3
     - 63.0
   * - PE active gates (96, earliest)
     - 3,840
     - 280.7 / 293.4 / 303.8
     - 236.6 / 249.1 / 259.8
     - 67.3
   * - all core_clk sinks
     - 19,635
     - 236.6 to 311.6
     -
     - 75.0

The skew of 75.0 ps (71.4 ps allowed, open in signoff/pending) runs from the trace buffer's free registers and the weight memory's last tile stage, late at 311.6 and 311.4 ps, to the PE registers behind their active gates, early at 236.6 ps. The derate makes 27.3 ps of it, and the arrivals spread 47.7 ps without it. axi_clk reads 231.6 to 245.0 ps late on its 158 free sinks and 234.7 to 251.5 ps on the 1,204 behind its 33 gates, with a skew of 52.0 ps. The mean late arrival of axi_clk (about 242 ps) lies some 55 ps before that of core_clk (about 297 ps). The full list of groups is in build/change/force/reports/clock_branches_func_SS.txt.

The six setup-limiting paths of runs/18-spare-cells, at SS in func. For the five crossings the arrivals are from ``make CHANGE=force clock-branches``, and its own timer reads the sign-off's slacks. The sequencer's path has core_clk at both ends in the sign-off's setup report (build/change/force/signoff/all/timing/func/SS/setup.rpt), so it is no crossing. Its arrivals are read from that report, and the clock check lists the next crossing instead.

.. list-table:: clock arrival at the launch (late) and capture (early) clock pins, ps
   :header-rows: 1

   * - path
     - clocks
     - setup slack
     - launch
     - capture (its late arrival)
     - capture less launch
   * - u_axi_regs.cfg_pt_thresh2[2] to u_trace.u_pretrigger.exceed[2]
     - axi_clk to core_clk
     - +27.2
     - 244.9
     - 265.3 (306.5)
     - +20.4
   * - u_trace.u_event_control.state[1] to u_axi_regs.axi_rdata[0]
     - core_clk to axi_clk
     - +27.2
     - 299.1
     - 208.3 (243.3)
     - -90.8
   * - u_axi_regs.cfg_pt_thresh0[3] to u_trace.u_pretrigger.exceed[0]
     - axi_clk to core_clk
     - +28.5
     - 247.3
     - 258.3 (298.5)
     - +11.1
   * - u_axi_regs.cfg_pt_thresh1[1] to u_trace.u_pretrigger.exceed[1]
     - axi_clk to core_clk
     - +29.2
     - 243.7
     - 264.8 (305.0)
     - +21.1
   * - u_classifier.u_layer_sequencer.layer[0] to desc[57]
     - core_clk to core_clk
     - +30.1
     - 299.2
     - 258.9
     - -40.3 (16.6 of pessimism given back)
   * - u_axi_regs.cfg_pt_pairs[1] to u_trace.u_pretrigger.older_select[10]
     - axi_clk to core_clk
     - +35.6
     - 242.9
     - 256.8 (297.5)
     - +13.8
   * - u_axi_regs.wt_rd_index[1] to u_classifier.u_weight_memory.wt_rdata[12] (next crossing)
     - axi_clk to core_clk
     - +55.9
     - 237.2
     - 259.3 (300.9)
     - +22.1

Late against late, the axi_clk pins at these ends arrive 51 to 64 ps before the core_clk pins that they talk to. With the derate, the paths into the core see their capture 11 to 22 ps after their launch, and the path from the event state into the AXI read data sees it 91 ps before. If the AXI leaves arrived as late as the core leaves that they talk to, as 2.0 plans, the paths into the core would lose about those 51 to 64 ps from their +27.2 to +35.6 ps unless their logic gets faster, and the path into the read data would gain as much.

Capture drop map
----------------

``make CHANGE=force drop-map`` (``scripts/drop_map.py``) reads the two random-fill capture runs that ``make CHANGE=force mode-ir`` left for runs/23-release-1.3 (scan_capture and scan_capture_signoff_sheets, the busiest of six patterns) with their power table, and writes build/change/force/power/scan_capture_map.txt. It reruns nothing. The drop runs' make prerequisites (the scripts and the bench) carry newer file times in this worktree than the runs, so ``make mode-ir`` would have redone the whole capture chain, and it was not called. ``make CHANGE=force drop-map-fails`` sees the script fail on a power table without the macros (``FAIL drop_map: 19 macros without power``) and on a drop run without its feed points.

The capture draws 195.80 mW, of which the 19 macros draw 75.14 mW (38.4%), with the macros' typical-only Liberty, so the macro figures are estimates. Every macro takes 3.91 to 4.14 mW, 3.78 to 3.80 mW of it internal power from the clock, because test_mode holds every macro clock gate open. The six 256 x 128 macros draw 23.91 mW and the thirteen 256 x 64 macros 51.24 mW. The highest is the weight macro g_bank[0] at 4.138 mW (2.11% of the total), the lowest 3.906 mW. The report lists each macro.

The bumps are taken at the centres of their feed points: 11 VDD and 10 VSS, in rows at y = 32.1, 82.1 and 132.1 um. The bottom row holds VDD at x = 11.7, 111.7, 211.7 and 311.7 um and VSS at 61.7, 161.7 and 261.7 um.

.. list-table:: worst places, flow sheet resistances (sign-off sheet resistances in parentheses)
   :header-rows: 1

   * - rail
     - place (um)
     - drop
     - what lies there
   * - VSS
     - 120.6, 5.4 (cell _082945_, OA222x2)
     - 18.03 mV, 2.58% (19.02 mV, 2.72%)
     - the 10 um channel between trace macros g_pol[1].g_bank[1] and g_pol[1].g_bank[2], mostly unnamed synthesis cells and trace-buffer registers; south of the bottom bump row, 49.0 um from the nearest VSS bump (161.7, 32.1), beside the VDD bump column at x = 111.7
   * - VSS
     - 289.7, 23.2 (u_act_memory.hold[22])
     - 13.99 mV (14.92 mV)
     - beside activation macros g_side[1].g_bank[0] and g_bank[1]; 29.4 um from the VSS bump (261.7, 32.1)
   * - VDD
     - 120.6, 5.7 (cell _083015_, OA222x2)
     - 15.80 mV, 2.26% (16.41 mV, 2.34%)
     - the same channel, 27.9 um from the VDD bump (111.7, 32.1)
   * - VDD
     - 76.4, 12.2 (cell _094808_, XOR2x2)
     - 14.29 mV (15.26 mV)
     - the channel between trace macros g_pol[0].g_bank[2] and g_pol[1].g_bank[0], unnamed cells and trace-buffer registers; 40.5 um from the VDD bump (111.7, 32.1)

The worst place draws little itself (30 cells, 0.083 mW in its 10 um tile). Its drop comes from the trace macros' current in the south row and from its distance to the bumps. On VSS the two nearest bumps of the rail lie 49 and 65 um away, while a VDD bump column runs 9 um west of it. The VSS map at 20 um tiles (mV, north at the top, x from 0 um, the last row and column taking the rest of the die)::

    y   140    3.4   8.4   4.8   6.4  10.4     -   9.4   7.9   6.6   9.1   9.1   8.8   7.0   6.4   7.9   8.9
    y   120      -   6.4   5.0   4.6   5.8     -   7.0   5.4   6.3   8.4   8.9   8.7   6.9   6.5   8.0   8.0
    y   100    3.8   7.2   5.2   6.4   9.0   4.9   8.8   9.2   7.4   8.7   8.5   7.9   8.2   7.8   7.7   9.1
    y    80    3.4   7.1   5.8   5.7   7.2     -   9.5   8.6   7.5   7.3   6.8   7.4   9.0   9.3   7.5   5.7
    y    60    4.9   7.8   7.5   7.0   6.8   8.3   8.6   8.4   9.2   9.0   9.1   9.3  10.0   9.8   9.0   7.8
    y    40    8.7  12.2   7.0  10.8   8.4  12.7  11.9   8.1   8.1  10.0   9.9  10.1   9.2   8.6  11.3  10.8
    y    20   10.5  11.0   8.1   8.4   8.7  12.6  12.8   7.0   7.0   9.2  10.9  10.7   6.9   7.8  14.0  13.1
    y     0   11.9  11.7     -  11.5     -  18.0  18.0   8.8   8.6     -  10.2  10.9   8.3     -  13.1  11.0

The south row of tiles reads 8 to 18 mV on VSS, against 3 to 10 mV in the weight row and the array. The report holds the same map for VDD and both maps with the sign-off's sheet resistances.

Not checked
-----------

- The weight path counts whole nets, so a net shared with the MBIST compare, the host read mux or a scan stitch counts with those branches. Their share was not separated.
- The clock groups were read at SS in func and scan_capture only, not at TT or FF and not in mbist.
- The drop map rests on the runs of runs/23-release-1.3 as they stand. No drop run was repeated, and the low-power fill, which reads within its limit, was not mapped.

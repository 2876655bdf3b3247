Test modes in the project's own timer sessions
==============================================

Release 1.1 left four items of the project's own checks open because its OpenSTA sessions read no rising clock edge behind the clock gates in the test modes: 15,257 register clock pins in scan_shift and the 19 macro clock pins in scan_capture, at every corner. The cause is the ICG cell's Liberty. Its GCLK arcs carry ``when`` conditions, and with SE held at a constant 1 only a combinational_fall arc stays enabled, so no rising edge passes. On the 1.1 layout in scan_shift at FF, ``scan_lockup_0_0/CLK`` read a falling arrival of 5,159 ps and no rising one, and the rise was lost at ``u_axi_regs.g_stage[3].u_stage_gate.u_cell/GCLK``. OpenSTA's ``sta_cond_default_arcs_enabled`` did not change it. The sign-off times these registers, and its inputs were left alone.

Fix
---

``scripts/test_holds.tcl`` reads a mode SDC for the project's own sessions. Where the buffer tree of scan_en or test_mode reaches a clock gate's SE while the SDC holds the port at 1, the constant goes onto the tree's loads instead (inverted through inverters), and the gates' SE pins stay free, which keeps each gate open in the analysis as the constant does in the circuit. This happens while the SDC is read, so the SDC's own mean clock arrival already sees the gated flops. The freed ports take the test inputs' budget, and test_mode is bounded to one test period into the functional clocks, as scan_in is. Both trees reach the gates only through buffers (581 on scan_en, 11 on test_mode), and a gate reached through logic would keep its constant and show as unclocked, so it cannot pass unseen.

The clock check (``scripts/check_clocks.tcl``), the views' constraint step, the views' read-back and the mode reports read the modes this way. The clock check has one item for unclocked pins, which fails on any register, macro or gate clock pin without a rising edge, and counts a spare's clock pin apart only where a tie cell drives it. ``make check-clocks-fails`` sees it fail on a small netlist with a tied flop that is not a spare, on the same netlist without the holds, and on the layout in scan_shift at FF without the holds (15,257 pins).

The work found a second fault: the clock check read the sign-off's SPEF without its divider (``|``), so the nets at the PE level, whose names hold a ``/``, had no parasitics. The recorded 1.1 skew of 82.9 ps at SS was read that way. With the divider the 1.1 layout reads 76.5 ps.

On the 1.1 layout with the sign-off's SPEF (``TEST_HOLDS=off`` for the first column):

.. list-table:: clock pins with no rising edge, 21,295 pins in each session
   :header-rows: 1

   * - mode
     - without the holds, SS, TT and FF
     - with the holds
   * - func
     - 0
     - 0
   * - scan_shift
     - 15,257
     - 0
   * - scan_capture
     - 19
     - 0
   * - mbist
     - 0
     - 0

The shift and capture SDC views now hold the two ports on 6,142 pins. Read back in OpenSTA with the kit's Liberty, as integration would, the views leave no pin unclocked in any of the 12 mode and corner runs, against 15,257 and 19 with the 1.1 views. Every other setup and hold figure of the views moved by 0.22 ps at most.

tdo in scan_shift still reads 2.62 ps (SS) and 0.51 ps (FF) away from the sign-off, so those two items stay open with their real cause. tdo's budget counts from the register nearest the mean arrival of test_clk. The views' SDC takes that register once, with all three corners loaded, and the sign-off takes one at each corner. With the sign-off's register at SS the views read exactly the sign-off's +752.73 ps.

core_clk skew
-------------

On the 1.1 layout, func at SS with the sign-off's SPEF, the insertion by branch class (ps, min/mean/max):

.. list-table::
   :header-rows: 1

   * - class
     - sinks
     - late arrival
     - early arrival
   * - free-running
     - 5,581
     - 319.2 / 333.2 / 343.4
     - 273.6 / 288.5 / 297.6
   * - behind register gates
     - 14,034
     - 317.3 / 332.9 / 347.4
     - 270.9 / 285.7 / 301.0
   * - behind macro gates
     - 19
     - 323.5 / 332.0 / 343.7
     - 281.6 / 287.1 / 295.2

With the clock network's derate at 1.0 the skew falls from 76.5 to 45.7 ps, so the 5% derate makes 30.8 ps of it (24.1 ps at TT, 20.6 ps at FF). Of the rest, about 30 ps is the late-to-late spread of the registers and the remainder lies between the early and late arrival at the same pins, where the early analysis takes the smaller pin capacitance.

The attempt of this release works on the insertion depth, through the clock roots (runs/18-spare-cells): moving each root mux to the centre of its clock pins cut core_clk insertion at SS by about 60 ps and took two levels out of the tree. Measured with the router's extraction on the same layout before and after, the skew at SS fell from 76.7 to 73.6 ps and the derate's share from 32.3 to 26.5 ps, while the spread without derate grew from 44.4 to 47.1 ps. The latest sinks are the weight memory's tile-column and channel registers, three levels below their gates, and the earliest the PE registers directly on their gates.

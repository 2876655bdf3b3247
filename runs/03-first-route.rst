First routed layout
===================

The first run through the clock tree, routing, fill and the GDS merge, from a clean build at commit 4ca908f's flow, took about 5.5 minutes to the routed database (synthesis 35 s, floorplan 6 s, placement 42 s, clock tree 72 s, routing 86 s) on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - SLVT
     - setup WNS at SS
     - hold WNS at FF
     - notes
   * - placement
     - 100,101
     - 66.1%
     - 10.2%
     - +16.4 ps
     -
     - 16 chains of 1,309 to 1,310 flops
   * - clock tree
     - 105,074
     - 67.1%
     - 11.0%
     - +4.5 ps
     - +8.2 ps
     - worst clock slew 40.4 ps
   * - global route
     - 105,074
     - 67.1%
     - 11.0%
     - -29.6 ps
     - -6.4 ps
     - no edge short of tracks
   * - repair on global routes
     - 107,329
     - 67.3%
     - 10.7%
     - +13.5 ps
     - +8.1 ps
     -
   * - detailed route, extracted
     - 107,329
     - 67.3%
     - 10.7%
     - +2.0 ps
     - +7.9 ps
     - router DRC 0

Causes found and fixed on the way:

- The tree builder held slew only at register pins, so clock-gate inputs reached 92 ps. A clock-path transition limit of 44 ps before the tree brought every level under 42 ps at SS.
- Macro pairs that stood back to back left their M4 obstructions 20 nm apart, which gave 7 router spacing markers. A gap of 0.54 um between pairs cleared them.
- The middle through-bus stage was squeezed beside the clock roots. A wider region for it and a smaller routing-capacity reserve on M2, M4 and M6 removed the overflow.
- The worst path after routing ran from ro_ready at the east edge into the window state machine, about 200 um west. The RTL now registers the readout release beside the readout (commit 30f0efe).

Clock insertion and skew on this layout, with derates:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at SS
     - skew at SS
     - insertion at FF
     - skew at FF
   * - core_clk
     - 245 to 301 ps
     - 55.0 ps
     - 162 to 200 ps
     - 38.1 ps
   * - axi_clk
     - 202 to 255 ps
     - 52.6 ps
     - 134 to 169 ps
     - 34.2 ps
   * - test_clk
     - 224 to 294 ps
     - 70.3 ps
     - 146 to 192 ps
     - 46.3 ps

A sign-off subset on this layout (``--only slack,electrical,clocks,routing,placement``) passed placement and routing, and 84 of 87 slack items. It failed removal in scan_shift from core_rst_n to the AXI-side copy of the core reset synchronizer (-63 ps at SS, -41 ps at FF), because the layout SDC leaves reset hold unchecked, and it found core_rst_n without a port buffer.

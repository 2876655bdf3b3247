Spare cells and the clock roots
===============================

Release 1.1 had no spare cells, so a late functional fix would have needed new base layers. A flow stage of its own (``flow/spare_cells.tcl``, ``make spares``) now runs between placement and the clock tree. It finds the registers of the eight control units by name, covers them greedily with cluster centres so that each register lies within 18 um of one, adds clusters on a 45 um grid where no control cluster serves, and legalizes the 43 clusters of 50 cells with the rest of the design. The mix, the ties and the reasons are in the specification, section Spare cells.

The first try stopped with 15 register bins out of reach. They were the trace-buffer wrapper registers in the 10 um channels between the south macros, where a centre with 4 um of clearance to each macro cannot stand. With 2 um of clearance the cover closes. Legalization moved cells by 3.6 um at most.

.. image:: spare_cells.png
   :alt: the final placement with the 43 spare clusters in colour and every other cell in grey

``make spare-cells`` on the final database of the layout that went to the recording run (commit 8a48319 and later, which change only own checks and documents):

::

    PASS  spare_cells 43 clusters of 2150 cells
    PASS  spare_ties 0 spares with an input off the tie net and no output wired ; 0 spares used by metal changes
    PASS  spare_clocks_chains 0 clock, scan or enable pins of free spares off their tie nets
    PASS  spare_area 319.7 um2 of 16186.0 um2 of standard cells, 1.98 % (1.5 to 3.0 %)
    PASS  spare_reach_axi 1353 registers, farthest 20.1 um from a cluster (at 143.1 120.3 um), limit 25.0 um
    PASS  spare_reach_pretrigger 2058 registers, farthest 19.7 um from a cluster (at 26.1 88.2 um), limit 25.0 um
    PASS  spare_reach_event 429 registers, farthest 18.6 um from a cluster (at 101.8 68.2 um), limit 25.0 um
    PASS  spare_reach_trace 886 registers, farthest 18.7 um from a cluster (at 69.8 45.0 um), limit 25.0 um
    PASS  spare_reach_sequencer 396 registers, farthest 18.8 um from a cluster (at 103.7 70.1 um), limit 25.0 um
    PASS  spare_reach_readout 402 registers, farthest 18.8 um from a cluster (at 203.4 41.7 um), limit 25.0 um
    PASS  spare_reach_tap 50 registers, farthest 18.5 um from a cluster (at 119.9 36.6 um), limit 25.0 um
    PASS  spare_reach_mbist 44 registers, farthest 10.5 um from a cluster (at 89.8 124.1 um), limit 25.0 um

``make spare-cells-fails`` runs it on the placed database from before the stage, which fails with ``FAIL spare_cells 0 clusters of 0 cells``. A probe of the sign-off on the first layout with spares (``--only structure,placement,electrical,constrained,lvs,equiv``) passed all six checks, so the tied inputs, the open outputs and the unclocked spare flops need no entry in the configuration.

Clock roots
-----------

The spares moved the legalized cells a little, and the clock trees came out differently from 1.1's: the core tree ended about 12 ps later and the AXI tree 7 ps earlier at FF, and hold repair on the paths from the AXI registers into the core rose from 179 to 792 buffers. Reading the tree showed the cause of both this and the insertion that the clock check counts against the derate. The placer had put the core clock mux at (131, 57) um between its two clock inputs, so the clock ran from the north pin down to the mux and back up to the tree's root near (165, 81) um, which cost 113 ps at SS before the root. The tree step now moves each root mux to the centre of the clock pins that it reaches before the tree is built (commit 8a48319).

A trial that delayed the AXI root with a clock buffer until its mean arrival was within 20 ps of the core tree's cut the AXI-to-core hold buffers to 489 but was not kept, because moving the roots cut them further.

.. list-table:: flow figures (8 threads), setup at SS and hold at FF under the layout SDC
   :header-rows: 1

   * - figure
     - 1.1
     - spares
     - spares and moved roots
   * - core_clk insertion at SS, the router's extraction
     -
     - 285 to 362 ps
     - 229 to 303 ps
   * - tree depth
     -
     - 12 to 14
     - 10 to 12
   * - hold buffers (make hold-buffers)
     - 1,783
     - 2,330
     - 1,817
   * - of them from AXI into the core
     - 179
     - 792
     - 276
   * - setup WNS, final
     - +22.8 ps
     - +16.1 ps
     - +16.4 ps
   * - hold WNS, final
     - +10.2 ps
     - +10.0 ps
     - +10.1 ps
   * - SLVT share
     - 14.8%
     - 9.6%
     - 17.1%
   * - cells (no taps or fill)
     - 98,996
     - 101,822
     - 101,442
   * - worst clock slew
     - 44.4 ps
     - 46.7 ps
     - 42.1 ps

The earlier core tree costs the AXI-to-core paths about 27 ps of setup, which repair at global route took back with more SLVT cells (17.1%, under the 28% limit). A probe of the sign-off on this layout (``--only power,slack``) read setup +25.7 ps at SS and hold +9.87 ps at FF, and 87.4 mW on the workload. The six setup paths under 1.1's +36.3 ps all cross between axi_clk and core_clk registers (the AXI thresholds into the pre-trigger compare at +25.7 to +28.7 ps, the event state into the AXI read data at +27.5 ps, the sequencer's layer count into its descriptor at +30.1 ps and the coincidence pairs into the pre-trigger select at +35.6 ps), where the moved roots shifted the two trees against each other. The hold paths at +9.87 ps lie inside the PE rows and the AXI staging words, at the ECO rounds' 8 ps margin plus what extraction adds.

Other attempts on the tree step alone, with the roots moved, gave no shorter insertion: no BUFx4 in the buffer list (290 to 315 ps), slew targets of 36 ps (303 to 328 ps) and 52 ps (270 to 300 ps), 80 um between buffers (313 to 338 ps), BUFx24 at the root (311 to 341 ps) and gates moved to the centre of their sinks (271 to 299 ps), against 270 to 297 ps for the committed settings. The trunk already runs on M6 and M7 under the tree's non-default rule, and its wire is 2 to 5 ps of each stage of about 25 ps, so a layer or rule change was not tried.

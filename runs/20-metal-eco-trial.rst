Trial of the metal-only ECO stage
=================================

The metal-only ECO stage (``flow/metal_eco.tcl``, ``make metal-eco``) takes a change list under eco/ and the routed database of the release, maps each new cell onto the nearest free spare of its type, rewires by query, destroys the wires of the touched nets only, routes them again incrementally and writes final.odb, final.def, final.v and final.gds under build/eco/NAME/. It fails if an instance was added, removed, moved or resized, if a changed net is left unrouted or if the router leaves a violation, and it reports every other net whose wires changed. Its sign-off configuration, signoff/kiewa_trg_eco.toml, includes the release's and adds a [frozen] table with the release's final DEF as its start, keeping base_layers, pins, pin_order and outline, and every routing metal and via (M1 to M9) except on the nets that the stage's report lists.

The trial alters no function. Configuration bit cfg_pt_coinc_window[2] of the AXI registers reaches its four functional loads through a hold buffer of its scan path, and the trial takes that buffer's output net through two spare inverters in series (eco/trial_inverter_pair.eco). It ran on the layout of the recording run of release 1.2, in the scratch folder build/eco/trial. The trial is not released, and the release layout carries no trial change.

::

    cells used               2
      inverter_first   INV    spare_c29_inv_4    INVx1_ASAP7_75t_R    at (83.430, 102.060) um, 4.32 um from u_axi_regs.cfg_pt_coinc_window\[2\]$_SDFFE_PP0P_
      inverter_second  INV    spare_c29_inv_1    INVx1_ASAP7_75t_R    at (83.700, 101.790) um, 4.86 um from u_axi_regs.cfg_pt_coinc_window\[2\]$_SDFFE_PP0P_
    nets rerouted            4
    frozen except            ['eco_trial_inverted', 'eco_trial_restored', 'net13365', 'spare_c29_low']
    other nets with changed wires 0
    router violations        0
    instances added          0
    instances moved          0

The stage took 49 s and the GDS 25 s at 8 threads. Slack through the changed nets is +50.4 ps setup at SS and +43.4 ps hold at FF, and the block's worst slack in the stage's own timing did not move.

``signoff run signoff/kiewa_trg_eco.toml -D results=build/eco/trial --only frozen,rtl,slack,routing`` (``make signoff-eco``, here at -j 3 beside the recording run):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen
     - PASS, 22 of 22 items (base layers, pins, pin order, outline and M1 to M9 except the four nets)
   * - rtl
     - PASS, 7 of 7 items; 1,754 of 65,323 compare points rest on random cycles, as at the release
   * - slack
     - PASS, 84 of 84 items, setup +25.8 ps at SS and hold +9.87 ps at FF in every mode
   * - routing
     - PASS, 6 of 6 items

Figures of the run: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4. The verdict was SIGNOFF PARTIAL, as for any run with ``--only``.

An earlier trial on the layout before the clock roots moved named the register's own net, whose loads then hung directly on it. On the release layout the stage stopped at the list's line 11 (``_085541_/A2 is on net net13365, not on register_out``), because repair had since put a hold buffer in between, and the list was written again for that buffer's net. ``make metal-eco-fails`` sees the stage stop on an unknown instance, a type that no free spare has and a pin that the cell lacks. A change that uses a spare flop or the spare clock gate has not been tried.

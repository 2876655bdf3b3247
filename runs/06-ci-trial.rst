CI trial on a clean clone
=========================

``bash .ci/run`` ran on a clean clone of commit 32c19d8 with an empty HOME and passed in 1,937 s.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - model tests
     - 17 passed
   * - sign-off function checks
     - design, bench (15 of 15) and mutants (2 of 2 bars) passed in about 8.5 minutes
   * - flow to GDS
     - about 4.5 minutes: synthesis 30 s, floorplan 4 s, placement 36 s, clock tree 78 s, routing 77 s, final 24 s, GDS 30 s
   * - routed layout
     - setup +4.8 ps at SS, hold +6.6 ps at FF, router DRC 0, 108,871 cells, 67.7% utilization, 20.3% SLVT
   * - early sign-off on the placed DEF
     - placement, sdc (40 of 40), constrained (33 of 33) and exceptions passed
   * - own checks
     - floorplan, utilization (core 66.2%, array region 54.4%), clock insertion and skew, bumps, chains (16 of 1,311 to 1,312 flops); each check's bad input failed as intended
   * - equivalence of the routed netlist with the RTL
     - EQUIVALENT in 33 s after a 39 s synthesis with hints

The lock check reads N/A in a clone without the locked limits beside it; CI has them.

The SLVT share rose from 10.7% on the first route to 20.3% here, after timing repair at global route. It stays under the specification's 28%, and the CI check now reads it on the final layout rather than the placed one.

A second trial on a clean clone of commit 4f98b7f, after the port buffer of runs/07-reset-port-buffer.rst, passed in 2,094 s with the same steps. The flow gave setup +1.3 ps at SS, hold +8.0 ps at FF and router DRC 0, SLVT 10.2% on the final layout, core_clk skew 70.9 ps against the check's 71.4 ps, and the routed netlist was proved equivalent to the RTL. The early sign-off took about 16 minutes of it, beside another sign-off run on the machine.

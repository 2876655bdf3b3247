First synthesis and the column count
====================================

The whole RTL was synthesized at the slow corner with RVT and LVT cells, keeping the PE as its own module and every RTL register. We then set COLUMNS to the supported value that comes nearest 85,000 placed cells.

.. list-table::
   :header-rows: 1

   * - COLUMNS
     - synthesized cells
     - registers
     - placed cells
     - run
   * - 12
     - 94,585
     - 20,981
     - 99,206
     - ``make place`` at commit 0924595
   * - 6
     - 65,818
     - 14,746
     - not placed
     - synthesis alone, same script with the parameter set to 6

Twelve columns place at about 99,000 cells, 14,000 over the plan, and six would land near 69,000, so COLUMNS stays at 12. The excess over the plan's 85,000 comes mostly from registers: the weight path has three 768-bit stages, the activation write-back collects and holds 768 bits, and the AXI staging buffer is 768 bits. The ceiling in the locked limits is 170,000 and the size check allows 1.5 times the plan, so no limit is at risk.

Settings that changed the result:

- Keeping every RTL register costs about 5% more cells but lets the sign-off RTL check pair registers by name. Without it, synthesis shared the trace buffer's write-data registers with the pre-trigger input and the pre-trigger path missed by 88 ps.
- Synthesis at high effort placed about 40 ps better than at medium on the same RTL.
- Flops without a scan twin are out of use, so every flop could be swapped for a scan flop after the floorplan.

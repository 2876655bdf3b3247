Placement: the array fence and the SLVT share
=============================================

The plan puts the PE array in a region of 135 x 95 um east of the weight macros. The first placements held the array cells in that region as a fence.

.. list-table::
   :header-rows: 1

   * - run
     - core_clk setup WNS at SS
     - failing ends
     - global-route overflow edges
     - array region utilization
   * - fence on
     - -21 ps
     - 187
     - 129
     - 53%
   * - fence off, region kept as a guide
     - +6.2 ps
     - 0
     - 72
     - 53%

With the fence, the placer kept all other logic out of the region, which crowded the band between the macro rows and the through-bus corridor. Without it, about 56% of the array's cells still fall inside the planned region and timing met, so the fence stays off. The region stays in the DEF so that the utilization check can measure it.

Two more findings from these runs:

- The three through-bus stages bunched at one end unless their registers were held near x = 2, 161 and 318 um during global placement. On a first trial the west stage then missed by 164 ps.
- The scan_en tree, left to timing repair, became a 17-level chain that missed by up to 370 ps. It is now built once after placement and kept.

Synthesis uses RVT and LVT only, and layout may swap cells on late paths to SLVT. Without SLVT in layout, core_clk missed by 10 ps on one endpoint. The placed SLVT share was 9.3% against the specification's 28%.

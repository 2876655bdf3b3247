Whole sign-off on the first routed layout
=========================================

``signoff run signoff/kiewa_trg.toml`` ran on the first routed layout (commit 4ca908f) with the configuration of commit bd94f2f. It took about 90 minutes with four jobs beside other work. The RTL had already moved on (commits 0a5b3af and 30f0efe), so the checks that compare the layout with the RTL were expected to fail, and did.

Passed: lock, size, design, bench, goals, drc, clocks, coverage (90% of lines and branches), equiv, macros, placement, grid, antenna (the kit has no antenna rules), lvs (metal traced to every pin, macros as black boxes), routing, power, parasitics, corners, sdc, constrained and exceptions.

Timing at sign-off, worst over each mode:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - setup at FF
     - hold at SS
     - hold at FF
   * - func
     - +9.1 ps
     - +188.1 ps
     - +20.2 ps
     - +7.7 ps
   * - scan_capture
     - +9.1 ps
     - +188.1 ps
     - +20.2 ps
     - +7.7 ps
   * - mbist
     - +23.6 ps
     - +188.1 ps
     - +20.2 ps
     - +7.7 ps
   * - scan_shift
     - +761.9 ps
     - +892.7 ps
     - -63.1 ps (removal)
     - -41.1 ps (removal)

Failed, each now a row in signoff/pending:

- gatesim and rtl: the netlists predate the RTL fixes, which the RTL bench passes.
- crossings: 16 paths from core flops to scan_out were unlisted, and the AXI-side core reset synchronizer feeds more than one flop in the reset scheme's reading.
- slack: removal from core_rst_n into the AXI-side reset synchronizer in scan_shift, because the layout SDC left reset hold unchecked while the scan_shift SDC timed it against tck.
- electrical: core_rst_n has no port buffer.
- ir: 5.80% on VDD and 4.15% on VSS against 2.4%. The worst cells lie at the east end of the array, beyond the last bump column, and the mesh has not been sized against the measured power yet.

The run ended as SIGNOFF FAIL after about two hours. drc (on 113 of 561 windows, as the command draws them), clocks and goals passed as well; most FAIL verdicts were pending rows under which nothing failed any more, which signoff/pending has since dropped. The workload power was 102.7 mW.

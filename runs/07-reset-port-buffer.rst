Port buffer on core_rst_n
=========================

The whole sign-off on the first route found core_rst_n meeting logic with no port buffer. The port buffering of placement passes the core reset by, since it also feeds the test-mode bypass of the reset synchronizers. A buffer inserted by hand was first undone by timing repair, which hung two inverters and the AXI-side synchronizer straight on the port net again. Marking the port net as not to be touched after the insertion kept it: on the final layout core_rst_n drives one buffer and nothing else.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS
     - hold WNS at FF
     - router DRC
     - cells
     - SLVT
   * - CI trial, commit 32c19d8
     - +4.8 ps
     - +6.6 ps
     - 0
     - 108,871
     - 20.3%
   * - buffer only
     - +8.7 ps
     - +8.0 ps
     - 0
     - 108,787
     - 10.3%
   * - buffer kept, commit 562b1c3
     - +1.3 ps
     - +8.0 ps
     - 0
     - 108,560
     - 10.2%

The flow figures move by several picoseconds between runs that differ only in a few cells, so the last two rows do not show a real cost of the buffer. No whole sign-off has judged this layout yet.

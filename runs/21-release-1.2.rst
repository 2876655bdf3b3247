Release 1.2: spare cells and metal-only changes
===============================================

Release 1.2 adds the spare cells (runs/18-spare-cells) and the metal-only ECO stage (runs/20-metal-eco-trial) to the layout of 1.1, moves the clock roots, and holds the test modes in the project's own timer sessions (runs/19-timer-holds). The RTL, the synthesized netlist (90,676 cells) and the testbench are those of 1.1.

Recording run
-------------

``signoff run signoff/kiewa_trg.toml -j 12 --record`` on the layout of commit 8a48319 (final DEF SHA-256 2de63f1c...), 83 min beside the ECO trial's sign-off and the scan checks::

    SIGNOFF PASS kiewa_trg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_classify_cycles=15391 bench_thru_latency_cycles=3 bench_trigger_latency_cycles=8 bench_mbist_cycles=5180
      synth_cells=90676 die_area_um2=52824 cell_area_um2=16186 power_mw=87.434 setup_slack_ns=0.025737 hold_slack_ns=0.00987

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - setup WNS, SS
     - +36.3 ps
     - +25.7 ps (func, scan_capture, mbist)
   * - hold WNS, FF
     - +10.0 ps
     - +9.87 ps (every mode)
   * - power on the workload
     - 86.6 mW
     - 87.4 mW (internal 59.7, switching 25.0, leakage 2.73)
   * - static drop, VDD and VSS
     - 1.09%, 1.17%
     - 1.17%, 1.19%
   * - placed cells, cell area
     - 98,996, 15,765 um2
     - 101,442, 16,186 um2 (2,150 spares, 319.7 um2)
   * - coverage, lines and branches
     - 99.1%, 96.5%
     - 99.1%, 96.5%
   * - mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - worst clock slew, TT
     -
     - 31.8 ps

The six setup paths under +36.3 ps cross between axi_clk and core_clk registers, and the hold paths at +9.87 ps lie inside the PE rows and the AXI staging words (runs/18-spare-cells). The same two survivors as in 1.1 stand in the mutants check. The PE gate's survivor fails ``make check-gates`` on the RTL (the gated clock of ``u_pe_array.g_row[7].g_column[11].u_pe.u_active_gate`` rises at 19,635 ps with its enable low), which binds a watch into every clock gate and runs the bench's 12 runs in 37 s with the simulator's Verilator-compatible build. The sign-off's bench may not reach inside the design, so that check stays the project's own.

Own checks on the layout
------------------------

- Clock trees with the recording run's parasitics, func: core_clk skew 75.0 ps at SS (open, 71.4 ps allowed), 56.5 ps at TT, 47.1 ps at FF; the derate makes 27.3 ps of it at SS. 0 unclocked clock pins and 387 spare clock pins tied at every corner; worst tree slew 41.1 ps at SS.
- Scan: 16 chains of 1,312 flops (no spare flop), 9 lockup latches, 42,265 shift checks and 0 errors; control outputs pass on the RTL and the netlist; scan-enable timing passes, clock-mux selects hold +40.7 ps at FF.
- Equivalence of the final netlist with the RTL passes with the spares in it; the cone proofs prove 672, 1,536 and 335 register bits; ``make random-points`` finds 1,725 of the sign-off's 1,754 compare points on random simulation among the proved bits, and the 29 left are the pre-trigger window energies.

Views
-----

``make views`` and ``make view-checks`` on the layout, with the recording run's timing: the LEF and Liberty through a wrapper agree with the block's own port timing within 0.49 ps at TT, and the netlist with the SPEF and SDC views reads every mode's worst setup and hold within 0.5 ps of the sign-off, with 0 unclocked clock pins and 387 spare clock pins tied in all 12 mode and corner runs. tdo in scan_shift reads +747.29 ps at SS against the sign-off's +749.74 ps (2.45 ps apart, open) and +880.82 ps at FF against +880.93 ps, so the FF item of 1.1 closed and its row went. The chain description and the integration notes' tables were written again from this layout.

Power
-----

``make power-breakdown`` on the layout: 87.43 mW on the workload's classification window (at most 88) and 35.37 mW on the recording-idle window of the same run, 35,050 to 35,570 ns (at most 36); 1.1 read 86.60 and 34.93 mW. While recording, the classifier draws 1.61 mW, the clock tree 7.54 mW and the macros 8.21 mW. The spare cells draw no power that shows at three decimals of a milliwatt.

Drop of every mode
------------------

``make mode-ir`` on the 1.2 layout at TT, with the recording run's parasitics and func power, the shift dump bounded to its window (2.3 GB) and the capture at the busiest of six random patterns:

.. list-table::
   :header-rows: 1

   * - mode
     - power
     - drop VDD
     - drop VSS
   * - func (workload)
     - 87.4 mW
     - 1.10%
     - 1.12%
   * - mbist (macro estimates)
     - 61.4 mW
     - 1.45%
     - 1.46%
   * - scan_shift
     - 18.4 mW
     - 0.18%
     - 0.20%
   * - scan_capture, random fill, Liberty
     - 196 mW
     - 2.26%
     - 2.58% (over 2.4%)
   * - scan_capture, macro estimates
     - 149 mW
     - 1.89%
     - 2.02%
   * - scan_capture, sign-off sheet resistances
     -
     - not finished
     - not finished

The capture with a random fill is over the 2.4% on VSS (1.1 read 2.04% and 2.28%), so its row is open again in signoff/pending with the low-power fill condition of the integration notes. The run with the sign-off analysis's sheet and cut resistances was still running when the session ended and has no figure.

Release run
-----------

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--release`` on a clean clone of commit 4333171 beside the lock folder, with an empty build folder, 03:05 to 05:08 (2 h 3 min, beside the power breakdown and the drop runs of this record):

- The flow rebuilt the layout from the RTL, and its final DEF has the same SHA-256 as the recording run's (2de63f1c...).
- ``signoff run --release``: ``SIGNOFF PASS kiewa_trg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, the lock (2 of 2) and the comparison with runs/signoff.csv (24 of 24) included.
- Every own check of ``make signoff`` passed, with three items open as listed in signoff/pending: core_clk skew 75.0 ps at SS in func, scan_capture and mbist, start utilization 59.65%, and tdo's view timing 2.45 ps from the sign-off at SS in scan_shift. Among them: spare cells (1.98%, every control register within 20.1 um), the clock-gate watch (12 of 12 runs, 248 gates, 0 pulses), 0 unclocked clock pins in all 12 mode and corner runs of the clock check, views and their read-back, mode reports, chains and scan shift (42,265 checks, 0 errors), control outputs, scan-enable timing, equivalence, the cone proofs (672, 1,536 and 335 bits) and the random points (1,725 of 1,754 covered) with their bad inputs. The command exited 0.

The CI trial, ``bash .ci/run`` with an empty HOME on a clean clone of commit 0543555 (later commits change documents, records, signoff/pending and the power breakdown script), passed in 2,324 s.

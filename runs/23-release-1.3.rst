Release 1.3: forced candidate in metal
======================================

Release 1.3 is the base layout of release 1.2 with the metal-only change of runs/22-forced-candidate. The recording run and the release run below judge the changed layout in the change's own configuration, signoff/kiewa_trg_force.toml, which has the limits of the release and adds the [frozen] table with the base's final DEF as its start.

Recording run
-------------

``signoff run signoff/kiewa_trg_force.toml -j 9 --record`` on the changed layout of commit 66bcb0c (final DEF SHA-256 06bf47b4...), 109 min beside the project's own checks::

    SIGNOFF PASS kiewa_trg-1.3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_classify_cycles=15391 bench_thru_latency_cycles=3 bench_trigger_latency_cycles=8
      bench_force_latency_cycles=5 bench_mbist_cycles=5180 synth_cells=91724 cell_area_um2=16186
      power_mw=87.438 setup_slack_ns=0.027202 hold_slack_ns=0.00987

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - setup WNS, SS
     - +25.7 ps (func, scan_capture, mbist)
     - +27.2 ps (func, scan_capture, mbist)
   * - hold WNS, FF
     - +9.87 ps (every mode)
     - +9.87 ps (every mode)
   * - power on the workload
     - 87.4 mW
     - 87.4 mW (internal 59.7, switching 25.0, leakage 2.73)
   * - static drop, VDD and VSS
     - 1.17%, 1.19%
     - 1.17%, 1.19%
   * - synthesized cells
     - 90,676
     - 91,724 (the patched RTL synthesized again)
   * - frozen
     - not judged
     - 22 of 22 items; cells added 2, removed 2 (the renamed spare flops), resized 0, moved 0; 29 nets rerouted
   * - coverage, lines and branches
     - 99.1%, 96.5%
     - 99.4%, 96.6%
   * - mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The frozen check passed with the base layers, pins, pin order and outline unchanged, and every wire of M1 to M9 as in the base except on the 29 nets of the except list. The rtl check compares the changed netlist with the patched RTL, and equiv with the patched RTL synthesized again. Its points file has 1,749 points on random cycles and none of them in the forced candidate's registers, the candidate register or the read data bit of the revision. gatesim ran the twelve bench runs of the patched testbench on the changed netlist, the forced-candidate cases, mbist and mbist_fault among them.

Release run
-----------

``make signoff CHANGE=force SIGNOFF_CORES=11 SIGNOFF_FLAGS=--release`` on a clean clone of commit de30a47 beside the lock folder, with an empty build folder, 10:54 to 13:25 (2 h 31 min, beside the drop runs of this record and the CI trial):

- The flow rebuilt the base from the frozen RTL and scripts in 15 min, and its final DEF has the SHA-256 of release 1.2's (``base: build/kiewa_trg/final.def matches eco/force.base``, 2de63f1c...). The change list then ran in 52 s, and its final DEF equals the recording run's (06bf47b4...). The patched copy synthesized again gave the recording run's netlist, byte for byte.
- ``signoff run --release``: ``SIGNOFF PASS kiewa_trg-1.3: 30 passed; not applicable: antenna, rebuilt, levels, faults``, the lock and the comparison with runs/signoff.csv (25 of 25) included, frozen 22 of 22.
- Every own check of ``make signoff`` passed, with the items open that signoff/pending lists: core_clk skew 75.0 ps at SS in func, scan_capture and mbist, start utilization 59.89% for the patched RTL, and the views' setup 1.15 ps from the sign-off at TT in func, scan_capture and mbist and 0.93 ps for tdo at FF in scan_shift. Among them: the route (0 router violations), spare cells (2,148 spares, 9 used in place and 2 renamed, 1.97%), the clock-gate watch on the patched RTL (12 of 12 runs, 248 gates, 0 pulses, force latency 5 cycles), 0 unclocked clock pins and 385 spare clock pins tied in all 12 mode and corner runs, the views with their port timing within 0.53 ps of the block's, mode reports, chains and scan shift (16 chains of up to 1,314 flops, 42,329 checks, 0 errors), control outputs, scan-enable timing, equivalence of the changed netlist with the patched RTL, the cone proofs (672, 1,536 and 335 bits) and the random points (1,719 of 1,749 covered) with their bad inputs. The command exited 0.

Power
-----

The recording run's power table, split by ``scripts/power_breakdown.py`` (the workload half of ``make power-breakdown``), gives 87.44 mW on the workload (at most 88): the classifier 35.2 mW, the clock tree 13.8 mW and the macros 19.1 mW. The recording-idle half, ``signoff run`` of the idle window's configuration with ``--only power`` and the same split, run by hand beside the release run, gives 35.37 mW (at most 36), the classifier 1.61 mW of it. Both equal 1.2's to the hundredth of a milliwatt. The spare cells draw no power that shows at three decimals.

Drop of every mode
------------------

``make CHANGE=force mode-ir`` on the 1.3 layout at TT, with the recording run's parasitics and func power. The capture modes take the busiest of six patterns by activity, and each rail is solved in a session of its own (about 3 min a rail):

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
   * - scan_capture, random fill
     - 195.8 mW
     - 2.26%
     - 2.58% (over 2.4%, open)
   * - scan_capture, random fill, sign-off sheet resistances
     - 195.8 mW
     - 2.34%
     - 2.72% (over 2.4%, open)
   * - scan_capture, random fill, macro estimates
     - 149.5 mW
     - 1.89%
     - 2.02%
   * - scan_capture, low-power fill
     - 138.7 mW
     - 1.68%
     - 1.93%
   * - scan_capture, low-power fill, sign-off sheet resistances
     - 138.7 mW
     - 1.80%
     - 2.05%

The random fill changes 35 to 40% of the 20,994 scan flops at the launch edge and 31 to 36% at the capture edge. The low-power fill is loaded through the chains, with a random value at a quarter of the positions and 0 at the others, and changes 4.4 to 16.3% at the launch edge and 5.2 to 13.4% at the capture edge over its six patterns. Its busiest pattern by activity is seed 4 on this layout. A run by hand of seed 5, the busiest on the layout of 1.2, read 140.4 mW, 1.68% and 1.88%. On 1.2 the same fill's busiest pattern read 2.12% and 2.63% (make mode-ir with the same targets on the layout of 1.2, before the change), with its worst VSS place in the strip at the south edge. The drop at the low-power fill therefore depends on the pattern, and the tester's condition in the integration notes rests on that. Each rail took 2 to 3 min, so the sign-off-sheet capture that 1.2 left unfinished now finishes well inside its limit of 1,200 s. ``capture-fill-fails`` saw the fill check fail on a fill of every position (32.0% and 27.8% over 20%) and on a chain table with one flop inverted, and ``mode-ir-fails`` on a rail past its time limit and on a rail that the grid lacks.

The first ``make CHANGE=force mode-ir`` stopped in the mbist step, because the configuration script for a mode's power still expected the [power] table in the top configuration, which the split into a common part had moved. The script now takes in the included file that holds it.

CI trial
--------

``bash .ci/run`` with an empty HOME on a clean clone of commit c823511 (the later commit changes documents, run records and signoff/pending) passed in 3,252 s, beside the release run. It ran the bench on the frozen design and on the patched copy, the flow, the change list on the rebuilt base with the hash check and its bad input, and the project's checks with their bad inputs.

Targets of 1.3
--------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - SIGNOFF PASS in all four modes at SS, TT and FF with the [frozen] table
     - met; cells moved 0 and resized 0; added 2 and removed 2 are the two renamed spare flops
   * - setup and hold at or above +25.7 ps and +9.87 ps, no new path under 0
     - met, +27.2 ps and +9.87 ps; the change's own paths hold +32.6 ps of setup and +32.2 ps of hold or more in the stage's timing
   * - 16 chains within 2%, new flops in a chain, no unused spare flop in a chain
     - met, 1,312 and 1,314 (0.15%), both new flops in chain 3; shift and MBIST simulations pass on the changed netlist
   * - bench runs with the cycle counts, coverage, mutants
     - met, 15,391, 8, 3 and 5,180; 99.4% and 96.6%; 29 of 30 and 19 of 20
   * - power 88 and 36 mW, drop 2.4% on the peak workload, SLVT 28%, die, spares 1.5 to 3%
     - met, 87.4 and 35.4 mW, 1.17% and 1.19%, 17.1%, 321.786 x 164.16 um, 1.97%

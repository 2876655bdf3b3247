Four RTL defects, a false hold exception and their layout
========================================================

Four defects of main's RTL were reached in simulation, at 12 and at 6 columns, with input that *kiewa-trg interface* allows. Each was mended at its cause, the testbench got a case for each in an existing run, and the mended RTL was laid out once with the flow and signed off again in every mode and corner. The layout is not released and was not recorded.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend (commit)
   * - A candidate taken just after a release, while the writer reached the released window, got a window of which 63 words per polarization were a ring cycle old.
     - The trace buffer decides each jump when it writes a word, from the window state of that cycle, and the event control decides the take six cycles later, when the candidate reaches the coincidence stage. A release between the two let the candidate take a window that the writer had already jumped over.
     - The event control keeps the last six cycles of the frozen state and takes a candidate only when the window was frozen in none of them, so the take agrees with the jump for every kind of release. A candidate whose coincidence stage comes less than six cycles after a release counts in COUNT_BUSY (49a88e7).
   * - After an MBIST run a forced candidate was taken, and 105 to 114 of its 128 words of polarization 0 held the run's background.
     - The write position and the contiguous count advanced on every completed word while the collars gave the macros to MBIST.
     - A word completed while bist_sel is 1, or whose write cycle meets it, restarts the count, so such a candidate counts in COUNT_STALE (49a88e7).
   * - A weight commit met by a core reset 3 to 8 core edges after its W handshake was answered SLVERR, yet written. In one case the staging words were cleared at the macros' write edge, which the hold exception on the staging paths leaves unchecked.
     - The AXI slave answered SLVERR as soon as the configuration reset was seen, whether or not the weight memory had started the write, and the reset cleared the staging words at its first axi_clk edge, which can be the last write edge that the reset lets through. The assertion staging_stable was disabled in reset.
     - The weight memory holds a copy of its write enable for a second cycle (wt_written), and the slave answers a commit met by the reset OKAY when that was seen and SLVERR otherwise. The staging gates open for the reset only from its second axi_clk edge, two core edges after the last possible write edge, and staging_stable holds in reset too (49a88e7, 01280b5). The exception's reason in constraints/weight_staging.sdc covers the reset.
   * - trst_n alone after a run made the next select update start a run.
     - The TAP cleared its start toggle on trst_n, and the controller takes any change of the synchronized toggle as a start.
     - The start is a request that rises with a starting update and falls with run (any update with run 0, Test-Logic-Reset and trst_n), and the controller starts on its rising edge alone (49a88e7).

A first form of the staging mend cleared the words from a combined reset term in their data path. Synthesis then gave up the reset flops for plain flops with the term in front, 92,861 cells against 90,636 before the mends. Opening the gates late and keeping the words' plain reset gave 90,758 cells (01280b5), nine of them the new registers.

Testbench
---------

Each case sits in an existing run, because the sign-off takes at most twelve runs (71b9b45). Each fails on the RTL before the mends and passes after, at 12 and 6 columns:

.. list-table::
   :header-rows: 1

   * - run
     - case
     - first failure on the RTL before the mends
   * - window
     - candidates on the word before window A, which was read out with ro_ready held at the last beat, with the coincidence stage 0 to 7 edges after the beat, and the same sweep around a rejected and a refused window's release
     - ``release race, coincidence stage 1 edges after the last beat of A, second pair: COUNT_BUSY (0044): read 00000000, expected 00000001``
   * - mbist
     - a forced candidate 4, 11, 19, 28 and 40 cycles after select falls, then a later window with every word checked
     - ``forced candidate 4 cycles after MBIST: COUNT_STALE (0048): read 00000001, expected 00000002``
   * - resets
     - a weight commit met by a core reset 0 to 12 cycles after its handshake, 100 and 300 ps into the cycle, held 9 cycles, then all 24 words read back; the existing loop over reset offsets follows the same rule
     - ``weight commit met by a core reset at offset 3: bresp 10, word 36 written``
   * - mbist
     - trst_n low for 10, 12.5 and 15 ns after a whole run, then the documented program from its first step
     - ``trst_n low for 10.0 ns after a run: MBIST_STATUS 000000 30 tck cycles after the select update, done 0``

On the mended RTL the readout release counts busy up to 6 edges and takes the candidate at 7 with every word in ring order, a commit met 0 to 2 cycles after its handshake answers SLVERR with the word kept, 3 to 7 OKAY with it written, and 8 to 12 are answered before the reset, and after trst_n done still reads 1, with step 7's capture 3,720 ns after the start. The bench's window model and the reference model now place each word, jump included, when the word before is written (``python3 -m pytest -q tests/model``: 33 passed). The bench reads the release edge of a rejected or refused window only through STATUS polls, which the interface does not tie to one edge, so it bounds that edge to four edges and checks that one edge inside the bounds explains every outcome.

Two faults of the bench came to light on the way: the ID check expected the value of 12 columns, so run axi failed at 6 columns, and the TAP helper's clock stop could let scan_en change while tck was high, which run resets reached at 6 columns once the commit case passed. Both are mended in the same commit. The readout run also measures the readout's rate with ro_ready held high (49630fe): 488 cycles for the 193 beats with samples in every cycle, 495 to 508 over four seeds with adc_valid high in half the cycles at random.

``signoff run --only bench,coverage`` on the mended RTL passed every run, with 99.41% of lines and 96.7% of branches covered and the figures unchanged (15,391 classification cycles at 12 columns, pre-trigger latency 8, through-bus 3, MBIST 5,180).

Layout
------

``make gds`` on the mended RTL (commit 01280b5, 8 threads) took 5 min 9 s from synthesis to GDS. Synthesis gives 90,758 cells, the final database holds 101,346 cells with 0 router violations, and the flow's own timing reads setup +35.4 ps at SS and hold +10.1 ps at FF.

Sign-off
--------

``make signoff SIGNOFF_CORES=10`` at commit d61785a on the layout above (the testbench of 49630fe), 06:46 to 07:36::

    FAIL  record       21 of 24 items passed, 0 s
            fail setup_slack_ns: 0.040312, recorded as 0.025737 (within 0.0143)
            fail wire_length_um: 9.3986e+05, recorded as 8.806e+05 (within 1.76e+04)
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_force_latency_cycles
    SIGNOFF FAIL kiewa_trg (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but record passed, in all four modes at SS, TT and FF, the bench and gatesim with the four new cases among them: gatesim ran all twelve runs, mbist and both mbist_fault runs included, on the synthesized and the final netlist from three random starts and from all ones. An earlier run of the layout checks alone (``--only`` with its own folder, 05:18 to 06:22) gave the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - main before the mends (runs/25)
     - mended RTL
   * - setup WNS, SS
     - +21.7 ps (func and scan_capture), mbist +32.7 ps
     - +40.3 ps (func and scan_capture), mbist +51.6 ps
   * - hold WNS, FF
     - +9.71 ps
     - +9.84 ps (every mode)
   * - power on the workload
     - 87.4 mW
     - 87.7 mW
   * - static drop on the workload, VDD and VSS
     - 1.15%, 1.24%
     - 1.19%, 1.31%
   * - synthesized cells, placed cells
     - 90,617, 101,157
     - 90,739, 101,346
   * - routed wire
     - within 2% of 1.2's 880,600 um
     - 939,860 um
   * - coverage, lines and branches
     - 99.4%, 96.6%
     - 99.4%, 96.7%
   * - mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20, the same two kinds surviving
   * - timing exceptions, excepted endpoints
     - 24, 2,855
     - 24, 2,852

The record check compares main with release 1.2's rows of runs/signoff.csv. Setup is now the carry of the COUNT_BUSY counter at +40.3 ps; the crossings into AXI read data that limited the layout before the mends are no longer the worst paths. The routed wire is 6.7% over 1.2's. The flow is deterministic: the RTL before the mends, rebuilt on this machine from 106b45d, gave 101,157 cells as in runs/25 and routes 882,314 um. The mended layout routes 939,276 um in the router's count, with more on M2 (+14.1k um), M5 (+16.4k) and M7 (+16.5k). Split by the unit that each net drives into, the growth is spread over the whole block: the pre-trigger +8.5k um, the staging buffer +8.4k, the activation memory +10.6k, the readout +5.6k, the PE array +5.0k and the weight memory +4.9k, while the trace buffer lost 3.0k. The placement moved the TAP 73 um east and the staging words 13 um south. No unit's wire grew from the mends' own nets, so we take it as the placer converging to a looser placement after the netlist change, and list the item with the two others in signoff/pending.

With the record's three items in signoff/pending, ``signoff run signoff/kiewa_trg.toml -j 8 --out build/signoff/all2`` on the same layout at commit 547bc2e (08:38 to 09:42) gave the same figures and::

    SIGNOFF OPEN kiewa_trg (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

The sign-off's verdict stopped ``make signoff`` before its own checks, so they ran one by one afterwards with the same make calls (07:37 to 08:07), and ``make -k -j 4 view-checks`` again once signoff/pending held the views' rows for this layout:

.. list-table::
   :header-rows: 1

   * - check
     - result on the mended layout
   * - route, floorplan, utilization, SLVT, bumps
     - 0 router violations; outline, macros, pins, layers, 21,003 scan flops and 16 chains as frozen; start utilization 59.70% (open); core 65.13%, array region 50.20%; SLVT 15.37%
   * - spare cells
     - 43 clusters of 2,150 cells, all tied, none used, 1.98% of the cell area, farthest control register 20.1 um (AXI slave)
   * - clock-gate watch
     - 12 of 12 runs, 248 gates, 0 pulses
   * - clock trees, 4 modes at SS, TT and FF with the sign-off's parasitics
     - core_clk skew 67.7 ps at SS (71.4 ps allowed), 52.8 ps at TT, 47.1 ps at FF; worst slew 41.2 ps; 0 of 21,691 clock pins without a rising edge, 387 spare clock pins tied
   * - views and their reading
     - port timing within 0.5 ps of the sign-off's but on ro_data[114] in func, scan_capture and mbist (0.93 ps at TT, 0.71 ps at FF) and for tdo in scan_shift (1.35 ps at SS, 0.82 ps at FF), all open; 0 unclocked pins in every view
   * - chains, scan shift on the final netlist
     - 16 chains, 11 of 1,313 flops and 5 of 1,312, with 7 lockup latches; 2,642 cycles, 42,295 checks, 0 errors
   * - four-state control outputs, scan-enable timing
     - 10 outputs, 851 samples, 0 unknown on the RTL and the scan netlist; scan_en timing met
   * - equivalence and cone proofs
     - the routed netlist equals the RTL; 672, 1,536 and 335 register bits proved
   * - random points
     - 1,714 of the sign-off's 1,732 random-simulation points covered by the proofs; the 18 left are pre-trigger window energies (open)
   * - mode reports
     - setup and hold met in every mode at every corner, worst hold +9.8 ps at FF

The first view-checks call failed on two new rows, func and scan_shift at FF (0.71 and 0.82 ps), with the same cause as the open rows at TT and SS: the views' SDC takes the port budgets' reference register once for all corners. Rows for every mode at the corners over the bar went into signoff/pending, and the second call passed with eight rows open. ``make hold-buffers`` counts 1,490 hold buffers (1,984 on the layout before the mends).

``make power-breakdown`` reads 87.67 mW on the workload's classification window and 35.35 mW on the recording-idle window (before the mends 87.40 and 35.32 mW). ``make metal-eco-fails`` fails each of the ten bad lists for its own reason on this layout.

``make signoff-eco``, the trial change list on this layout, stops at once::

    FAIL metal_eco eco/trial_inverter_pair.eco line 7: u_axi_regs.cfg_pt_coinc_window\[2\]$_SDFFE_PP0P_/QN needs its functional loads on one net, found them on 2 nets (_000674_, net16492)

The register drives an AO32 and an inverter directly and an AO332 through hold buffer hold16872, which the layout put on that functional path, and ``net NAME after INSTANCE/PIN`` follows hold buffers only where they carry every load. The list was not changed; it runs on the layout of 106b45d, where runs/25-rtl-2.0 passed it, and the ECO stage's query has no form for a fanout split this way.

CI
--

CI now runs the sign-off's coverage check with lock, design, bench and mutants (4826a8c). It took 51 s on its own at -j 4 on the RTL before the mends (99.4% of lines, 96.6% of branches). A first trial on this machine stopped at once because pip refused to install numpy and pytest into the system's Python 3.13, which a bare PATH gives. CI now takes both from Debian, and from pip only for a python3 that lacks them (87dec01). The second trial, on a clean clone of 87dec01 with only the system's PATH and an empty HOME, passed the function checks with coverage, the clock-gate watch and the flow, then failed its clock check on a stale row: CI's coarse core_clk skew reads 66.3 ps on this layout, under the 71.4 ps, so its row in signoff/pending had to go::

    FAIL  clocks_core_clk_SS_platform_rc insertion 167.8 to 234.1 ps (at most 357), skew 66.3 ps (at most 71.4) at SS in func; it passes, so its row in signoff/pending must go

The row went in d61785a, with the record's excepted-endpoints row, since the count is 2,852 again as recorded for 1.2.

The third trial, on a clean clone of 99eee26 in the same way, passed in 1,463 s, under the 30 minutes aimed at. Its function checks, coverage among them, took 284 s, and the coverage check ran beside the mutants.

Not run or not checked
----------------------

- The layout was not recorded and no release run was made, because main is not released.
- ``make mode-ir`` (the drop of each mode, with the scan modes' simulations) was not run on the mended layout; its figures are those of runs/25-rtl-2.0.
- ``make array-spread``, ``make clock-branches`` and ``make drop-map`` were not run on the mended layout; step 2 is judged against 1.3's baselines (runs/24-baselines-1.3).
- The release edge of a rejected or refused window is bounded by the bench to four edges, not pinned to one.
- The metal-only ECO trial does not run on this layout (above).

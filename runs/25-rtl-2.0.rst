The RTL of release 2.0 on the floorplan of 1.x
==============================================

The first step of release 2.0 folds the forced candidate of release 1.3 into rtl/ and tb/, moves the JTAG IDCODE to version 2 and lets the macro clock gates follow their enables in scan capture (*kiewa-trg specification*, sections Test, Forced candidate and Releases). The flow of main lays this RTL out on the frozen outline, macros, pins and bumps of releases 1.0 to 1.3. The layout is not released and was not recorded: runs/signoff.csv keeps the rows of the releases.

RTL and testbench
-----------------

rtl/ and tb/ are 1.2's files with 1.3's patch applied (commit 11b882c), IDCODE 0x26B7_4001 (57e64d3) and scan_en as the test enable of the 19 macro gates (3964cbc). ``signoff run --only lock,design,bench`` on the folded RTL passed every run with the counts of 1.3::

    figures: bench_classify_cycles=15391 bench_thru_latency_cycles=3 bench_trigger_latency_cycles=8
      bench_force_latency_cycles=5 bench_mbist_cycles=5180

The runs resets and mbist read IDCODE six times (after trst_n, after the resets, after the scan excursion, after Test-Logic-Reset by tms and after BYPASS) and check 0x26B7_4001. ``make check-gates`` passed 12 of 12 runs with 0 pulses on 248 gates. Its new bad input, a copy of the RTL in which the 64-bit macros' gates take test_mode as their test enable as in 1.3, fails it in the run test_mode_resets::

    FAIL check_gates +test=test_mode_resets: ... clock gate kiewa_trg_tb.dut.u_classifier.u_act_memory.g_side[1].g_bank[1].u_sram.u_clock_gate:
      gclk rose at 357 ps with en and its test enable low

Layout
------

``make gds`` on the folded RTL (8 threads) took 8 min from synthesis to GDS. Synthesis gives 90,636 cells, the floorplan check reads 59.68% start utilization (87,238 cells of 12,727 um2), and the final database holds 101,157 cells, 2,100 of them spares in 42 clusters (1.94% of the cell area), with 0 router violations and 15.3% SLVT. The 20,994 scan flops form 14 chains of 1,312 and two of 1,313, 0.08% apart, with 8 lockup latches. The chain description (views/kiewa_trg_chains.json) names the IDCODE 0x26B7_4001 and the ID revision 3.

Sign-off
--------

``make signoff SIGNOFF_CORES=7`` on commit 3964cbc with the layout above, 15:45 to 17:22 (a first start was stopped by the out-of-memory killer while another sign-off ran beside it)::

    SIGNOFF FAIL kiewa_trg (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=90617 cell_area_um2=16075 power_mw=87.397 setup_slack_ns=0.02168 hold_slack_ns=0.00971
      excepted_endpoints=2855 bench_force_latency_cycles=5

Every check but record passed, in all four modes at SS, TT and FF. With the two items below listed in signoff/pending, ``signoff run signoff/kiewa_trg.toml -j 10`` on the same layout at commit b291254 (19:34 to 20:43, with its own --out) gave the same figures and::

    SIGNOFF OPEN kiewa_trg (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares the run with runs/signoff.csv, whose kiewa_trg rows are release 1.2's, and fails on two items:

- listed: bench_force_latency_cycles is not in the record, because the forced candidate's latency is a figure of the folded testbench and only the rows of kiewa_trg-1.3 hold it. Main is not released, so the run was not recorded.
- excepted_endpoints: 2,855 against 1.2's 2,852, within 0.02. The bound of one test period on scan_in (constraints/crossings.sdc, section Scan ports) covers 15 endpoints in func, scan_capture and mbist instead of 14, because the flow stitched chain 3 to begin on an AXI flop, where 1.3's began on a TAP flop. Both rows are listed in signoff/pending.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (runs/23)
     - main
   * - setup WNS, SS
     - +27.2 ps
     - +21.7 ps (func and scan_capture), mbist +32.7 ps
   * - hold WNS, FF
     - +9.87 ps
     - +9.71 ps (every mode)
   * - power on the workload
     - 87.4 mW
     - 87.4 mW
   * - static drop on the workload, VDD and VSS
     - 1.17%, 1.19%
     - 1.15%, 1.24%
   * - synthesized cells
     - 91,724 (the patched RTL)
     - 90,617
   * - coverage, lines and branches
     - 99.4%, 96.6%
     - 99.4%, 96.6%
   * - mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - gatesim, synthesized and final netlist
     - 12 runs each
     - 12 runs each from three random starts and all ones, mbist and both mbist_fault runs among them

The worst setup path runs from the event control's state register on core_clk into AXI read data bit 1 on axi_clk, +21.7 ps at SS, 5.5 ps under 1.3. The launching leaf arrives at 292 ps and the capturing AXI leaf at 212 ps, so the crossing loses 80 ps to the insertion difference before the 51 ps of inter-clock uncertainty. runs/24-baselines-1.3 measured the same mismatch on 1.3 (the AXI leaves 51 to 64 ps before the core leaves they talk to). The read mux of bit 1 now carries the ID revision term in synthesized logic, where 1.3 had a spare AO22 on the term with the most slack. Setup meets, and the tree matching that the plan asks of 2.0 addresses the cause. Hold at FF is +9.71 ps on a scan path inside the ADC capture pairs, 0.16 ps under 1.3.

Own checks
----------

The sign-off stopped ``make signoff`` before its own checks, so they ran one by one afterwards with the same make calls (17:23 to 18:21). Each passed, with the items of signoff/pending open:

.. list-table::
   :header-rows: 1

   * - check
     - result on main
   * - route, floorplan, utilization, SLVT, bumps
     - 0 router violations; outline, macros, pins, layers, 20,994 scan flops and 16 chains as frozen; start utilization 59.68% (open); core 65.07%, array region 50.21%; SLVT 15.34%
   * - spare cells
     - 42 clusters of 2,100 cells, all tied, none used, 1.94% of the cell area, farthest control register 18.7 um (pre-trigger)
   * - clock-gate watch
     - 12 of 12 runs, 248 gates, 0 pulses
   * - clock trees, 4 modes at SS, TT and FF with the sign-off's parasitics
     - core_clk skew 70.9 ps at SS (71.4 ps allowed), 53.4 ps at TT, 46.5 ps at FF; worst slew 45.6 ps; 0 of 21,674 clock pins without a rising edge, 378 spare clock pins tied
   * - views and their reading
     - port timing within 0.5 ps of the sign-off's but at TT in func, scan_capture and mbist (1.34 ps at ro_data[117]) and for tdo at SS in scan_shift (1.24 ps), both open; 0 unclocked pins in every view
   * - chains, scan shift on the final netlist
     - 16 chains of up to 1,313 flops, 2,642 cycles, 42,296 checks, 0 errors
   * - four-state control outputs, scan-enable timing
     - 10 outputs, 851 samples, 0 unknown on the RTL and the scan netlist; scan_en timing met
   * - equivalence and cone proofs
     - the routed netlist equals the RTL; 672, 1,536 and 335 register bits proved
   * - random points
     - 1,721 of the sign-off's 1,763 random-simulation points covered by the proofs; the 42 left are the pre-trigger window energies (open)

``make -j 4 check-clock-trees`` first stopped on its own row: the row clocks_core_clk_SS of signoff/pending, open since 1.1, no longer held (``it passes, so its row in signoff/pending must go``), and ``make view-checks`` likewise on 1.3's row for tdo at FF, which now agrees to 0.00 ps. Both rows went, a row for tdo at SS (1.24 ps) came in, and both targets passed when run again. ``make hold-buffers`` counts 1,984 hold buffers (1.3: 1,817 and five spare cells).

The MBIST simulation on the final netlist is the sign-off's gatesim, which ran the bench runs mbist and both mbist_fault runs on it from three random starts and from all ones, with every macro run at core speed and the fault found. In scan_capture, where each macro gate has scan_en at 0 and a free enable, the sign-off's constrained check finds no register clock pin without a clock, and its minimum-period item at each corner is reported at a macro clock pin (``g_side[0].g_bank[0].u_sram.u_macro/clk``), so the timing sees an edge there. The own timer sessions read 0 unclocked pins in every mode and corner.

Metal-only ECO trial
--------------------

The change-list language now finds nets and cells by query. On the folded base ``make metal-eco-fails`` failed each of the ten bad lists for its own reason, for example::

    FAIL metal_eco tests/cases/eco_clock_tree_root.eco line 5: axi_root (net clknet_0__018878_) is not a leaf net of a clock tree: it reaches the clock pin of no register
    FAIL metal_eco tests/cases/eco_scan_after_gate.eco line 6: _068696_ (INVx1_ASAP7_75t_R) is neither a scan flop nor a lockup latch (scan_lockup_*), so it has no chain load

``make metal-eco`` ran the trial list, which found the net after ``cfg_pt_coinc_window[2]`` (``_000674_``) and its three functional loads by query, took spares spare_c26_inv_2 and spare_c26_inv_1 (9.0 and 9.3 um from the register), rerouted 4 nets with 0 router violations and changed no instance. ``signoff run signoff/kiewa_trg_eco.toml -D results=build/eco/trial -j 4 --only frozen,rtl,slack,routing`` then passed all four::

    PASS  frozen       22 of 22 items passed
    PASS  slack        84 of 84 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed

The frozen check read the except list that make wrote from the stage's report (``_000674_``, ``eco_trial_inverted``, ``eco_trial_restored``, ``spare_c26_low``).

Drop by mode
------------

``make mode-ir`` on the layout of main (TT, the sign-off's parasitics, each rail in a session of its own), 16:33 to 18:40, 8 of 8 passed:

.. list-table::
   :header-rows: 1

   * - mode
     - power
     - VDD
     - VSS
     - release 1.3 (runs/23)
   * - func
     - 87.4 mW
     - 1.08%
     - 1.19%
     - 1.10%, 1.12%
   * - mbist
     - 61.1 mW
     - 1.18%
     - 1.40%
     - 1.45%, 1.46%
   * - scan_shift
     - 18.2 mW
     - 0.18%
     - 0.18%
     - 0.18%, 0.20%
   * - scan_capture, random fill
     - 143.7 mW
     - 1.60%
     - 1.58%
     - 2.26%, 2.58% (195.8 mW)
   * - the same with the sign-off's sheet resistances
     - 143.7 mW
     - 1.67%
     - 1.65%
     - 2.34%, 2.72%
   * - the same with the specification's macro estimates on every macro
     - 148.1 mW
     - 1.65%
     - 1.65%
     - 1.89%, 2.02%
   * - scan_capture, low-power fill
     - 83.2 mW
     - 1.37%
     - 1.33%
     - 1.68%, 1.93%
   * - the same with the sign-off's sheet resistances
     - 83.2 mW
     - 1.41%
     - 1.37%
     - 1.80%, 2.05%

The busiest random pattern changes 35 to 40% of the scan flops at the launch edge, as on 1.3, but the 19 macros draw 24.3 mW of its 143.7 mW, against 75.1 of 195.8 mW on 1.3 (runs/24-baselines-1.3), because a macro now takes the pulses only when its loaded chip enable is set. The capture's worst VSS place stays in the south strip between trace macros (120.6, 6.5 um), at 1.58%. Both capture rows left signoff/pending, and the tester needs no low-power fill on main. ``make drop-map`` on the same runs: 11 of the 19 macros take both pulses in the busiest pattern, at 2.07 to 2.26 mW each, and the other eight draw only their leakage, 0.14 mW. The worst places stay where runs/24-baselines-1.3 found them, south of the first bump row. VDD reads 11.20 mV at (76.5, 9.4) um beside trace macro g_pol[1].g_bank[0], 41.8 um from its nearest VDD bump. VSS reads 11.03 mV at (120.6, 6.5) um between trace macros g_pol[1].g_bank[1] and g_bank[2], 48.4 um from its nearest VSS bump. ``make drop-map-fails`` fails both its bad inputs.

``make power-breakdown`` reads 87.40 mW on the workload's classification window and 35.32 mW on the recording-idle window (1.3: 87.44 and 35.37 mW).

CI trial
--------

``bash .ci/run`` with an empty HOME on a clean clone of commit 0342b37 (build folder empty) passed in 2,218 s. Its clock check read core_clk at 72.7 ps of skew with its own parasitics, open as clocks_core_clk_SS_platform_rc. A first trial on f70856a passed in 2,185 s, before the clock check named that item apart.

Not run or not checked
----------------------

- The layout was not recorded and no release run was made, because main is not released.
- The baselines of step 2 are those of 1.3's layout (runs/24-baselines-1.3). On this layout ``make array-spread`` reads 182,698 um of weight-path wire with 26,826 um of M6 over the weight macros (1.3: 182,456 and 26,199 um), and ``make clock-branches`` puts the capturing AXI leaf of the worst crossing 80.2 ps before its launching core leaf. These are for comparison only, since step 2 is judged against 1.3.

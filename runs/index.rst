Runs
====

One row for each run that decided something. Slack is the flow's own report (setup at SS, hold at FF, extracted after routing) unless the row says sign-off. Cells exclude taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - router DRC
     - cell area
     - cells
     - record
   * - first synthesis, 12 columns
     - 0924595
     - synthesis
     -
     -
     -
     -
     -
     - 30,930 um2 with macros
     - 94,585
     - 01-first-synthesis
   * - placement, array fence on
     - working tree before 0924595
     - placement
     - -21 ps
     - -1,184 ps
     -
     - 129 edges
     -
     -
     - 101,523
     - 02-placement
   * - placement, fence off
     - 0924595
     - placement
     - +6.2 ps
     - 0
     - -9.8 ps (ideal clocks)
     - 72 edges
     -
     - 15,926 um2
     - 99,206
     - 02-placement
   * - first route
     - 4ca908f
     - GDS
     - +2.0 ps
     - 0
     - +7.9 ps
     - 0 edges without tracks
     - 0
     - 16,636 um2
     - 107,329
     - 03-first-route
   * - whole sign-off on the first route
     - 4ca908f layout, bd94f2f configuration
     - sign-off
     - +9.1 ps
     - 0
     - +7.7 ps (scan_shift removal -63.1 ps)
     -
     - 0
     - 16,636 um2
     - 107,329
     - 05-first-signoff
   * - CI trial
     - 32c19d8
     - GDS
     - +4.8 ps
     - 0
     - +6.6 ps
     - 0 edges without tracks
     - 0
     - 16,900 um2
     - 108,871
     - 04-mutants, 06-ci-trial
   * - core_rst_n port buffer
     - 562b1c3
     - final
     - +1.3 ps
     - 0
     - +8.0 ps
     - 0 edges without tracks
     - 0
     - 16,759 um2 with taps
     - 108,560
     - 07-reset-port-buffer
   * - RTL freeze and dense supply mesh
     - 82d70b4
     - GDS
     - +3.6 ps
     - 0
     - +7.9 ps
     - 26 tracks on 26 edges, none short
     - 0
     - 16,615 um2 with taps
     - 105,157
     - 08-rtl-freeze
   * - whole sign-off of that layout
     - 82d70b4
     - sign-off
     - +13.4 ps
     - 0
     - -6.9 ps (scan_in[8] in func, scan_capture, mbist)
     -
     - 0
     - 16,384 um2
     - 105,157
     - 08-rtl-freeze
   * - ECO rounds under each mode's SDC
     - 3b67b3d
     - GDS
     - +3.6 ps
     - 0
     - +7.9 ps (+6.1 ps under func)
     - 26 tracks on 26 edges, none short
     - 0
     - 16,616 um2 with taps
     - 105,178
     - 09-mode-eco
   * - CI trial
     - 7b96911
     - GDS
     - +3.6 ps
     - 0
     - +7.9 ps
     - 26 tracks on 26 edges, none short
     - 0
     - 16,616 um2 with taps
     - 105,178
     - 09-mode-eco
   * - whole sign-off, SIGNOFF PASS
     - 3b67b3d layout, 7b96911 configuration
     - sign-off
     - +13.4 ps
     - 0
     - +5.5 ps
     -
     - 0
     - 16,385 um2
     - 105,178
     - 09-mode-eco
   * - make signoff from a clean checkout, SIGNOFF PASS
     - aa6ad9b
     - sign-off and own checks
     - +13.4 ps
     - 0
     - +5.5 ps
     -
     - 0
     - 16,385 um2
     - 105,178
     - 10-clean-signoff
   * - hand-off views and mode reports, on a copy of the 3b67b3d results
     - 1ed4684
     - views
     - +14.5 ps (func, router's timer)
     - 0
     - +5.6 ps
     -
     -
     -
     - 105,178
     - 11-handoff-views
   * - power and static drop of every mode, on the 3b67b3d results
     - 74f2e99
     - power and drop
     -
     -
     -
     -
     -
     -
     - 105,178
     - 12-mode-power
   * - make signoff from a clean checkout, SIGNOFF PASS with the lock
     - 52f10b7
     - sign-off and own checks
     - +13.4 ps
     - 0
     - +5.5 ps
     -
     - 0
     - 16,385 um2
     - 105,178
     - 10-clean-signoff
   * - make signoff --release from a clean checkout, SIGNOFF PASS, release 1.0
     - 3e422ee
     - release sign-off and own checks
     - +13.4 ps
     - 0
     - +5.5 ps
     -
     - 0
     - 16,385 um2
     - 105,178
     - 10-clean-signoff
   * - power by unit and register class, classification and recording idle, on the release 1.0 results
     - 3e422ee
     - power
     -
     -
     -
     -
     -
     -
     - 105,178
     - 13-power-baseline
   * - array placement in rows and columns
     - working tree on eb0ef1b
     - final
     - +14.3 ps
     - 0
     - +7.0 ps
     - 13 edges over the adjusted capacity, none short
     - 0
     - 16,632 um2 with taps
     - 104,962
     - 15-array-placement
   * - scan chains ordered along the clock tree, first run
     - working tree on eb0ef1b
     - final
     - +4.1 ps
     - 0
     - +7.9 ps (+0.5 ps by sign-off slack)
     - 0 edges without tracks
     - 0
     - 16,480 um2 with taps
     - 104,716
     - 14-hold-buffers
   * - the same with ECO rounds that repair hold under their margin
     - working tree on eb0ef1b
     - final
     - +4.1 ps
     - 0
     - +7.9 ps
     - 0 edges without tracks
     - 0
     - 16,481 um2 with taps
     - 104,722
     - 14-hold-buffers
   * - gated RTL, one gate for the array, staging hold back one cycle (run B)
     - 7410c8f
     - final
     - -12.3 ps
     - -1,173.5 ps
     - +8.0 ps
     -
     - 0
     - 16,255 um2 with taps
     - 104,284
     - 16-clock-gating
   * - a gate beside each bank (run C)
     - 6174c32
     - final
     - +1.9 ps
     - 0
     - +0.8 ps
     -
     - 0
     - 16,349 um2 with taps
     - 103,915
     - 16-clock-gating
   * - array in tiles, hold repaired after the tree and in ECO rounds (run F)
     - 2a42e72
     - final
     - +13.1 ps
     - 0
     - +10.4 ps
     -
     - 0
     - 16,164 um2 with taps
     - 103,340
     - 16-clock-gating
   * - chains ordered along the tree; sign-off failed gatesim (run G)
     - 9517f31
     - final, sign-off stopped
     - +18.5 ps
     - 0
     - +10.2 ps
     -
     - 0
     - 15,888 um2 with taps
     - 98,861
     - 16-clock-gating
   * - layout of release 1.1, recording run, SIGNOFF PASS
     - 5227ea2
     - sign-off --record
     - +36.3 ps (sign-off)
     - 0
     - +10.0 ps (sign-off)
     -
     - 0
     - 15,765 um2 (sign-off)
     - 98,996
     - 17-release-1.1
   * - make signoff --release from a clean checkout, SIGNOFF PASS, release 1.1
     - 7eca52c
     - release sign-off and own checks
     - +36.3 ps
     - 0
     - +10.0 ps
     -
     - 0
     - 15,765 um2 (sign-off)
     - 98,996
     - 17-release-1.1
   * - spare cells, first layout
     - 19a9a95
     - final, sign-off probe of six checks
     - +16.1 ps
     - 0
     - +10.0 ps
     -
     - 0
     - 16,303 um2 with taps
     - 101,822
     - 18-spare-cells
   * - clock roots moved, layout of release 1.2
     - 8a48319
     - final
     - +16.4 ps
     - 0
     - +10.1 ps
     -
     - 0
     - 16,417 um2 with taps
     - 101,442
     - 18-spare-cells
   * - metal-only ECO trial on the 1.2 layout
     - f2376c2
     - sign-off --only frozen,rtl,slack,routing
     - +25.8 ps (sign-off)
     - 0
     - +9.87 ps (sign-off)
     -
     - 0
     - 16,186 um2 (sign-off)
     - 101,442
     - 20-metal-eco-trial
   * - layout of release 1.2, recording run, SIGNOFF PASS
     - 8a48319
     - sign-off --record
     - +25.7 ps (sign-off)
     - 0
     - +9.87 ps (sign-off)
     -
     - 0
     - 16,186 um2 (sign-off)
     - 101,442
     - 21-release-1.2
   * - forced candidate of 1.3, change list on the base of 1.2
     - 66bcb0c
     - metal-only change
     - +16.8 ps
     - 0
     - +10.1 ps
     -
     - 0
     - 16,186 um2 (sign-off)
     - 101,442
     - 22-forced-candidate
   * - layout of release 1.3, recording run, SIGNOFF PASS
     - 66bcb0c
     - sign-off --record
     - +27.2 ps (sign-off)
     - 0
     - +9.87 ps (sign-off)
     -
     - 0
     - 16,186 um2 (sign-off)
     - 101,442
     - 23-release-1.3
   * - release 1.3, make signoff CHANGE=force --release on a clean clone, SIGNOFF PASS
     - de30a47
     - sign-off --release
     - +27.2 ps (sign-off)
     - 0
     - +9.87 ps (sign-off)
     -
     - 0
     - 16,186 um2 (sign-off)
     - 101,442
     - 23-release-1.3
   * - baselines on 1.3's layout for release 2.0: weight path, clock branches, capture drop map
     - 22285b1 (on the layout of de30a47)
     - measures on the routed layout
     - +27.2 ps (sign-off)
     - 0
     - +9.87 ps (sign-off)
     -
     - 0
     - 16,186 um2 (sign-off)
     - 101,442
     - 24-baselines-1.3
   * - RTL of 2.0 on the floorplan of 1.x, make signoff without recording: 28 checks passed, record failed on 2 items
     - 3964cbc
     - sign-off
     - +21.7 ps (sign-off)
     - 0
     - +9.71 ps (sign-off)
     -
     - 0
     - 16,075 um2 (sign-off)
     - 101,157
     - 25-rtl-2.0
   * - mended RTL of 2.0 on the floorplan of 1.x, make signoff without recording: 28 checks passed, record failed on 3 items
     - 01280b5
     - sign-off
     - +40.3 ps (sign-off)
     - 0
     - +9.84 ps (sign-off)
     -
     - 0
     - 16,153 um2 (sign-off)
     - 101,346
     - 26-rtl-mends
   * - readout time bounds from a cycle model of the readout and read cursor, no layout
     - this record's commit
     - model
     -
     -
     -
     -
     -
     -
     -
     - 27-readout-bound

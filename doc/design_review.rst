kiewa-trg design review
=======================

Before design work the specification was reviewed against the requirements alone. Each pass looked for one kind of failure (ordinary operation, limits and mode changes, budgets), and every finding was worked through as a concrete case. The rows R1 to R16 are that review. The rows S1 to S5 come from a second reading of the specification, in which the cases were worked by hand with no run. The rows G1 to G3 are the review of the register clock gating of release 1.1, made on the first gated RTL (commit 3032fbe) and its flow run, with the cases worked through the RTL, the constraints and the routed layout. The rows E1 to E4 are the review of the spare cells and the metal-only ECO stage of release 1.2, worked through the first layout with spares and the ECO trial. The rows F1 to F9 are the review of the plan for the forced candidate of release 1.3, made in metal on the base layers of 1.2, worked through the plan, the RTL of 1.2 and its layout before the change list was written. The rows H1 to H9 are the review of the plan for release 2.0, a new base at 62% with the function of 1.3 in the RTL, worked through the plan, the RTL of 1.3 and its layout. Rows H2, H4, H7 and H8 concern the layout of 2.0, the second step of that release, and are covered by that step's runs. Every fix below is in the specification, and the last column names the testbench run or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R1
     - Broadcast, 8 x 8 multiply and 24-bit add in one PE stage take about 840 ps at SS with RVT against 714 ps. Closing it with SLVT on half the array puts 32% of the cells on SLVT, over the 28% cap.
     - serious
     - A product register in every PE, and the PE kept as its own module through synthesis.
     - placed timing with SLVT share
   * - R2
     - The swaps of one pass span 9 clock edges (7 rows of skew and the mid-row register), so no single edge can load the next tile. A bubble per pass would add 1,824 cycles and miss 17,000.
     - serious
     - The shadow load enable travels with the row skew, one pass ahead of the swap. The right half loads and swaps one cycle later, and token and clear pass the mid-row register.
     - workload, with an assertion that every PE uses its own pass's tile
   * - R3
     - A score layer of 48 one-cycle passes needs a new tile on every edge while row 7 swaps 7 edges after row 0, and the depth-8 loop would end with 8 partial scores.
     - serious
     - The score layer runs as ordinary 8-cycle passes with one live position (384 cycles).
     - workload, classify cycles and bit-exact score
   * - R4
     - A window released 16 words before the writer reaches it lets the next candidate take 48 of its old words. A candidate 20 cycles after reset takes 54 unwritten words.
     - serious
     - A candidate is taken only when the words written contiguously since reset or the last skip (capped at 128) reach PT_PRE. Refused candidates are counted.
     - bench run window
   * - R5
     - conv2's output 127 needs inputs 127 to 134, and word 16 of one channel is word 0 of the next, so 7 of every 128 outputs read the next channel instead of padding.
     - serious
     - The rotator zeroes every tap outside the channel, from the descriptor's padding field.
     - workload, descriptors (padding at both ends)
   * - R6
     - With one tile per weight address the reference network needs 345 to 444 tiles at 6 to 11 columns, over 256, and 9 to 11 columns also break the 12/COLUMNS time scaling.
     - serious
     - COLUMNS is 12 or 6 only, with two tiles to a word at 6. Elaboration rejects other values.
     - cell count at the first synthesis, elaboration with another value fails
   * - R7
     - The TAP had synchronous resets, but tck is normally stopped in the field, so its state machine and MBIST control power up random and can start MBIST over the weights.
     - serious
     - trst_n resets the state machine, instruction register and MBIST control update bits directly, with non-scan asynchronous-reset flops outside the chains.
     - bench run mbist (tck stopped through power-up), make control-outputs
   * - R8
     - scan_en rising 4 ns after a rising edge of tck switches the core and AXI trees from a low core_clk to a high tck. They see an extra edge and the TAP's tree none, so chains that cross domains unload misaligned.
     - serious
     - scan_en changes only while tck is low and while core_clk and axi_aclk are held low. A clock-gating check on each mux select, and the integration notes state the protocol.
     - make scan-shift (protocol asserted), bench run resets (scan excursion under the protocol)
   * - R9
     - done and the 19 fail bits crossed to tck through separate synchronizers, and done led the last fail bit by about 2 core cycles, so about 14% of polls showed a failing macro as passing.
     - serious
     - Only done is synchronized, and it rises at least 32 core cycles after the last compare. The fail bits are held data read once done is seen.
     - mbist, with a fault in the last-compared macro polled at many tck phases
   * - R10
     - The macro Liberty charges 1.345 pJ on every clock edge, 71.6 mW for 19 macros and about 126 mW in all (2.6 W/mm2), which would drop about 4.4% against 2.4%.
     - serious
     - Each SRAM wrapper gates its macro clock with the chip enable. Each bump is modelled as feed points over its landing pad, under a dense M8/M9 mesh.
     - power and IR at sign-off, with the power breakdown recorded
   * - R11
     - The PE cells need about 7,400 um2, and with the weight and skew registers a 135 x 80 um array region starts at 72%, before the tree and repair add 8 to 24%.
     - serious
     - The array region grows south to y = 60 um (135 x 95 um, 60%). Accumulators, requantization and sequencer go in the band under it, and the through-bus crosses there on M6.
     - placement with array region utilization
   * - R12
     - 512 products of -128 x -128 reach 2^23 and wrap the signed 24-bit accumulator.
     - minor
     - Activations are symmetric INT8, -127 to 127.
     - bench run descriptors (full-scale cases)
   * - R13
     - 310 x 155 um is 61% with the estimated areas, not 62%.
     - minor
     - The figure is restated as the plan's estimate. The first synthesis sets the outline, with at least 155 um of height for the macro rows and the band.
     - placement with array region utilization, outline in the specification
   * - R14
     - The kit's macro model ORs each write into the word, and X OR 0 stays X, so MBIST fails every macro in simulation.
     - minor
     - The project's own macro model, writing plainly, with an optional stuck-at fault.
     - mbist on the final netlist
   * - R15
     - axi_aresetn falls just after an edge with awvalid and awready both 1. The registers clear only at the next edge, so the master sees an address accepted by a slave in reset and never gets bvalid. ro_valid under core_rst_n behaves alike.
     - minor
     - Every ready and valid output is forced low as soon as its reset asserts.
     - resets, with an assertion that no handshake completes during a reset
   * - R16
     - A layer with Cin = 1 ends a chunk every 8 cycles with 12 words, all for one bank, so write-back falls 4 words behind per chunk.
     - minor
     - The sequencer refuses Cin = 1.
     - descriptors (Cin 1 refused with its status bit)
   * - S1
     - The AXI slave accepted a weight write while only the core was in reset. The commit was lost with no error to the master.
     - serious
     - The AXI readies are held low while either reset is asserted. An accepted access whose effect the core reset lost responds SLVERR.
     - resets, axi
   * - S2
     - No mode timed scan_en switching, and its port budget of 40% of the test period, counted from the rising edge of tck, let it change while tck is high.
     - serious
     - Our own timing run with test_mode 1 and scan_en free, launched from the falling edge of tck, to both mux selects and every scan-enable pin. The integration notes state the launch edge.
     - make scan-enable-timing
   * - S3
     - Paths between core_clk and axi_clk were timed as if the two pins had no skew, but the chip's divider holds them aligned only to within an allowance.
     - serious
     - The 30 ps allowance is added as inter-clock uncertainty on setup and hold in func, scan_capture and mbist, and the integration notes quote the same figure.
     - the SDC of every functional mode (constraints, clocks), timed in the whole sign-off run on the first route
   * - S4
     - The contiguous count read at decision time belonged to the newest word, not the candidate's, so a window could start with stale words.
     - serious
     - The count is carried with each word and compared for the candidate's own word.
     - bench run window
   * - S5
     - An AXI reset alone cleared the thresholds and descriptors under a running classifier, which then refused the descriptors or scored with the wrong ones.
     - minor
     - axi_aresetn clears only the bus logic. The configuration registers are cleared by the core reset alone.
     - resets (AXI reset alone during classification)
   * - G1
     - The weight staging registers missed setup into the weight macros' wd_in by 12.8 ps at SS in func and scan_capture (sign-off's slack check on the first gated layout, 103 ends). The path had the least margin in 1.0 too, and the hold buffers that the macros' 50 ps hold asked for made it about 20 ps longer.
     - serious
     - The staging buffer stands still over every macro write, because no AXI write is taken while a weight write is pending. The hold check of these paths moves back one cycle of the launching clock (constraints, weight staging), the hold buffers go, and the RTL asserts the protocol (staging_stable). Setup stays timed in one cycle.
     - bench, every run with the assertion; the sign-off's slack check on the 1.1 layout
   * - G2
     - One gate drove about 7,100 array registers. The tree reached it 193 ps before its registers and delayed every other branch to that depth, so the core_clk skew at SS with the sign-off's parasitics read 80.1 ps against the clock check's 71.4 ps, and the mean arrival that port budgets count from moved later. mbist setup then failed by 7.0 ps at the through-bus inputs.
     - serious
     - Each gated bank is split so that every gate drives one PE, row, column or macro slice and sits beside it (commit 6174c32). The clock check also compares each clock's gated branches with its free tree.
     - make check-clock-trees; the sign-off's slack check in mbist
   * - G3
     - The scan-enable timing run checked the clock-mux selects and the flops' SE pins only. A late scan_en at a register clock gate, whose clock arrives ahead of its flops, would leave that branch closed on the first shift edge while the rest shift. It passed by 453 ps at SS, but nothing checked it.
     - minor
     - The run checks the SE pins of the clock gates as a third group of endpoints.
     - make scan-enable-timing
   * - E1
     - A spare flop or clock gate has its clock pin on a tie net, so it is a register without a clock. The clock check, which fails on any clock pin without a rising edge, would fail on all 387 of them, or a rule that skipped them by name could hide a real unclocked register.
     - minor
     - The clock check counts a pin apart only where the instance is a spare and its clock pin is driven by a tie cell, and prints that count. The sign-off's structure, constrained and equiv checks passed on the first layout with spares with no entry for them.
     - make check-clock-trees, make check-clocks-fails (a tied flop that is not a spare fails)
   * - E2
     - The spare flops are scan flops. If the chain scripts took every scan flop, the 344 spares would join the chains with their inputs tied, and the chain lengths would no longer match the design's registers.
     - minor
     - Each spare's scan input is on the same tie net as its data input, and the chain scripts skip a scan flop whose SI shares the D net. make spare-cells checks that every free spare's clock, scan and enable pins stay on the tie net.
     - make chains, make spare-cells
   * - E3
     - A metal-only change routes its nets again, and the router may also move neighbouring wires. If the frozen check only kept the cells, a change could alter any wire of the release unseen.
     - serious
     - The ECO configuration keeps the base layers and every routing layer as released, except the nets that the stage's report lists as changed, which the configuration names under except with a reason. The stage itself fails if any instance is added, moved, removed or resized, and reports every other net whose wires changed, which the frozen check then fails.
     - make signoff-eco on the trial, make metal-eco-fails
   * - E4
     - The spare stage moves cells around every cluster, and the clock trees came out differently: the core tree about 12 ps later and the AXI tree 7 ps earlier at FF, and the hold buffers on the paths from the AXI registers into the core rose from 179 to 792.
     - minor
     - The tree step moves each root clock mux to the centre of the clock pins that it reaches before the tree is built, which also removes a detour of 113 ps at SS in the core clock's insertion. The AXI-to-core paths then lose about 27 ps of setup and meet at +25.7 ps at SS.
     - runs/18-spare-cells; the sign-off's slack check on the 1.2 layout, make scan-shift
   * - F1
     - With rtl/ changed to 1.3, make would synthesize and lay out 1.3 from scratch on a clean checkout. Its final DEF would not be 1.2's, and the change list's instances and nets need not exist in it, although the base layers of 1.2 are frozen.
     - serious
     - rtl/, tb/ and the flow stay at 1.2 and rebuild its base. The RTL and testbench changes of 1.3 are the patch eco/force.patch, which make CHANGE=force applies to a copy under build/change/force, and every check of the change reads that copy. The base's final DEF must have the SHA-256 of release 1.2's before the change list is applied.
     - make CHANGE=force base-layout (and base-layout-fails), in the release run's rebuild
   * - F2
     - The ECO results folder copied the base's synthesis netlist, which the sign-off configuration reads as files.synth. equiv and the gate-level bench would then judge a 1.2 netlist against the 1.3 RTL, and a forcing write there raises no candidate.
     - serious
     - The change's synthesis netlist is the patched copy synthesized again, in the change's own results folder. No check reads the base's netlist as the change's.
     - the sign-off's equiv and gatesim in the change's configuration, with the forced-candidate tests
   * - F3
     - A name in the change list is an alias inside the list, so the used spare flops would keep their spare names in the final netlist. force_request and force_seen would then have no partner by name, and the candidate register's cone could rest on random cycles.
     - serious
     - The stage renames each used spare flop to its RTL register's name (rename). The frozen check accepts it, because the base layers keep the same cells in the same places, and counts each rename as one cell removed and one added.
     - the sign-off's rtl and equiv in the change's configuration, its points file read, and frozen
   * - F4
     - A CTRL write with bit 2 whose address and data were taken is applied in the cycle in which axi_aresetn asserts. Bits 1:0 are written and the response is lost, so a master that repeats the write would raise a second forced window if the force followed the response.
     - serious
     - The force is set by the same term as bits 1:0, so it follows the write's application under each reset, and the specification gives the outcome for each reset at the write and between the write and the candidate.
     - bench run resets (each reset alone asserted in the applying cycle and between the write and the candidate)
   * - F5
     - A forced candidate taken with adc_valid low leaves the window in its fill state, which counts down only on completed words. STATUS.busy stays 1, weight and descriptor writes get SLVERR, and MBIST cannot start until samples return.
     - serious
     - The specification states that a window fills only from taken pairs and that software forces while samples flow.
     - bench run readout (a force with adc_valid low, the samples resumed, the window and its readout checked)
   * - F6
     - A coincidence candidate in cycle k and a forced one in k+1 make trig_flag high for two cycles, which 1.2 never did, and a consumer that counts rising edges counts one.
     - minor
     - The specification states it, in the section Forced candidate.
     - bench run trigger (a forced candidate one cycle after a coincidence candidate)
   * - F7
     - With adc_valid low after an even number of pairs, the tag at the coincidence stage names the next, empty word, not the word of the last pair.
     - minor
     - The specification names the candidate word as the word that the next pair enters.
     - bench run readout (the adc_valid-low case checks the candidate word)
   * - F8
     - Every chain passes its bits through QN. A chain of 1,313 flops would deliver the complement at scan_out, and one new flop in each of two chains would change the expected values of both.
     - minor
     - Both new flops go into chain 3, which crosses from axi_clk to core_clk, each beside the lockup latch on its own side, so the chain has 1,314 flops, an even length within 2% of 1,312.
     - the chain description and the scan shift simulation on the changed netlist
   * - F9
     - Bit 2 of CTRL reads 0 on 1.2 and 1.3 and the ID was unchanged, so a driver could not tell whether force exists.
     - minor
     - The ID register's revision field becomes 3, in metal.
     - bench run axi (ID reads 0x6B740C03); the rtl check on the changed netlist
   * - H1
     - The sign-off's lock held 1.3's patched testbench while tb/ at 1.3's commit is 1.2's testbench, and the patched one exists only under build/, so the lock check of a sign-off of 1.3 or 1.2 from its own commit fails.
     - serious
     - The lock holds the files of the step under way, and a later job on a 1.x release takes that release's lock. The testbench is locked only after the step that folds it into tb/ has landed.
     - the lock check in the sign-off of each step (runs/25-rtl-2.0)
   * - H2
     - At 12,836 um2 of cells the plan's formula rounds to a die 313 to 317 um wide. At 315.2 um the 50 um bump grid holds six columns, not seven (count = floor((W - 16) / 50) + 1), and the east and west strips lie 32.6 um from a bump column. A later cut of 0.2% of the cells on the fixed die leaves the floorplan check's band.
     - serious
     - The die is at least 316 um wide, the core at least 155 um tall, the width holds the north row, and the rounding lands in 61.5 to 62.5%. The outline is fixed after the last RTL change for area.
     - step 2: the floorplan check on the new die, the bump count in the grid report, the drop in every mode
   * - H3
     - The plan placed the weight pairs as if each pair loaded some columns. The RTL maps macro i to bytes 16i to 16i+15 and byte 12k+c to row k and column c, so each pair feeds rows across all columns. The tile-data figure counts only the last stage into the PEs, so holding each last stage at its column would halve it with no macro moved while the wire from the channel to the last stage grows by as much.
     - serious
     - The pairs are placed by the rows that they feed, and the target is the whole weight path, from the macros' Q pins to the PE registers, with its M6 wire over the macros, at least 20% below 1.3's.
     - the whole-path measure of make array-spread with its bad input, on 1.3's layout (runs/24-baselines-1.3) and in step 2 on 2.0's
   * - H4
     - Pairs between the two halves of the array add three gaps to a north row that already fills 317 um of core, so the array halves would lose about 12% of width and the fences would start near 64%.
     - minor
     - The north row is the binding width, and the arrangement that keeps it (the array between the pairs, two west and one east) comes first.
     - step 2: the floorplan check and the array region's fill after placement
   * - H5
     - A new base restitches all 20,994 scan flops, but the IDCODE stayed 0x16B7_4001, so a tester could not tell 2.0's pattern set from 1.3's, and the testbench checked that value.
     - minor
     - The IDCODE moves to version 2 (0x26B7_4001) in the RTL and the testbench before the testbench is locked, and the ID register keeps revision 3.
     - bench runs resets (IDCODE after trst_n, after the resets and after the scan excursion) and mbist (after trst_n, after Test-Logic-Reset by tms and after BYPASS); the idcode of the chain description
   * - H6
     - The ECO stage's bad change lists and its trial list named 1.2's nets and instances (clock leaves, hold buffers, numbered nets), which a new netlist renames, so metal-eco-fails would fail for the wrong reason, and CI called CHANGE=force targets whose files leave main.
     - minor
     - The lists find their objects by query on the base, and CI drops the steps of the 1.3 change.
     - make metal-eco-fails in CI on the folded base; make signoff-eco of the trial on the layout of this step (runs/25-rtl-2.0)
   * - H7
     - Nothing showed that 2.0's base rebuilds to the same final DEF, which the next metal change's base check needs.
     - minor
     - The release run's final DEF must equal the recording run's, and its SHA-256 is recorded as the base of the next change.
     - step 2: the release run from a clean checkout
   * - H8
     - The plan's 3.4% area saving compared the unrounded core with 1.3's rounded core.
     - minor
     - About 3.3%, on the rounded die of H2.
     - step 2: the floorplan stage's summary
   * - H9
     - Moving bump rows or their phase trades the south strip against the north, or VDD against VSS. The capture drop's cause is that test_mode held all 19 macro clock gates open, so each macro took both capture pulses at about 3.9 mW.
     - minor
     - The macro gates take scan_en as their test enable and follow their chip enables in scan capture, as the register gates do. The bottom row's VDD and VSS bump count is weighed against the current map in step 2.
     - make mode-ir with a random fill on this step's layout (runs/25-rtl-2.0) and on 2.0's; make check-gates and its bad input with the old macro gate control

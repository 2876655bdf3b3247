kiewa-trg integration notes
===========================

kiewa-trg is one flat hard block of 321.786 x 164.16 um in ASAP7. Its signals use M1 to M7, and its own supply mesh on M8 and M9 takes power straight from the chip's flip-chip bumps above it. These notes give what the chip must provide at the block's pins and over its outline, and how the block is tested. The ports, registers and behaviour are specified in *kiewa-trg interface*, and the design and floorplan in *kiewa-trg specification*.

The pin, strap and bump positions, the spare cells and the scan chains in these notes come from the layout of main, the mended RTL of release 2.0 laid out on the floorplan of releases 1.0 to 1.3 (runs/26-rtl-mends). It keeps the outline, pins, straps and bumps of 1.x, and is not released. Release 1.3, the hand-off of record, has its own notes in its commit (de30a47). The tables marked as generated in the source are written by ``scripts/doc_tables.py`` from the chain description, the LEF view and the final DEF, and a new layout gets them written again by the same script.

Clocks
------

- core_clk (714 ps) and axi_aclk (1,428 ps) both come from the chip's divider, axi_aclk being core_clk divided by two. Their rising edges must be aligned at our pins to within 30 ps. Our timing adds those 30 ps as uncertainty on every path between the two clocks, in both directions and for setup and hold, so a larger skew is not covered.
- The block has no synchronizer between core_clk and axi_aclk, so the two must never run from unrelated sources.
- tck (test clock, 10 ns) is asynchronous to both. It drives the TAP in every mode and every register during scan shift. In the field tck may be stopped.
- core_clk and axi_aclk must run while core_rst_n and axi_aresetn are asserted, because the registers behind them reset synchronously.
- The alignment holds at the pins, not at our registers. Our clock trees add their own insertion delay, which the Liberty views carry. On the layout of main the flow's final clock report gives 240 to 313 ps on core_clk and 203 to 247 ps on axi_aclk at SS, and 156 to 202 ps and 130 to 164 ps at FF (release 1.2: 236 to 312 ps and 201 to 252 ps at SS; release 1.1: 269 to 346 ps and 239 to 298 ps). The root clock muxes stand at the centre of their clock pins since release 1.2, which made the insertion about 35 ps lower than in 1.1 at SS. Most registers sit behind clock gates inside the block, and the views carry their latency like any other.

Resets
------

Each domain has its own reset, asserted asynchronously, active low. In functional use and during MBIST (test_mode 0) a reset may be asserted and released at any time, since each release passes a two-stage synchronizer inside the block. The minimum lengths are those of *kiewa-trg interface*, section Resets:

- core_rst_n, 8 core_clk cycles,
- axi_aresetn, 4 axi_aclk cycles,
- trst_n, 10 ns.

That section also gives what each reset clears. Note that axi_aresetn alone keeps the configuration, and that the weight macros keep their contents through any reset. While core_rst_n is asserted the block drives no valid on the through-bus, so the neighbouring group's data is lost for that time. trst_n should be asserted at power-up, because it is the only way the TAP leaves a random state while tck is stopped.

In test mode the synchronizers are bypassed, and the resets then follow the test protocol under Scan test below.

Through-bus
-----------

The through-bus crosses the block in exactly three core cycles for every pattern of valid. The event builder's own copy of the bus must be delayed by the same three cycles to stay aligned. The three stage registers are inside the block, the first beside the west pins, the second in the middle of the band and the third beside the east pins, so each port path runs between a pin and the register next to it. A register that the chip adds on the bus outside the block adds to those three cycles, and the event builder's copy must then be delayed to match.

Port budgets
------------

The budgets are the specification's. Each counts from the mean clock arrival at our port registers, and gives the share of the cycle that the chip's side of the path may use. Our side was closed to the rest of the cycle at SS and FF in every mode.

===================  ===========================================  ==========  ====================
interface            ports                                        clock       chip's share
===================  ===========================================  ==========  ====================
ADC                  adc_data, adc_valid                          core_clk    input 300 ps
through-bus in       thru_in_data, thru_in_valid                  core_clk    input 360 ps
through-bus out      thru_out_data, thru_out_valid                core_clk    output 360 ps
readout              ro_data, ro_valid, ro_last, ro_ready         core_clk    320 ps in and out
trigger              trig_flag, trig_pol                          core_clk    output 320 ps
AXI4-Lite            axi_* but axi_aclk and axi_aresetn           axi_clk     700 ps in and out
test                 tms, tdi, tdo, scan_en, scan_in, scan_out    test_clk    40% of 10 ns
===================  ===========================================  ==========  ====================

- The minimum of every budget is 0. Our inputs are closed for hold with the data changing from the mean clock arrival on, and our outputs against a hold requirement of 0 at the pin. Hold on the chip's side of each path is the chip's to close, with the clock-to-output arcs of our Liberty views.
- scan_en's 40% counts from the falling edge of tck. tms, tdi and scan_in count from the rising edge of tck. For tdo and scan_out the chip's share is the last 4 ns before the next rising edge.
- During scan shift every other port is also held to 40% of the test period on tck.
- Every input is timed as driven by a BUFx4_ASAP7_75t_R, and every output into 10 fF. A weaker driver or a larger load is not covered.
- core_rst_n, axi_aresetn and trst_n carry no budget. Their assertion is asynchronous and is bounded to one AXI period, and trst_n's to one test period while shifting. The scan modes take core_rst_n and axi_aresetn as constant 1, as the test protocol holds them. test_mode is static.
- The chip times these paths with our Liberty views at both corners. The SDC view of each mode gives every budget against a reference register inside the block, the one at the mean clock arrival of that layout.

Pins
----

Every signal pin is a rectangle on the die edge. Positions are the pin centres along the edge, in um from the block's lower-left corner (y on the west and east edges, x on the north and south edges). A bus starts with its lowest bit at the south or west end and alternates between the edge's two layers by bit, as the layers column shows.

- West: the ADC pins lie at the south end, and the through-bus entry above them over about 70 um centred on the band between the macro rows (y about 61 um).
- East: the through-bus exit faces the entry at the same heights, so the bus can pass from block to block in a straight line. Readout and trigger lie above it.
- North: AXI over the weight row, then axi_aresetn, axi_aclk, core_clk and core_rst_n in the gap between the weights and the array, beside the clock roots.
- South: the chain ends of chains 0 to 7 and 8 to 15 spread over the edge, with the TAP and mode pins in the middle.

The west and east pins stand 0.22 to 0.27 um apart on average, so each of M4 and M6 carries a pin every 0.44 to 0.55 um there, and the chip's wires must reach them at that pitch.

.. generated by scripts/doc_tables.py (pins)

=====  ====================  ====  ===============  =============  ==============  ==========
edge   ports                 pins  layers           lowest bit at  highest bit at  mean pitch
=====  ====================  ====  ===============  =============  ==============  ==========
west   adc_data[71:0]        72    M4 even, M6 odd  6.108          25.552          0.274
west   adc_valid             1     M4               25.836
west   thru_in_data[255:0]   256   M4 even, M6 odd  26.076         95.568          0.273
west   thru_in_valid         1     M4               95.82
east   thru_out_data[255:0]  256   M4 even, M6 odd  26.076         95.568          0.273
east   thru_out_valid        1     M4               95.82
east   ro_data[127:0]        128   M4 even, M6 odd  96.06          124.304         0.222
east   ro_last               1     M4               124.524
east   ro_ready              1     M6               124.752
east   ro_valid              1     M4               124.956
east   trig_flag             1     M6               125.2
east   trig_pol[2:0]         3     M4 even, M6 odd  125.388        125.868         0.24
north  axi_araddr[15:0]      16    M5 even, M7 odd  7.836          27.28           1.296
north  axi_arprot[2:0]       3     M5 even, M7 odd  28.572         31.164          1.296
north  axi_arready           1     M7               32.464
north  axi_arvalid           1     M5               33.756
north  axi_awaddr[15:0]      16    M7 even, M5 odd  35.088         54.54           1.297
north  axi_awprot[2:0]       3     M7 even, M5 odd  55.824         58.384          1.28
north  axi_awready           1     M5               59.724
north  axi_awvalid           1     M7               61.008
north  axi_bready            1     M5               62.316
north  axi_bresp[1:0]        2     M7 even, M5 odd  63.568         64.908          1.34
north  axi_bvalid            1     M7               66.192
north  axi_rdata[31:0]       32    M5 even, M7 odd  67.5           107.664         1.296
north  axi_rready            1     M5               108.972
north  axi_rresp[1:0]        2     M7 even, M5 odd  110.288        111.564         1.276
north  axi_rvalid            1     M7               112.848
north  axi_wdata[31:0]       32    M5 even, M7 odd  114.156        154.384         1.298
north  axi_wready            1     M5               155.676
north  axi_wstrb[3:0]        4     M7 even, M5 odd  156.944        160.86          1.305
north  axi_wvalid            1     M7               162.192
north  axi_aresetn           1     M5               162.3
north  axi_aclk              1     M7               164.304
north  core_clk              1     M5               166.332
north  core_rst_n            1     M7               168.336
south  scan_in[7:0]          8     M5               13.884         122.22          15.477
south  scan_out[7:0]         8     M7               21.584         129.936         15.479
south  scan_en               1     M5               137.676
south  tck                   1     M7               145.424
south  tdi                   1     M5               153.132
south  tdo                   1     M7               160.912
south  test_mode             1     M5               168.636
south  tms                   1     M7               176.4
south  trst_n                1     M5               184.092
south  scan_in[15:8]         8     M7               191.824        300.176         15.479
south  scan_out[15:8]        8     M5               199.596        307.932         15.477
=====  ====================  ====  ===============  =============  ==============  ==========

The block has 885 signal pins: 330 on the west edge, 392 on the east edge, 124 on the north edge, 39 on the south edge.

=====  ============  ====================  ====================
layer  edges         width along the edge  depth into the block
=====  ============  ====================  ====================
M4     west, east    0.024                 0.084
M5     north, south  0.024                 0.084
M6     west, east    0.032                 0.07
M7     north, south  0.032                 0.07
=====  ============  ====================  ====================

.. end of generated table (pins)

Power
-----

- The block is fed from the chip's flip-chip bumps on a 50 um grid, VDD and VSS alternating, straight into its own M9 and M8 mesh. It has no ring and no other supply pins. The LEF gives the M9 straps as the VDD and VSS pins.
- The bump grid is centred on the block: as many 50 um steps as fit with every 16 um landing pad inside the die, with equal margins on both sides. On the frozen outline that is 7 columns and 3 rows, VDD on the lower-left bump. The chip must place the block so that its own bumps fall exactly there, with the same net on each, and must add no other bump over the outline.
- Each bump lands through V9 on the M9 straps of its own net under its pad. The M9 straps run north to south and the M8 straps east to west, eight VDD and VSS pairs to every 50 um on each layer.
- Static drop at peak power from the bumps to the cell rails is held to 2.4% per rail within the block. That is this level's share, and the drop in the bumps and the package above them comes on top. The sign-off of main's layout measured 1.19% on VDD and 1.31% on VSS on the workload (runs/26-rtl-mends), that of release 1.3 1.17% and 1.19%, as did that of release 1.2, that of release 1.1 1.09% and 1.17%, and that of release 1.0 1.35% and 1.48%.
- Cells and macros use the one supply, VDD and VSS. No domain can be switched off.

.. generated by scripts/doc_tables.py (grid)

=====  ===  ==========  =====  ==============  =====  ======  ==================
layer  net  direction   width  first strap at  pitch  straps  extent
=====  ===  ==========  =====  ==============  =====  ======  ==================
M9     VDD  vertical    1.6    x = 2.281       6.25   51      y 2.151 to 162.009
M9     VSS  vertical    1.6    x = 5.406       6.25   51      y 2.151 to 162.009
M8     VDD  horizontal  1.6    y = 4.717       6.25   26      x 1.481 to 317.632
M8     VSS  horizontal  1.6    y = 7.842       6.25   25      x 4.606 to 318.706
=====  ===  ==========  =====  ==============  =====  ======  ==================

==========  ======  ======  =======  =======  =======  =======  =======
y \ x (um)  10.893  60.893  110.893  160.893  210.893  260.893  310.893
==========  ======  ======  =======  =======  =======  =======  =======
132.08      VDD     VSS     VDD      VSS      VDD      VSS      VDD
82.08       VSS     VDD     VSS      VDD      VSS      VDD      VSS
32.08       VDD     VSS     VDD      VSS      VDD      VSS      VDD
==========  ======  ======  =======  =======  =======  =======  =======

21 bumps at a 50 um pitch with 16 um landing pads, 11 on VDD and 10 on VSS. Each pad covers 2 to 3 M9 straps of its own net.

.. end of generated table (grid)

Routing keep-outs
-----------------

- The chip routes no wire of its own over the block, on any layer from M1 to M9, and treats the whole outline as a routing blockage. The LEF's obstructions on M2 to M7 follow our own wires and leave large parts of M5 and M7 open, which a router would otherwise use. A wire there would couple into paths that our sign-off timed without it, among them the through-bus corridor on M6.
- M8 and M9 over the outline hold our mesh alone. The chip joins it only through its bumps, so the chip's own grid stops at the block's edge, where the block has no supply pin.
- Above M9 the chip places only the 21 bumps of the Power section.
- The chip's wires meet each pin from outside the outline, on the pin's own layer.

Scan test
---------

The block has full scan in 16 chains, stitched by placement and ordered again along the built clock tree, with a lockup latch wherever a chain changes clock domain. Every clock gate, of a register bank or of a macro, takes scan_en as its test enable, so it is open while shifting and follows its enable in capture. Each domain is one clock tree:

- core, the core tree (core_clk, or tck through the root clock mux while shifting),
- axi, the AXI tree (axi_aclk, or tck through its own mux while shifting),
- test, tck directly, for the TAP's 32-bit data register and the output stage of its done synchronizer.

A lockup latch is open while the clock of the flop before it is low, and is clocked from that flop's tree. The TAP state machine, instruction register, MBIST control bits and tdo, the reset synchronizers, the first stage of every two-flop synchronizer and the lockup latches stay out of the chains.

Every scan flop passes its bit on through QN, so the polarity alternates along a chain. A chain of odd length delivers the complement of the bit applied at scan_in. The chain description delivered with the netlist lists every element in order from scan_in, with its instance, cell, domain and whether it holds the complement.

.. generated by scripts/doc_tables.py (chains)

=====  ===========  ============  =====  ====================  ==================================================  ==========
chain  input        output        flops  domains from scan_in  lockup latch                                        scan_out
=====  ===========  ============  =====  ====================  ==================================================  ==========
0      scan_in[0]   scan_out[0]   1,313  axi 27, core 1,286    scan_lockup_0_0, DLLx1_ASAP7_75t_R, after flop 27   inverted
1      scan_in[1]   scan_out[1]   1,313  axi 343, core 970     scan_lockup_1_0, DLLx2_ASAP7_75t_R, after flop 343  inverted
2      scan_in[2]   scan_out[2]   1,313  axi 213, core 1,100   scan_lockup_2_0, DLLx2_ASAP7_75t_R, after flop 213  inverted
3      scan_in[3]   scan_out[3]   1,312  axi 510, core 802     scan_lockup_3_0, DLLx1_ASAP7_75t_R, after flop 510  as applied
4      scan_in[4]   scan_out[4]   1,313  axi 260, core 1,053   scan_lockup_4_0, DLLx2_ASAP7_75t_R, after flop 260  inverted
5      scan_in[5]   scan_out[5]   1,313  test 16, core 1,297   scan_lockup_5_0, DLLx1_ASAP7_75t_R, after flop 16   inverted
6      scan_in[6]   scan_out[6]   1,313  core 1,313            none                                                inverted
7      scan_in[7]   scan_out[7]   1,312  core 1,312            none                                                as applied
8      scan_in[8]   scan_out[8]   1,313  test 17, core 1,296   scan_lockup_8_0, DLLx1_ASAP7_75t_R, after flop 17   inverted
9      scan_in[9]   scan_out[9]   1,313  core 1,313            none                                                inverted
10     scan_in[10]  scan_out[10]  1,312  core 1,312            none                                                as applied
11     scan_in[11]  scan_out[11]  1,313  core 1,313            none                                                inverted
12     scan_in[12]  scan_out[12]  1,313  core 1,313            none                                                inverted
13     scan_in[13]  scan_out[13]  1,312  core 1,312            none                                                as applied
14     scan_in[14]  scan_out[14]  1,312  core 1,312            none                                                as applied
15     scan_in[15]  scan_out[15]  1,313  core 1,313            none                                                inverted
=====  ===========  ============  =====  ====================  ==================================================  ==========

The 16 chains hold 21,003 scan flops, 1,312 to 1,313 a chain (0.08% apart), and 7 lockup latches.

.. end of generated table (chains)

Modes
~~~~~

=============  =========  =======  ===========================  ====================  =======================
mode           test_mode  scan_en  core and AXI trees           TAP                   core_rst_n, axi_aresetn
=============  =========  =======  ===========================  ====================  =======================
functional     0          0        core_clk, axi_aclk           tck, trst_n released  synchronized
MBIST          0          0        core_clk at speed, axi_aclk  tck, trst_n released  released
scan shift     1          1        tck                          tck, trst_n held low  held high
scan capture   1          0        core_clk, axi_aclk           tck, trst_n held low  held high
=============  =========  =======  ===========================  ====================  =======================

Protocol
~~~~~~~~

core_rst_n and axi_aresetn are held high (released) and static from before test_mode rises, through every shift and capture, until test_mode falls. In test mode the reset synchronizers are bypassed, so a change of either pin reaches its registers at once, and nothing times its release against a clock edge. They may change in test mode only while tck, core_clk and axi_aclk are all stopped. The scan_shift and scan_capture modes are timed with both at 1, and the scan shift simulation asserts the rule.

trst_n is held low over the same time, so the TAP stays in Test-Logic-Reset with MBIST select 0 while its data register shifts as part of the chains. tms and tdi are then don't-care.

1. Release core_rst_n and axi_aresetn in functional mode with the clocks running, because their synchronizers need clock edges to release. Then stop tck, core_clk and axi_aclk low and assert trst_n.
2. Raise test_mode, with every clock still stopped.
3. Raise scan_en while tck, core_clk and axi_aclk are low. It is launched from a falling edge of tck (or with tck stopped) and must reach our pin within 4 ns, which leaves 1 ns for our buffer tree to reach both clock mux selects and every scan-enable pin before tck rises.
4. Shift on tck, one position for each rising edge. scan_in is launched from the rising edge of tck and taken at the next, and scan_out is taken by the tester just before each rising edge. The longest chain holds 1,313 flops, so a load takes 1,313 tck cycles (13.1 us at 100 MHz), and each unload overlaps the next load.
5. Stop tck low, then lower scan_en while tck, core_clk and axi_aclk are low.
6. Capture (below), then raise scan_en again as in step 3 for the next shift.
7. After the last unload, stop every clock low, lower scan_en and then test_mode. Before functional use or MBIST, reset the block with all three resets at their minimum lengths and the clocks running, because the state that scan leaves is arbitrary. The macros lose their contents in scan test, so the weights must be loaded again.

scan_en may change only while tck, core_clk and axi_aclk are all low. It selects the root clock muxes, which have no glitch protection, and a change at any other time puts an extra edge on the core or AXI tree and none on the TAP's, so chains that cross domains unload misaligned.

Capture
~~~~~~~

Capture is at speed on the functional clocks. With scan_en 0 the muxes give the core and AXI trees core_clk and axi_aclk again, and the chip's clock unit provides the capture pulses with the functional periods and the same alignment as in functional use (rising edges within 30 ps at our pins, axi_aclk rising on every second core_clk rising edge). The scan_capture mode times exactly this case, at SS and FF.

The test domain captures on tck. Paths between tck and the other two clocks are bounded only to one period of the receiving clock, with no hold check, so a tck capture edge must stand at least one test period (10 ns) away from every core_clk and axi_aclk capture edge. A macro takes the capture pulses only when its chip enable, loaded through the chains, is set, because its clock gate follows that enable with scan_en at 0. Up to release 1.3 test_mode held every macro gate open, so each macro took every capture edge of the core tree.

At-speed capture with a random fill changes 31 to 40% of the scan flops at a capture edge. On the layout of main before the mends of runs/26-rtl-mends (the drop by mode was not measured again on the mended layout), whose macros take the capture pulses only when their loaded chip enables are set, the static drop of the busiest of six random patterns is 1.60% on VDD and 1.58% on VSS with the macros' typical-only Liberty power (144 mW, of it 24.3 mW in the macros), and 1.67% and 1.65% with the sign-off analysis's sheet resistances, under the specification's 2.4% (runs/25-rtl-2.0). A random fill therefore needs no condition on main. Up to release 1.3 every macro took both pulses, the same capture read 2.26% and 2.58% (2.34% and 2.72% with the sign-off's resistances), and those releases ask the tester for a low-power fill, at most about 20% of the scan flops changing, as their own notes state. The condition rests on the macro model, and can be tightened once the macros have a characterized view.

MBIST
-----

MBIST is started and read through the TAP in functional mode (test_mode 0, scan_en 0), with core_clk running at speed and core_rst_n released, because the controller and the collars run on the core tree and are cleared by the core reset. The chip's test program must first stop the block's functional use of the memories over AXI. The instructions, register fields, the tck sequence of a run and its cycle counts are in *kiewa-trg interface*, section TAP and MBIST. A run takes about 3.7 us, and every macro is overwritten, so the weights must be loaded again after it.

Spare cells and metal-only changes
----------------------------------

The block carries 43 clusters of spare cells in its base layers for metal-only changes, by us or by chip integration (*kiewa-trg specification*, section Spare cells). Each spare's inputs are held by its cluster's tie-low cell, on the net spare_cNN_low, and its outputs are open. A spare is free while every input is on that net and no output is wired. Instance names are spare_cNN_FUNCTION_K, for example spare_c07_inv_2. The counts and the cluster positions below are read from the final DEF, and a cluster's position is the mean of its cells' origins.

.. generated by scripts/doc_tables.py (spares)

=======  =====
cell     count
=======  =====
AO22x1   172
AOI21x1  129
AOI22x1  86
BUFx2    129
ICGx1    43
INVx1    258
NAND2x1  258
NOR2x1   258
OAI21x1  129
OAI22x1  86
SDFHx1   344
TIELOx1  43
XNOR2x1  86
XOR2x1   129
total    2,150
=======  =====

=========  ============  =====
cluster    x, y (um)     cells
=========  ============  =====
spare_c00  37.8, 62.0    50
spare_c01  73.7, 57.9    50
spare_c02  113.8, 54.0   50
spare_c03  85.8, 118.2   50
spare_c04  29.8, 106.1   50
spare_c05  89.7, 81.9    50
spare_c06  133.8, 134.1  50
spare_c07  137.7, 61.9   50
spare_c08  70.9, 22.0    50
spare_c09  26.8, 26.0    50
spare_c10  117.6, 18.0   50
spare_c11  78.8, 145.9   50
spare_c12  29.8, 70.1    50
spare_c13  29.8, 138.1   50
spare_c14  57.8, 62.1    50
spare_c15  161.8, 6.1    50
spare_c16  205.9, 18.0   50
spare_c17  77.9, 54.1    50
spare_c18  33.8, 50.1    50
spare_c19  197.7, 53.9   50
spare_c20  133.8, 145.9  50
spare_c21  177.9, 90.2   50
spare_c22  26.7, 6.3     50
spare_c23  78.8, 94.0    50
spare_c24  189.8, 70.1   50
spare_c25  133.7, 97.8   50
spare_c26  166.4, 110.0  50
spare_c27  71.1, 18.0    50
spare_c28  197.7, 110.1  50
spare_c29  265.8, 126.0  50
spare_c30  88.8, 142.3   50
spare_c31  160.8, 22.0   50
spare_c32  180.6, 142.2  50
spare_c33  220.1, 61.9   50
spare_c34  220.1, 102.2  50
spare_c35  220.1, 142.2  50
spare_c36  247.8, 22.2   50
spare_c37  259.7, 62.1   50
spare_c38  259.9, 102.2  50
spare_c39  294.8, 22.3   50
spare_c40  299.5, 62.1   50
spare_c41  299.5, 102.1  50
spare_c42  299.5, 142.3  50
=========  ============  =====

.. end of generated table (spares)

A change is written as a change list, a plain text file that is reviewed as text, and ``make metal-eco`` applies it to the routed database of the release. It maps each new cell onto the nearest free spare of its type, rewires by query, tears down and reroutes only the touched nets, moves no instance and writes a new final database, netlist and GDS under a results folder of its own. The sign-off of such a change uses signoff/kiewa_trg_eco.toml, whose [frozen] table keeps the base layers, pins, pin order and outline of the release's database. A spare flop that a change takes into use joins a leaf net of its clock's tree with ``clock``, which refuses any other net, and a scan chain with ``scan``, and takes its RTL register's name with ``rename``. A new register group on the spare clock gate takes scan_en on its test enable only if the change wires it so.

Release 1.3 was such a change on the base layers of release 1.2, with eleven spares (*kiewa-trg specification*, section Forced candidate). On main the forced candidate is in the RTL, so no spare is used. A change list names only registers, ports and spare types, and finds the nets and cells of a base by query (``net NAME after``, ``net NAME root of``, ``loads NAME of``, ``cell NAME TYPE on``), because every new synthesis renumbers them.

A tester selects its pattern set by the JTAG IDCODE. Main reads version 2 (0x26B7_4001), and releases 1.0 to 1.3 read version 1 (0x16B7_4001). The chain description names the IDCODE and the ID register's revision, and patterns must come from the chain description of the layout under test.

Hand-off views
--------------

``make views`` builds every view from the final database of a clean checkout, under build/kiewa_trg/views/:

=====================================  ==========================================================
view                                   file
=====================================  ==========================================================
GDS of the routed block                kiewa_trg.gds (a link to the flow's final.gds)
LEF abstract                           kiewa_trg.lef, 885 signal pins, VDD and VSS on M9
Liberty at SS, TT and FF               kiewa_trg_slow.lib, kiewa_trg_typical.lib, kiewa_trg_fast.lib
netlist with scan and MBIST            kiewa_trg.v, with the chain description views/kiewa_trg_chains.json
SPEF at SS, TT and FF                  kiewa_trg_slow.spef, kiewa_trg_typical.spef, kiewa_trg_fast.spef
SDC for each mode                      kiewa_trg_func.sdc, _scan_shift.sdc, _scan_capture.sdc, _mbist.sdc
list of the above                      kiewa_trg.sha256
=====================================  ==========================================================

The chip should note the following when it reads them:

- The timing models hold the block's 5% derate in their setup and hold checks but not in their clock-to-output arcs. The chip's own cell derate must therefore apply to the block as to its own cells, or our outputs read 5% early.
- The resets and the scan ports are bounded by set_max_delay without clock latency, which no Liberty check can hold. The chip takes those bounds from the SDC view of each mode.
- Instance names of the PE level contain a '/', so the SPEF files declare '|' as their divider. An OpenROAD or OpenSTA session that reads them must set the same divider first.
- The SRAM macros have a typical-only Liberty, so every arc of our views that passes through a macro is an estimate.
- In the scan_shift and scan_capture SDC views, scan_en and test_mode are held at 1 on the loads of their buffer trees, not at the ports, and the test enables of the clock gates are left free. OpenSTA passes no rising edge through an ICG cell whose test enable is a constant 1, so holding the ports, as our mode SDCs for sign-off do, would leave the registers and macros behind the gates unclocked in scan_shift (15,257 register clock pins on the layout of release 1.1). Up to release 1.3 test_mode held the macro gates open, and the 19 macro clock pins were unclocked in scan_capture too. A free test enable keeps each gate open in the analysis, as the constant does in the circuit. The two ports then carry the test inputs' budget of 40% of the test period, and test_mode is bounded to one test period into the functional clocks. Read back in OpenSTA with the kit's Liberty, the views leave no clock pin unclocked in any mode or corner.

``make view-checks`` reads the LEF and each Liberty through a wrapper that instantiates the block, and the netlist with the SPEF and SDC views, and compares both with the block's own timing (*Hand-off views and timing reports for every mode*).

Sign-off status
---------------

Release 1.3 (commit de30a47) is the hand-off of record and passed sign-off in all four modes at SS, TT and FF. The layout of main, the mended RTL of release 2.0 on the floorplan of 1.x, passed every check of the whole sign-off but the comparison with the recorded figures of 1.2, which fails on three items because main is not recorded (runs/26-rtl-mends). It is not released, and its figures in these notes are those of that run. Releases 1.3, 1.2 (commit 4333171), 1.1 (commit 7eca52c) and 1.0 (commit 3e422ee) stay buildable from their commits. The open items of main are listed in the README and in signoff/pending.

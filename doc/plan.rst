kiewa-trg specification
=======================

kiewa-trg is the trigger block of the detector's front-end chip. In every core cycle it takes two 12-bit samples for each of three polarizations, records them in a trace buffer, and flags candidate pulses with a pre-trigger. For each candidate it freezes a 512-sample window, runs a small convolutional classifier over it, and sends accepted windows out through a 128-bit readout port. The neighbouring channel group's 256-bit through-bus crosses the block on its way east.

The block is one flat level, ``kiewa_trg``, in ASAP7 at 1.4 GHz, with 94,098 cells after synthesis, 105,178 after placement and 19 SRAM macros. That fits one level of sign-off, so we harden no partition. What is seen at the ports and in the registers is specified in *kiewa-trg interface*, and this document does not repeat it. How the chip connects the block is in *kiewa-trg integration notes*.

Data flow
---------

- The ADC samples enter at the west edge into ``adc_capture``, which registers them, counts pairs and forms the time tag.
- Each polarization's samples go two ways. The pre-trigger computes the energy and raises ``trig_flag`` at the east edge. The trace buffer packs four samples and a time tag into a 64-bit word and writes it into the polarization's ring.
- ``event_control`` takes a candidate, waits until the window's last word is written, and freezes the window. The window loader then copies the 384 words, converted to INT8, into the activation memory.
- The layer sequencer runs the descriptors over the systolic array. Each layer reads one side of the activation ping-pong and writes the other. The score decides whether the window is read out or released.
- The readout sends the trigger word and the raw window words on ``ro_data``, under backpressure from ``ro_ready``.
- The AXI4-Lite slave holds the configuration and status registers and stages weight writes into the weight macros.
- The through-bus passes three register stages and is otherwise not touched.

Clocks, resets and modes
------------------------

============  ===========  ========  ======================================================
clock (SDC)   port         period    clocks
============  ===========  ========  ======================================================
core_clk      core_clk     714 ps    everything but the AXI slave and the TAP
axi_clk       axi_aclk     1,428 ps  AXI4-Lite slave and the configuration registers
test_clk      tck          10 ns     the TAP, and every register during scan shift
============  ===========  ========  ======================================================

core_clk and axi_clk are one synchronous pair. The chip divides axi_aclk from core_clk by two, with rising edges aligned at our pins, and the configuration registers are read by core logic with no synchronizer. Static timing covers every path between the two. We allow 30 ps of skew between the two pins, and *kiewa-trg integration notes* ask the chip to hold that figure. The SDC adds the allowance as inter-clock uncertainty on every path between core_clk and axi_clk, in both directions, for setup and hold, in the modes func, scan_capture and mbist. These paths are then timed with 51 ps of setup and 38 ps of hold uncertainty.

test_clk is asynchronous to both. The only functional crossings are the MBIST start (TAP to core) and MBIST done (core to TAP), each through a two-flop synchronizer behind the ``sync_2ff`` wrapper. The MBIST fail bits are held data that the TAP reads only after done is seen. Each crossing carries a maximum delay of one destination period with hold unchecked, and a comment giving that reason.

A ``clock_mux`` at the root of the core tree, and another at the root of the AXI tree, select tck when ``test_mode & scan_en``. Capture runs at speed on the functional clocks, whose pulses the chip's clock unit provides. The mux has no glitch protection, so scan_en must change only while tck is low and while the chip holds core_clk and axi_aclk low. Otherwise the mux makes an extra edge on one tree and not on the TAP's, and chains that cross domains unload misaligned. The SDC puts a clock-gating check on each mux select. scan_en is launched from the falling edge of tck, which leaves the rest of the low phase for its buffer tree to reach the mux selects and every scan-enable pin (see Budgets). The testbench asserts this protocol.

Resets
~~~~~~

Each domain has its own reset port. core_rst_n and axi_aresetn are asserted asynchronously and released through a ``reset_sync``, and the registers behind them reset synchronously, because the ASAP7 scan flops have no asynchronous reset. The configuration registers sit on axi_clk but are cleared by core_rst_n alone, through a second synchronizer of core_rst_n on axi_clk. axi_aresetn clears only the AXI handshake logic, so an AXI reset never changes settings under a running classifier.

Every ready and valid output, and trig_flag, is forced low combinationally as soon as its reset asserts. The AXI readies are forced low while either reset is asserted, so the slave never accepts a weight write that a core in reset would lose. An access that was accepted and whose effect the core reset then lost responds SLVERR. In test mode the synchronizers are bypassed and the tester drives the resets directly.

trst_n resets the TAP state machine, instruction register and MBIST control update bits directly, with non-scan asynchronous-reset flops (DFFASRHQNx1). tck is normally stopped in the field, so without this MBIST could start from a random power-up state and overwrite the weights. The reset lengths and what each reset clears are given in *kiewa-trg interface*, section Resets.

Modes
~~~~~

================  =============================================  ==============================
mode              case analysis                                  clocks timed
================  =============================================  ==============================
func              test_mode 0, scan_en 0, MBIST select 0         core_clk, axi_clk, test_clk
scan_shift        test_mode 1, scan_en 1                         test_clk on every register
scan_capture      test_mode 1, scan_en 0                         core_clk, axi_clk, test_clk
mbist             test_mode 0, scan_en 0, MBIST select 1         core_clk, axi_clk, test_clk
================  =============================================  ==============================

Each mode is closed at the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C). Placement, the clock tree and routing repair timing under one layout SDC, with test_mode and scan_en free so that tck reaches every register through the clock muxes. Port budgets count from the mean clock arrival at the registers that a clock reaches, and in func, scan_capture and mbist tck reaches only the TAP, so a test port's budget there counts from a much earlier arrival than in the layout SDC. After routing, an ECO round under each mode's SDC repairs what misses there (the first whole sign-off of the frozen RTL missed hold by 6.9 ps from scan_in[8] to the TAP register that starts its chain). The four modes hold scan_en constant, so none of them times scan_en switching. We add our own timing run for it, with test_mode 1 and scan_en free. It launches scan_en from the falling edge of tck and checks its arrival at both mux selects and at every scan-enable pin.

Clock gating
~~~~~~~~~~~~

A register bank that loads on a common enable takes its clock through a ``clock_gate`` (the kit's latch-based ICGx1) instead of a recirculating mux. A bank that spreads over the die is split so that each gate drives the registers of one PE, row, column or macro slice and sits beside them, which keeps every gated branch short. The tree builder balances each gated branch against the free tree. Banks of fewer than about 24 registers keep their enable mux.

.. list-table::
   :header-rows: 1

   * - bank (gate instance)
     - enable
     - registers
     - clock
   * - product and partial sum of a PE (``g_row[r].g_column[c].u_pe.u_active_gate``), 96 gates
     - active: reset, busy, or within 31 cycles after busy falls
     - 40 each
     - core_clk
   * - row skew and pass checks of a row (``u_pe_array.g_row[r].u_skew_gate``), 8 gates
     - active
     - 26 to 117
     - core_clk
   * - accumulator control skew (``u_pe_array.u_control_gate``)
     - active
     - 55
     - core_clk
   * - accumulator loop and requantization constants of a column (``g_column[c].u_accumulator_gate``), 12 gates
     - active
     - 207 each
     - core_clk
   * - control pipes (``u_classifier.u_pipe_gate``) and tap pipeline (``u_act_memory.u_tap_gate``)
     - active
     - 41 and 263
     - core_clk
   * - shadow weights and pass tag of a row half (``g_row[r].u_shadow_gate_left``, ``_right``), 16 gates
     - the row's travelling load enable
     - 50 each
     - core_clk
   * - stationary weights and active tag of a row half (``g_row[r].u_stationary_gate_left``, ``_right``), 16 gates
     - the row's swap token
     - 74 each
     - core_clk
   * - requantization stages of a column (``g_column[c].u_drain_gate``), 12 gates
     - a final sum in control stage 0, 1 or 2
     - 96 each
     - core_clk
   * - weight channel register, one slice per macro (``u_weight_memory.g_channel[i].u_channel_gate``), 6 gates
     - tile read or host read in stage b
     - 128 each
     - core_clk
   * - tile stages of a column (``g_tile_column[c].u_first_gate``, ``u_last_gate``), 24 gates
     - tile read in stage c; load for the left half, right-half load for the right
     - 64 each
     - core_clk
   * - write-back collect halves (``u_act_memory.u_collect_gate_left``, ``_right``)
     - write-back shift of the half
     - 384 each
     - core_clk
   * - write-back hold buffer (``u_act_memory.u_hold_gate``)
     - commit or writing
     - 796
     - core_clk
   * - macro clock of each SRAM wrapper (``u_clock_gate``), 19 gates
     - macro access
     - (macro)
     - core_clk
   * - AXI staging words (``u_axi_regs.g_stage[j].u_stage_gate``), 24 gates
     - configuration reset or a write to the word
     - 32 each
     - axi_clk
   * - layer descriptors (``u_axi_regs.g_layer[l].u_layer_gate``), 5 gates
     - configuration reset or a write to the layer
     - 62 each
     - axi_clk
   * - thresholds (``u_threshold0_gate`` to ``u_threshold2_gate``, ``u_score_threshold_gate``)
     - configuration reset or a write to the register
     - 32, or 24
     - axi_clk

The array's clocks stop while the classifier is idle, which is its usual state while the trace buffer records. They run on for 31 cycles after busy falls, longer than the 20 cycles from the last tap read to the last write-back commit, so every control bit has left the pipelines before they stop. An assertion in the classifier checks that the control pipes are empty whenever the array is stopped. The tile stages load only in the cycle that a tile read reaches them, so a host read of the channel register no longer passes through them. The synchronous resets of gated banks open their gate while the reset is asserted.

The test enable of every register gate is scan_en, so each chain shifts with every gate open. In capture the gates follow their functional enables, whose registers are on the chains, so at-speed capture tests the gates and their enable logic. The macro gates take scan_en as their test enable as well, so a macro is clocked in capture only when its chip enable, loaded through the chains, is set. Up to release 1.3 test_mode held the 19 macro gates open, and every macro took both capture pulses at about 3.9 mW each with the Liberty's power, which was the cause of the capture drop over 2.4% with a random fill. Section Test gives the control of every gate in each mode. A gate's enable is timed at SS against the gate's own clock arrival, which is earlier than its registers' by the delay of the gate and its branch. The deepest enable is the AXI address comparison, which has a whole AXI period.

Units and pipeline
------------------

=============================  ========================================================  ============  =============  ================
unit                           contents                                                  cells (est.)  cells (alone)  registers (flat)
=============================  ========================================================  ============  =============  ================
pe_array, pe                   8 x 12 weight-stationary INT8 MACs with product register  55,000        37,303         6,254
column_accumulator, requant    a 24-bit accumulator loop of depth 8 per column,          6,000         17,592         3,636
                               requantization and ReLU
act_memory                     4 macros, bank mux, byte rotator, row skew                3,000         7,196          2,062
weight_memory                  6 macros, 768-bit tile read, AXI write path               3,000         8,528          2,467
layer_sequencer                descriptors, pass and chunk loops, addresses              2,000         2,235          396
trace_buffer, window_loader    9 macros, three rings, freeze, window copy to INT8        4,000         3,911          973
adc_capture, pretrigger        input registers, time tag, energy sums, coincidence       4,000         8,479          2,147
thru_pipe                      three 257-bit stages                                      1,500         1,545          771
readout, event_control         window state, counters, decision, trigger word, stream    1,500         3,143          831
axi_regs                       AXI4-Lite slave, configuration and status registers       3,000         5,019          1,353
mbist_controller, jtag_tap     March C- controller, per-macro collars, IEEE 1149.1 TAP   3,800         367            94
outside the units              reset synchronizers, classifier control pipes                                            30
total                                                                                    86,800        95,318         21,014
=============================  ========================================================  ============  =============  ================

The measured columns are of the frozen RTL (commit 12aa4c0) at 12 columns, and ``make unit-cells`` gives them per unit. Cells (alone) counts each unit synthesized on its own with the flow's script, libraries and settings, with its ports timed over a whole cycle of its clock, times its instances in the top (12 each of column_accumulator and requant). Macros are not counted. Registers (flat) are counted by name in the flat netlist of the same RTL, which holds 94,098 cells. The units alone come to 1.3% more than that, because the flat netlist merges logic across unit borders and drops 32 registers that are constant or unread in the whole block.

The block is 8% over the plan's total, but the rows are off by far more, and in both directions. The array is 17,700 cells under its estimate, at about 378 cells and 60 registers a PE. The excess sits in the wide, registered datapaths around the array:

- Requantization takes 988 cells a column (a 24 x 8 multiply in two halves, a 32-bit shifter, rounding and the clamp, over 111 registers), against 478 for the accumulator loop. Their row is 11,600 over.
- The weight memory holds three 768-bit register stages on the tile path (2,304 registers), and the activation memory two 768-bit stages in the write-back. Together they are 9,700 over.
- The pre-trigger's energy lines hold 1,344 of its 2,058 registers, and the row is 4,500 over.
- The AXI slave's 768-bit staging buffer puts it 2,000 over. Readout and event control are 1,600 over, in the readout's two-entry skid buffer of 256 bits and the event counters.
- The MBIST row is 3,400 under, because the 19 per-macro collars (342 registers) sit in the SRAM wrappers and are counted in the memory rows.

From synthesis to placement the block grew by 11,080 cells (11.8%), to the 105,178 of the signed-off layout of release 1.0 (runs/09-mode-eco). Release 1.1 grows from 90,676 synthesized to 98,996 placed cells (9.2%), with 1,783 hold buffers (runs/17-release-1.1). Timing repair accounts for most of it. The split below goes by the instance names that each step of the flow gives, and ``make unit-cells`` reports it too. Taps (7,931) and fill are not counted.

=======================================================  ========
step                                                     cells
=======================================================  ========
synthesis                                                94,098
scan-enable tree, lockup latches and chain outputs       +617
the RTL's scan_out buffers, removed at stitching         -16
clock trees                                              +633
port buffers                                             +861
slew, load and tie-cell repair                           +95
setup repair, buffers and rebuilt logic                  +6,541
timing repair, synthesized cells removed                 -3,081
hold buffers                                             +5,430
placed                                                   105,178
=======================================================  ========

Timing repair rebuilt logic cones and removed 3,081 synthesized cells, mostly inverters (2,301), while setup repair added 5,581 buffers and 960 cells of rebuilt logic. Hold repair added 5,409 buffers up to routing and 21 in the ECO round under the func SDC.

The sizing parameter is ``COLUMNS``, 12 as planned. The requirements accept 6 to 14, but we support only 12 and 6. A 12-column tile is exactly one 768-bit word of the six weight macros, and at 6 columns one word holds two tiles. Other counts either need more than 256 weight addresses for the reference network or break the 12/COLUMNS time scaling, so elaboration rejects them. At 6 columns the first synthesis gave 65,818 cells (runs/01-first-synthesis).

SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers ``sram_256x64``, ``sram_256x128``, ``clock_gate``, ``clock_mux``, ``sync_2ff`` and ``reset_sync``. Each SRAM wrapper holds its macro's MBIST collar and gates its macro's clock.

Classifier
----------

- PE(r, c) holds a stationary weight and a shadow weight. The 8 x 8 product is registered, then added to the partial sum from the row above. Broadcast, multiply and add in one stage measure about 840 ps at SS, so the product register is required, and the PE is kept as its own module through synthesis.
- The activation of row r is broadcast along the row, with a pipeline register after column COLUMNS/2. Partial sums move down each column with a register in every row, so row r sees its activation r cycles late through skew registers at the row inputs.
- A convolution with 8 taps maps the taps of one input channel to the 8 rows. A pass covers one input channel and streams a chunk of 8 output positions in 8 cycles. The column accumulator is a loop of eight 24-bit registers, so a chunk's 8 sums stay in place over the Cin passes. The clear mux opens a new chunk, and the last pass streams the sums into requantization.
- The next tile is read from the weight macros once per pass. Row r loads its shadow registers on an enable that travels with the row skew, one pass ahead of the swap token. The right half of each row loads and swaps one cycle later, behind the same mid-row register as its activations, and the swap token and the accumulator clear pass through that register too. One pass's swaps span 9 edges, so no single edge could load the whole array. With the travelling enable, passes follow each other with no bubble.
- Activations are stored channel-planar, 8 positions of one channel per 64-bit word. Each side of the ping-pong is two macros, holding the even and the odd words, so a read of words w and w+1 always uses both. The byte rotator picks the 8 taps at any position and stride, and zeroes every tap whose position lies outside the channel, so a padded tap never reads the next channel. Each column's 8 requantized outputs fill one word, so write-back needs no byte mask.
- The score layer runs as ordinary 8-cycle passes with one live position, because a PE holds only two tiles and a tile cannot change every cycle under the row skew.
- Activations are symmetric INT8, -127 to 127. A product is then at most 127 x 128 in magnitude, and 512 of them (Cin x 8 with Cin at most 64) stay below 2^23, so the 24-bit accumulator cannot wrap. The sequencer also refuses Cin = 1, because a chunk would then end every 8 cycles with 12 words for one bank.

Reference network
~~~~~~~~~~~~~~~~~

The model defines the network exactly, and the testbench loads it. A layer takes ceil(Cout/12) x Cin tiles and ceil(Cout/12) x Cin x ceil(Lout/8) passes, and every pass is 8 array cycles. The score layer is described as a convolution over the 48 words that conv4 writes (12 channels of 32 positions), with Lin 8 and Lout 1.

============  ====  ====  ======  ====  ====  =========  =====  ======  ======
layer         Cin   Cout  stride  Lin   Lout  MACs       tiles  passes  cycles
============  ====  ====  ======  ====  ====  =========  =====  ======  ======
conv1         3     24    4       512   128   73,728     6      96      768
conv2         24    24    1       128   128   589,824    48     768     6,144
conv3         24    48    2       128   64    589,824    96     768     6,144
conv4         48    12    2       64    32    147,456    48     192     1,536
score         48    1     1       8     1     384        48     48      384
total                                         1,401,216  246    1,872   14,976
============  ====  ====  ======  ====  ====  =========  =====  ======  ======

The weights take 246 tiles of 96 bytes, 23,616 of the 24,576 bytes. Every layer's output fits one side of the ping-pong (512 words).

The cycle budget per window, counted as LAST_CYCLES counts it:

=======================  ========
step                     cycles
=======================  ========
window copy              200
array passes             14,976
five layer changes       200
total, rounded           15,400
limit                    17,000
=======================  ========

The window copy reads 384 trace words, two per cycle, plus its pipeline. A layer change takes about 40 cycles, for the drain of the row skew, accumulators, requantization and write-back, and for the first weight and activation reads of the next layer.

The margin is 1,600 cycles. At 6 columns the array cycles double, to about 30,000 against the scaled limit of 34,000.

Trace buffer and pre-trigger
----------------------------

- Each polarization has a ring of 768 words in 3 macros, word i in macro i mod 3. One word is written every 2 cycles.
- A window is 128 words, of which PT_PRE precede the candidate word. Once its last word is written the window is frozen, and the write pointer skips its words until the window is released.
- Only one window is held at a time. Every other candidate is counted and dropped.
- Every word carries its own contiguous count, and the candidate is taken only if its own word's count reaches PT_PRE. A count sampled at decision time could belong to a later word than the candidate's, and would then accept a window that starts with stale words.
- Window copy and readout read the two macros of a ring that the current write does not use. A read that meets a write on one macro waits a cycle, and recording is never delayed.

The pre-trigger must show its flag at most 9 cycles after the samples enter. We plan 8, counted from the edge at which ``adc_capture`` takes the pair. The energy is a masked sum over a 16-deep line of pair energies rather than a running sum, so a change of PT_PAIRS takes effect without leaving a stale offset.

=====  ==================================================================
edge   stage
=====  ==================================================================
0      pair taken into the input register
1      squares of both samples
2      pair energy, shifted into the 16-deep line
3      masked sum, first level (four sums of four)
4      masked sum, second level
5      threshold compare, exceed bit per polarization
6      coincidence hold, polarization count, candidate when the count reaches PT_COINC.count
7      transport stage in the band
8      transport into the output register at the east edge (trig_flag)
=====  ==================================================================

The pre-trigger sits in the band near the ADC pins, so two of the stages carry the flag about 300 um east. One cycle of the limit stays spare.

Memories
--------

================  =====  =============================================  ============================
macro             count  role                                           accesses per cycle at peak
================  =====  =============================================  ============================
fakeram_256x64    9      trace rings, three per polarization            1/6 write each
fakeram_256x128   6      weights, one 768-bit tile per address          1/8 read each
fakeram_256x64    4      activations, two sides of even and odd words   1 read on the side read
================  =====  =============================================  ============================

The macro numbering for MBIST is given in *kiewa-trg interface*, section TAP and MBIST.

- The macros are single-port, with every signal pin on one long edge in M4, and they block M1 to M4 only.
- A read spends 218 ps in access, so the first register sits in the macro's own channel, behind at most the bank mux. Weight read data then passes two more pipeline stages to the PEs.
- The pins need about 50 ps of hold at every corner. The channels leave room for about five hold buffers on each input.
- The Liberty charges 1.345 pJ on every clock edge whether the macro is accessed or not, 3.8 mW per macro at 1.4 GHz. Each wrapper therefore gates its macro's clock with the chip enable (and the MBIST enable), and macro power follows the access rate.
- The Liberty is typical-only. Timing and power that rest on it are estimates, and sign-off derates such instances by 10% rather than 5%.
- The kit's simulation model ORs each write into the word, so an MBIST run on it fails every macro. Our simulations use the project's own macro model, which writes plainly and can be given a stuck-at fault.

Floorplan
---------

The outline is a rectangle of about 2:1, wider than tall, at 62% starting utilization. Utilization here is cells and macros over the core area, as sign-off counts it. The die and the core are the same rectangle, because supply comes from bumps and needs no ring.

- Macro area: 13 macros of 16.72 x 42 um and 6 of 16.72 x 84 um, 17,556 um2.
- Cell area: about 11,600 um2, the plan's estimate for 85,000 cells until the first synthesis measures it.
- At 62% the core is 47,026 um2, which at 2:1 would be 306.7 x 153.3 um.
- The height cannot go below 155 um, because the south macro row, the band and the weight row need 42 + 29 + 84 um. The south row needs 287 um of macros and channels, so the width cannot go below about 295 um.

We start from 310 x 155 um, which is 2:1 at the least height and 61% with the estimates. The first synthesis sets the outline.

Outline
~~~~~~~

The outline was sized from the synthesized netlist of the frozen RTL, and is now fixed. Chip integration places the block by it, so the floorplan takes the die of 321.786 x 164.16 um from the flow's settings instead of from the netlist, and a later netlist change cannot move it. The floorplan stops when the cells and macros would start above 62.5% of that core, and the floorplan check fails on any other die. The die area is also a goal of the sign-off limits (at most 52,830 um2).

It followed from the cell area A_cells, counted by the cells' LEF footprints::

    A_core = (A_cells + 17,556 um2) / 0.62
    H      = max(155 um, sqrt(A_core / 2))
    W      = A_core / H

Both sides are then rounded up to the macro and placement grids, and the die adds a margin of 2.16 um on each side.

===================  ===============  =================================
quantity             plan estimate    synthesis at RTL freeze (12aa4c0)
===================  ===============  =================================
A_cells              11,600 um2       13,681 um2
A_core               47,026 um2       50,382 um2
H (core)             155 um           159.84 um after rounding
W (core)             303.4 um         317.466 um after rounding
core area                             50,744 um2 (61.6%)
die                                   321.786 x 164.16 um (1.96:1)
===================  ===============  =================================

The netlist is larger than the plan's estimate, mostly in the requantization datapaths, the registers of the weight path and the activation write-back, the pre-trigger's energy lines and the AXI staging buffer (Units and pipeline). The core then rounds to 61.6% rather than 62%, because the height is set by whole macro rows. The figures are the floorplan stage's summary of the flow run at commit 82d70b4 (runs/08-rtl-freeze).

Macro rows and channels
~~~~~~~~~~~~~~~~~~~~~~~

::

  y=155 +-----------------------------------------+---------------------------------+
        | [W0|ch|W1] [W2|ch|W3] [W4|ch|W5]        | PE array 8 x 12                 |
        | weights, x 5..165                       | x 170..305, y 60..155           |
   y=71 |- - - - - - - - - - - - - - - - - - - - -|                                 |
        | band: through-bus corridor, ADC capture |- - - - - - - - - - - - - - - - -|
        | pre-trigger, AXI, TAP, MBIST, window    | accumulators, requant,          |
        | loader, readout                         | sequencer (y 42..60)            |
   y=42 +-----------------------------------------+---------------------------------+
        | [T0|ch|T1] [T2|ch|T3] [T4|ch|T5] [T6|ch|T7] [T8|ch] [A0|ch|A1] [A2|ch|A3] |
    y=0 +---------------------------------------------------------------------------+
        x=0                                                                     x=310

  north: AXI, clocks, core_rst_n     east: through-bus out, readout, trigger
  west: ADC, through-bus in          south: test pins

- Macros face each other in pairs across a common channel, placed R0 and MY only, so both pin edges face the channel.
- The channel holds the read and write registers, the hold buffers, the clock gate and the MBIST collar. The net of each macro pin leaves the channel vertically on M3 and M5. A 10 um channel gives 485 such tracks for the 278 pins of a 256x64 pair, and an 18 um channel gives 875 for the 534 pins of a 256x128 pair, both at about 60%.
- The weight row lies west of the array. Its tile data (768 bits) crosses east to the array on M6 over the other weight macros, on 49 um of the row's 84 um.
- The south row holds the trace pairs and then the activation pairs, which sit below the array across the band.

Array region
~~~~~~~~~~~~

The array region is x 170 to 305 um, y 60 to 155 um. It holds about 7,700 um2 of PE, weight and skew cells in 135 x 95 um, 60%. At 135 x 80 um the array alone would start at 71%, above what still routes after the clock tree and repair add 8 to 24%. The band under it (y 42 to 60 um) holds the accumulators, requantization and sequencer. The rest of the die holds the remaining cells at a low density, which leaves room for the corridor and the channels' wiring.

Array tiles
~~~~~~~~~~~

Placement lays the array out in the order of its data flow. Column 0 is at the west edge, next to the weight macros, so the left half (columns 0 to 5) comes first and the right half (6 to 11) follows the mid-row register. Row 0 is at the north edge and row 7 at the south, so the partial sums run south into the accumulators. During global placement each PE is held in a tile of its own, each row's skew and mid-row registers (and any clock gate of the row) in a strip along the north edge of its tiles, and each column's accumulator and requantization under the column. These fences are removed before legalization and repair, as for the through-bus stages. A fence keeps every other cell out, so each one keeps a margin inside its tile and leaves lanes for the weight path and the band's logic.

On the frozen outline the array region is x 167.8 to 314.6 um and y 62.2 to 162.0 um. The script sizes the fences from the synthesized netlist. For the RTL of release 1.1:

==============================================  =========
group                                           cell area
==============================================  =========
largest PE                                      54.7 um2
largest column (registers and the logic that    236.9 um2
feeds only them)
==============================================  =========

The column logic is far above the plan's estimate. All twelve columns take 2,842 um2 (1,089 um2 of accumulators and 1,753 um2 of requantization), more than the 2,642 um2 of the 18 um strip under the array, so it cannot stay in the strip at the placement density of 62%. The column fences therefore reach from the strip up into the array region, and the height is split so that the largest PE and the largest column fill their fences alike:

- tiles of 12.14 x 9.99 um from y = 82.1 um, with column 0 starting at x = 168.9 um, east of the middle through-bus stage;
- a margin of 0.27 um (one cell row) inside every tile edge, so lanes of 0.54 um lie between fences, and a row strip of 0.54 um (two cell rows) for the row's skew registers and gates;
- PE fences of 11.60 um width and column fences from y = 44.4 um up to the tiles, both 55% filled.

Through-bus corridor
~~~~~~~~~~~~~~~~~~~~

The through-bus needs 257 tracks (256 data and valid) from the west edge to the east edge. It runs on M6 in a corridor about 20 um tall, y 45 to 65 um, along the band and over the south edge of the array. At the M6 pitch of 64 nm the corridor holds 312 tracks, so the bus takes 82% of them and M4 and below stay with the cells underneath. The three stage registers sit near x = 10, 155 and 300 um, about 145 um apart, the third at the east end of the band under the array.

Pins
~~~~

========  =================================  =====  ========  =============================================
edge      interfaces                         pins   layers    position
========  =================================  =====  ========  =============================================
west      through-bus in, ADC                330    M4, M6    through-bus over about 70 um centred on the
                                                              band, ADC just south of it
east      through-bus out, readout, trigger  392    M4, M6    through-bus over about 70 um centred on the
                                                              band, readout and trigger just north of it
north     AXI, core_clk, core_rst_n          124    M5, M7    AXI over the weight row, clocks and reset at
                                                              the gap between weights and array
south     test                               39     M5, M7    under the trace row, crossing it to the TAP
========  =================================  =====  ========  =============================================

Pins that sit beside a macro row reach the band on M5 to M7 over the macros. The output registers of the east interfaces sit in a strip along the east edge, and the readout's last stage is a two-entry skid buffer there, so ro_ready is taken by a register beside its pin. The clock roots and both clock muxes sit at the north edge between the weights and the array. Macro clock pins hang on the register tree through their clock gates.

Spare cells
~~~~~~~~~~~

The block carries spare cells in its base layers, so that a late functional fix can be made in metal alone. The mix is sized for the changes that such a block usually needs late: a register bit or a few of configuration or status, a gate in a condition, a mux on a select and an inverted polarity. Every cluster holds the same 50 cells:

=======================  =====  ==========================================================
cell                     count  use
=======================  =====  ==========================================================
SDFHx1 (scan flop)       8      a register bit, the kind the design's registers use
NAND2x1, NOR2x1          6, 6   a gate in a condition
INVx1                    6      an inverted polarity, or a delay of two in series
BUFx2                    3      a buffer on a new load
AOI21x1, OAI21x1         3, 3   a term added to an enable or a select
AOI22x1, OAI22x1         2, 2   two terms
XOR2x1, XNOR2x1          3, 2   a compare or a parity bit
AO22x1                   4      a mux, with an inverter on its select
ICGx1                    1      a clock gate for a new register group
TIELOx1                  1      holds every input of the cluster
=======================  =====  ==========================================================

A cluster is 7.4 um2. Every input of every spare, the clock, scan, scan-enable and gate-enable pins included, is held low by the cluster's own tie cell, and every output is left open. The clock pins are therefore on no clock tree, and no spare flop is in a scan chain, because each one's scan input is on the tie net and the chain scripts skip such a flop. The tie net and the combinational spares are marked dont_touch, so that repair neither buffers nor removes them. The flops and the clock gate are left free, because the clock tree builder stops on a flop that is dont_touch.

The clusters are placed by a flow stage of their own (``flow/spare_cells.tcl``) after placement and before the clock tree. It finds the registers of the control units by name: the AXI slave and configuration registers, the pre-trigger, event control, trace-buffer control, layer sequencer, readout, the TAP and the MBIST controller. A greedy cover then puts a cluster at the free point that reaches the most registers not yet within 18 um of a cluster, until every register is, which leaves room under the 25 um that a change may need to travel for the grid and the legalizer. Centres keep 2 um from the macros, so that clusters also fit the 10 um memory channels, where the trace-buffer and wrapper registers sit. The band, the array, the accumulators and the memories then get a cluster at each point of a 45 um grid that no control cluster already serves. The clusters are legalized with the rest of the cells.

=========================================  ==========================================  ===================================
item                                       release 1.2 (make spare-cells)              main (runs/26-rtl-mends)
=========================================  ==========================================  ===================================
clusters                                   43 (29 for the control units, 14 coarse)    43
spare cells                                2,150 (344 of them flops)                   2,150 (344 of them flops)
spare area                                 319.7 um2, 1.99% of the 16,072 um2 of       319.7 um2, 1.98% of 16,153 um2
                                           standard cells (1.5 to 3% asked)
farthest control register from a cluster   20.3 um (AXI slave), at most 25 um asked    20.1 um (AXI slave)
=========================================  ==========================================  ===================================

``make spare-cells`` lists the spares by type and cluster on any database, checks their ties, their share of the cell area and the largest distance from a register of each control unit to a cluster centre, and fails on the placed database from before the spare stage, which has none. A metal-only change takes the nearest free spare of each type that it needs, as described in *kiewa-trg integration notes*, section Metal-only changes.

Power
-----

Supply comes from flip-chip bumps on a 50 um grid, VDD and VSS alternating, into an M9 and M8 mesh under them, then M7 to M5 straps and the M1 rails. Macros are fed by M5 straps over their M4 supply pins. Signals stay on M1 to M7. The bump grid is centred on the die with every 16 um landing pad inside it, which on the frozen outline gives 7 columns and 3 rows, 11 bumps on VDD and 10 on VSS.

M9 is thin (0.4 ohm a square) and its straps may be at most 2 um wide, so the mesh is many narrow straps: eight VDD/VSS pairs of 1.6 um straps to every 50 um on both M8 and M9, about a quarter of each layer for each rail. The first route had one pair of 1.6 um straps to 25 um and bumps only from 25 um off the lower-left corner, and dropped 5.8% on VDD, most of it at the east edge, 47 um from the last bump column. M7 straps of 0.544 um at 10.8 um, M6 of 0.288 um and M5 of 0.12 um at 5.4 um carry the current down to the rails.

The requirements hold static drop under 3% per rail at 1.25 times peak power. Static drop scales with current, so at peak power the limit is 3% / 1.25 = 2.4%, which is the specification's limit. Peak is full array occupancy while the trace buffer records, and the testbench's workload run (full array, recording, random data on the through-bus) gives that activity.

=======================  ==================================  ============  ============
part                     basis                               requirements  Liberty
=======================  ==================================  ============  ============
logic and clock tree     85,000 cells at 1.4 GHz             55 mW         55 mW
trace macros             1.5 writes per cycle over 9         1.8 mW        5.7 mW
weight macros            6 reads every 8 cycles              1.7 mW        2.8 mW
activation macros        2 reads per cycle                   2.4 mW        7.5 mW
total                                                        61 mW         71 mW
density on 310 x 155 um                                      1.3 W/mm2     1.5 W/mm2
=======================  ==================================  ============  ============

Every figure in this table is an estimate. The logic figure stands until the workload's activity replaces it. The macro figures rest on the requirements' per-access estimates (1.2 mW per 256x64 and 2.2 mW per 256x128 at one access per cycle) or on the typical-only Liberty, and both assume the gated macro clocks. Without gating the macros alone would draw 71.6 mW and the block about 126 mW (2.6 W/mm2).

We size the mesh for up to 2.5 W/mm2, so the drop stays under 2.4% with a logic figure about twice the estimate. Sign-off models each bump as feed points spread over its landing pad rather than a single point, because M9 is thin and a single point overstates the drop.

Power of the layout
~~~~~~~~~~~~~~~~~~~

The sign-off measures power on the bench's workload run, over its classification window, at TT with the extracted layout. ``make power-breakdown`` repeats that analysis on a second window of the same run, in which the trace buffer records and the pre-trigger and through-bus run while the classifier and the AXI slave are idle (35,050 to 35,570 ns), and splits both by unit and by register class. The idle window is the block's usual state in the field.

========================================  ==================  ==================  ==================  ==================
figure, TT                                release 1.0         release 1.1         release 1.2         release 1.3
========================================  ==================  ==================  ==================  ==================
workload (classification)                 104.2 mW            86.6 mW             87.4 mW             87.4 mW
recording, classifier idle                68.5 mW             34.9 mW             35.4 mW             35.4 mW
classifier, workload                      49.2 mW             35.0 mW             35.2 mW             35.2 mW
classifier, recording                     26.1 mW             1.6 mW              1.6 mW              1.6 mW
clock tree, workload                      15.0 mW             13.4 mW             13.8 mW             13.8 mW
macros, workload                          19.1 mW             19.1 mW             19.1 mW             19.1 mW
========================================  ==================  ==================  ==================  ==================

Release 1.1 gets there by clock gating (Clock gating, above). While the classifier is idle its 14,034 gated registers see no clock, and the branches behind their gates stop with them. During classification the weight, tile, write-back and requantization banks are clocked only in the cycles that load them. The register cells' own power on the workload fell from 46.5 to 33.7 mW. Release 1.2 adds the spare cells, whose outputs are open, so they add leakage only, and more SLVT cells from the repair after the moved clock roots (17.1% against 14.8%). Release 1.3 changes eleven spare cells, and its figures equal those of 1.2 to the tenth of a milliwatt. The figures come from runs/13-power-baseline, runs/17-release-1.1, runs/21-release-1.2 and runs/23-release-1.3, and the macro figures rest on the typical-only Liberty.

Budgets
-------

Cycle
~~~~~

The core cycle is 714 ps, less 21 ps of setup uncertainty and the 5% derate, which leaves about 660 ps of logic and wire. The PE multiply stage with the row broadcast, the PE add stage and the accumulator loop (a 24-bit add with a clear mux) must each close in one cycle. A macro read spends 218 ps in access, 240 ps with the 10% derate of a typical-only view, which leaves about 420 ps for wire, the bank mux and setup of the channel register.

Ports
~~~~~

The port budgets are the specification's, counted from the mean clock arrival at the port registers, and *kiewa-trg integration notes*, section Port budgets, list them by interface. Inside the block that leaves, for setup at the slow corner:

=================  =============  ===============================================
interface          inside share   what sits there
=================  =============  ===============================================
ADC                393 ps         pin to the input register in the west band
through-bus in     333 ps         pin to the first stage near x = 10 um
through-bus out    333 ps         third stage near x = 300 um to the pin
readout, trigger   373 ps         east output registers to the pins, ro_ready in
AXI                707 ps         north pins over the weight row to the band
test pins          6 ns           south pins to the TAP, 60% of the test period
=================  =============  ===============================================

scan_en has its own budget in our scan_en run. It is launched at the falling edge of tck and may arrive at our pin up to 4 ns (40% of the test period) later. That leaves 1 ns, less the gating setup, for its buffer tree before tck rises.

SLVT share
~~~~~~~~~~

At most 28% of cells may be SLVT, about 29,400 of the 105,178 placed. The array is about 40% of the synthesized cells, so it cannot be mostly SLVT. We synthesize with RVT and LVT and let timing repair use SLVT where a path needs it. The share is measured on the placed design by our own script.

Scan chains
~~~~~~~~~~~

There are 16 chains, stitched by placement and ordered again along the built clock tree, with lengths within 2% of each other. The plan counted about 900 flops a chain, and the layouts of releases 1.1 and 1.2 hold 20,992 scan flops, 1,312 a chain, so a shift takes about 13 us at 100 MHz. Release 1.3 added its two flops to chain 3, which then had 1,314. With the forced candidate and the mends of runs/26-rtl-mends in the RTL the 21,003 scan flops are stitched by the flow, and the layout of main holds 11 chains of 1,313 flops and five of 1,312.

Test
----

- Full scan in 16 chains with a lockup latch wherever a chain changes clock domain. The scan flops are swapped in after the floorplan and stitched by location after a first global placement, by our own database scripts. Once the clock tree is built, each chain keeps its flops and is walked again leaf by leaf down the tree, so that neighbours in a chain share a clock cell and the shift paths need almost no hold buffers (runs/14-hold-buffers). The TAP state machine and instruction register, the reset synchronizers and the lockup latches stay out of the chains. The TAP's MBIST data registers are scanned, so chains cross all three domains, and shift hold across the three trees is the main test risk.
- The spare flops and spare clock gates (336 and 42 on the layout of main) stay out of the chains and off the clock trees, with every input on a tie net (section Spare cells). The chains count only scan flops whose scan input is wired, so a spare flop that a metal change takes into use is not scanned unless the change also stitches it.
- MBIST runs March C- with a solid and a checkerboard background on all 19 macros in parallel at core speed, 5,120 cycles plus pipeline, well under the limit of 30,000. The TAP instructions and registers are given in *kiewa-trg interface*, section TAP and MBIST. Only done crosses to tck through a synchronizer, and it rises at least 32 core cycles after the last compare.
- A four-state simulation shows that no control output is unknown after reset, with tck stopped.
- A scan shift simulation flushes every chain on the final netlist with the scan_en protocol asserted, and MBIST runs on the final netlist with the project's macro model and an injected fault.
- The JTAG IDCODE is 0x26B7_4001, version 2, since release 2.0 has new chains and a tester selects its pattern set by the IDCODE. Releases 1.0 to 1.3 read version 1. The chain description names the IDCODE and the ID register's revision.

Every clock gate takes scan_en as its test enable, so the gates are controlled by mode as follows:

=============  ===========================================  ===========================================
mode           register gates                               macro gates
=============  ===========================================  ===========================================
func           follow their enables                         follow the macro's chip enable
scan_shift     held open by scan_en                         held open by scan_en
scan_capture   follow their enables, loaded through the     follow the chip enable, whose registers are
               chains                                       loaded through the chains
mbist          follow their enables                         follow the collar's chip enable, which the
                                                            controller sets on every macro in each step
                                                            of the march at core speed
=============  ===========================================  ===========================================

In scan_capture the sign-off's timing still sees an edge at every macro clock pin, because scan_en is 0 there and the gate's enable is not constant. In scan_shift the gate's SE is held at 1, so our own timing sessions put scan_en's constant on the loads of its tree and leave the gate SE pins free, which keeps each gate open in the analysis as the constant does in the circuit. ``make check-gates`` runs the testbench with a watch on every gate of the RTL and fails when a gated clock rises while its enable and scan_en are low.

The self-checking testbench is written from *kiewa-trg interface* and compares against the reference model.

=====================  =============================================================
testbench run          checks
=====================  =============================================================
workload               reference network bit-exact, classify cycles, peak activity
trigger_latency        trig_flag latency
thru_latency           through-bus latency for every pattern of valid
readout_backpressure   ro_ready stalls, held data, window release
axi                    register map, staged weight writes, refused accesses
resets                 each reset alone and together, in mid-traffic, at minimum length,
                       and an access in the first cycle after each reset ends
mbist                  March C- with faults, per-macro pass and fail
powerup                TAP with tck idle through power-up
contiguity             candidates right after a release and right after reset
fullscale              full-scale inputs at Cin x 8 = 512 products
descriptors            padding at both ends, Cin = 1 refused
=====================  =============================================================

Forced candidate
----------------

Software can raise a candidate without energy, so that stations record minimum-bias windows at a rate they set, to measure the noise baseline and the classifier's rejection of noise. The function is in *kiewa-trg interface*, sections AXI register map and Forced candidate. It came in release 1.3 as a metal-only change on the base layers of release 1.2, and is part of the RTL from release 2.0.

- ``force_request`` on axi_clk is set for one cycle by an applied CTRL write with strobe 0 and bit 2 at 1. Its set term is the enable of CTRL bits 1:0 and write data bit 2, so the force follows the write's application exactly as those bits do. It is cleared by the configuration reset through the same term.
- ``force_seen`` on core_clk holds force_request one core cycle later and is cleared by the core reset. axi_clk is core_clk divided by two with rising edges aligned, so force_request is high for two core cycles, and force_request and not force_seen is high for the first of them.
- That term is ORed, behind the core reset, into the coincidence stage's candidate register. candidate_pol is not changed, so a forced candidate alone carries trig_pol 0.
- The ID register's revision field reads 3.

The path from force_request to the coincidence stage crosses from axi_clk to core_clk in one core cycle, and is timed as every other path between the pair.

The sign-off takes at most twelve testbench runs, so the forced-candidate cases are added to six existing runs, after everything that each already checks:

=====================  =============================================================
testbench run          forced-candidate checks
=====================  =============================================================
trigger                a cycle before, the same cycle as and a cycle after a
                       coincidence candidate; two forcing writes back to back;
                       CTRL.enable 0; the latency from the write to trig_flag
readout                forced alone, taken and read out with trig_pol 0; rejected
                       by score; a force with adc_valid low and the samples
                       resumed, with its candidate word
window                 forced while a window is held (COUNT_BUSY); forced too early
                       after reset (COUNT_STALE), then taken
resets                 core_rst_n alone and axi_aresetn alone at each cycle around
                       the applying edge and between the write and the candidate;
                       a write in the first cycle after each reset
mbist                  a forcing write during a run, and just after it
axi                    ID reads 0x6B74_0C03, CTRL bit 2 reads 0, a write without
                       byte 0 forces nothing
=====================  =============================================================

Each case is checked against the testbench's own model, and the seven cases with a stream of samples also against case files from the reference model (tests/cases/force_*).

Releases
--------

=======  ========  ==============================================================================
release  commit    content
=======  ========  ==============================================================================
1.0      3e422ee   first hand-off
1.1      7eca52c   register clock gating, the array in its tiles
1.2      4333171   spare cells and the metal-only ECO stage
1.3      de30a47   forced candidate and ID revision 3 as a metal-only change on 1.2's base layers
=======  ========  ==============================================================================

Each release is built from its own commit with ``make signoff`` (``make signoff CHANGE=force`` for 1.3, whose commit holds the patch, the change list and the base hash of that change). Release 1.3 is the hand-off of record.

Release 2.0 is a new set of base layers for the function of 1.3, whose job is area recovery: an outline at 62% starting utilization, the weight path, the bump grid and the clock trees designed again. It comes in two steps. The first, on main now and not released, holds the RTL of 2.0 (1.3's function in rtl/ and tb/, IDCODE version 2, the macro gates following their enables in scan capture) and lays it out on the floorplan of releases 1.0 to 1.3. The second makes the layout of 2.0 with the testbench of the first step unchanged. The baselines that step 2 is compared with were measured on 1.3's layout (runs/24-baselines-1.3).

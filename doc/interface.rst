kiewa-trg interface
===================

This note gives what is seen at the ports and in the registers of kiewa_trg. It is written to verify from. Cycle counts are core_clk cycles unless a clock is named. The sizing parameter COLUMNS is 12.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 714 ps
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - adc_data
     - in
     - 72
     - core_clk
     - two 12-bit samples for each of three polarizations
   * - adc_valid
     - in
     - 1
     - core_clk
     - adc_data holds a sample pair
   * - thru_in_data, thru_in_valid
     - in
     - 256, 1
     - core_clk
     - through-bus entry (west)
   * - thru_out_data, thru_out_valid
     - out
     - 256, 1
     - core_clk
     - through-bus exit (east)
   * - ro_data
     - out
     - 128
     - core_clk
     - readout beat
   * - ro_valid, ro_last
     - out
     - 1, 1
     - core_clk
     - beat valid, last beat of a window
   * - ro_ready
     - in
     - 1
     - core_clk
     - the sink takes the beat
   * - trig_flag
     - out
     - 1
     - core_clk
     - one-cycle pulse for each candidate
   * - trig_pol
     - out
     - 3
     - core_clk
     - polarizations above threshold, valid with trig_flag
   * - axi_aclk, axi_aresetn
     - in
     - 1, 1
     -
     - AXI clock (core_clk divided by two, rising edges aligned), AXI reset active low
   * - axi_awaddr, axi_awprot, axi_awvalid, axi_awready
     - in/out
     - 16, 3, 1, 1
     - axi_clk
     - write address
   * - axi_wdata, axi_wstrb, axi_wvalid, axi_wready
     - in/out
     - 32, 4, 1, 1
     - axi_clk
     - write data
   * - axi_bresp, axi_bvalid, axi_bready
     - out/in
     - 2, 1, 1
     - axi_clk
     - write response
   * - axi_araddr, axi_arprot, axi_arvalid, axi_arready
     - in/out
     - 16, 3, 1, 1
     - axi_clk
     - read address
   * - axi_rdata, axi_rresp, axi_rvalid, axi_rready
     - out/in
     - 32, 2, 1, 1
     - axi_clk
     - read data
   * - tck, tms, tdi, tdo, trst_n
     - in/out
     - 1 each
     - test_clk
     - IEEE 1149.1 TAP; tdo changes on the falling edge of tck
   * - test_mode, scan_en
     - in
     - 1, 1
     - static
     - test mode, scan shift enable
   * - scan_in, scan_out
     - in/out
     - 16, 16
     - test_clk
     - scan chains; scan_out is 0 in the RTL and is connected when the chains are stitched

The AXI ports keep AXI4-Lite rules. axi_awprot and axi_arprot are accepted and ignored. Every output is driven from a register, except where a reset forces a ready or valid low.

ADC samples
-----------

Polarization p (0 to 2) takes adc_data[24p+23:24p]. Bits [24p+11:24p] are the earlier sample of the pair and bits [24p+23:24p+12] the later one. Samples are two's complement. A pair is taken on each rising edge of core_clk with adc_valid high. The pair counter counts taken pairs from 0 after reset, modulo 2^16.

Through-bus
-----------

thru_out_data and thru_out_valid show, after the third rising edge of core_clk, what thru_in_data and thru_in_valid held at the first. The latency is three cycles for every pattern of valid. The block does not look at the data. thru_out_valid is 0 while the core is in reset, and thru_in_valid is not taken then, so the first valid output comes three cycles after the first valid input taken after reset. thru_out_data is don't-care while thru_out_valid is 0.

Pre-trigger
-----------

For each polarization the energy is the sum of the squares of the last 2N taken samples, where N is PT_PAIRS, updated on each taken pair. A polarization exceeds in a cycle when a pair is taken in it and the energy that includes that pair is greater than its PT_THRESH register, compared as unsigned numbers. A polarization is held from a cycle in which it exceeds through the next W-1 cycles, where W is PT_COINC.window. A candidate arises in a cycle in which at least PT_COINC.count polarizations are held and fewer were held in the cycle before.

For each candidate trig_flag is high for one cycle, with trig_pol giving the polarizations held in the candidate's cycle (bit p for polarization p). If edge t takes the pair that completes the candidate, trig_flag is launched by edge t+8 and is high from edge t+8 to edge t+9, so the latency is 8 cycles. trig_flag does not depend on CTRL.enable or on the window state.

Energies start from zero after reset, as if the samples before it were zero.

Trace buffer
------------

Each polarization has a ring of 768 words. A word holds four consecutive samples and a time tag: bits [11:0], [23:12], [35:24] and [47:36] hold samples 4k to 4k+3 of that polarization, oldest first, and bits [63:48] hold the pair counter of the first pair in the word. Words are written in ring order at one word for every two pairs, so word k of the stream holds pairs 2k and 2k+1.

The candidate word is the word that holds the pair that completed the candidate. A window is the 128 words from PT_PRE words before the candidate word. A candidate is taken when all of the following hold:

- CTRL.enable is 1.
- No window is held (taken and still filling, frozen, copied, classified or read out).
- The contiguous count of the candidate word is at least PT_PRE.

The ring position starts at 0 after reset and advances by one word, modulo 768. When the next position is the first word of the frozen window, the writer jumps to the word after the window. Each word carries a contiguous count: the number of words written in unbroken ring order just before it, capped at 128. It is 0 for the first word after reset and for the first word after a jump.

A candidate that is not taken while CTRL.enable is 1 is counted in COUNT_BUSY (a window was held) or else in COUNT_STALE (too few contiguous words). A taken candidate is counted in COUNT_TAKEN. The window is frozen once its last word has been written. From then until it is released, the write pointer skips its 128 words, so recording goes on around it and no sample is lost. A window is released when the classifier rejects it, when the descriptors are refused, or when the last readout beat is taken.

Classifier
----------

Once the window is frozen, its 3 x 512 samples are converted to INT8 (an arithmetic right shift by IN_SHIFT, then saturation to -127..127) and written as three channels of 512 positions to the activation memory. The layer sequencer then runs NUM_LAYERS layers, each from its descriptor. Layer l reads the side that layer l-1 wrote and writes the other side. All layers but the last are convolutions whose results are requantized and written back. The last layer is the score layer: it is run as a convolution, and the accumulator of output channel 0 at output position 0 is the score, a signed 24-bit value.

A layer computes, for each output channel co and output position x (0 to Lout-1)::

    acc[co][x] = sum over ci < Cin, k < 8 of  w[co][ci][k] * a[ci][x*stride + k - pad]

where a position outside 0 to Lin-1 reads as 0. The weight w[co][ci][k] is byte k*12 + (co mod 12) of weight word wbase + (co div 12)*Cin + ci. The output is::

    r = (acc * mult + round) >>> shift      round = 2^(shift-1), or 0 when shift is 0
    out = min(127, max(relu ? 0 : -127, r))

Channel c of a layer with L positions occupies words c*ceil(L/8) to c*ceil(L/8)+ceil(L/8)-1 of its side, eight positions to a word, position 8j+i in byte i of word j. Positions at or beyond L in the last word are written as 0. The window channels have 512 positions each. A dense layer over the previous layer's output is described as a convolution with Lin = 8, Lout = 1, stride 1 and pad 0, whose Cin is the number of words that the previous layer wrote, since with those settings each word is one input channel.

The sequencer refuses a layer with Cin below 2 or above 64 (so that Cin x 8 stays within 512 products), Cout of 0, stride of 0 or above 4, pad above 7, Lin or Lout of 0 or above 512, input or output over 512 words, or weights beyond word 255. It then sets STATUS.desc_error and releases the window without a score. NUM_LAYERS outside 1 to 5 is refused alike.

The window is accepted when CTRL.accept_all is 1 or the score is greater than SCORE_THRESH. LAST_SCORE and LAST_CYCLES are updated at the decision. LAST_CYCLES counts the cycles from the first cycle of the window copy to the decision, and is the figure against the 17,000-cycle limit.

Readout
-------

An accepted window leaves as 193 beats on ro_data. Beat 0 is the trigger word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - time tag of the candidate word
   * - [18:16]
     - trig_pol of the candidate
   * - [23:19]
     - 0
   * - [47:24]
     - score
   * - [63:48]
     - COUNT_TAKEN including this window, modulo 2^16
   * - [79:64]
     - COUNT_BUSY at the candidate, modulo 2^16
   * - [95:80]
     - COUNT_STALE at the candidate, modulo 2^16
   * - [127:96]
     - PT_PRE in [102:96], 0 above

Beats 1 to 192 carry the 384 window words, polarization 0 first, in ring order from the first word of the window. Beat b carries words 2(b-1) in ro_data[63:0] and 2(b-1)+1 in ro_data[127:64]. ro_last is high with beat 192. A beat is taken on an edge with ro_valid and ro_ready both high. While ro_valid is high and ro_ready low, ro_data and ro_last hold. ro_valid is 0 while core_rst_n is low, without waiting for an edge.

AXI register map
----------------

Registers are 32 bits wide at 4-byte addresses. A write applies the bytes that axi_wstrb selects. Reserved bits read 0. Every access outside the map, and every refused access, ends with SLVERR and has no effect (a refused read returns 0).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x6B74_0C01
     - [31:16] block code, [15:8] COLUMNS, [7:0] revision
   * - 0x0004
     - CTRL
     - RW
     - 0
     - [0] enable (take candidates), [1] accept_all
   * - 0x0008
     - STATUS
     - RO, W1C on [3]
     - 0
     - [0] frozen, [1] busy (a taken window filling, copied or classified), [2] readout, [3] desc_error, [4] last decision was accept
   * - 0x000C
     - IN_SHIFT
     - RW
     - 0
     - [2:0] shift for the INT8 conversion, 0 to 7
   * - 0x0010
     - PT_PAIRS
     - RW
     - 4
     - [4:0] pairs in the energy sum; a write outside 2..16 stores the nearest legal value
   * - 0x0014
     - PT_COINC
     - RW
     - 0x0101
     - [1:0] count of polarizations (0 acts as 1), [11:8] window in cycles (0 acts as 1)
   * - 0x0018
     - PT_PRE
     - RW
     - 64
     - [6:0] words of the window before the candidate word
   * - 0x0020, 0x0024, 0x0028
     - PT_THRESH0..2
     - RW
     - 0xFFFF_FFFF
     - energy threshold of polarization 0, 1, 2
   * - 0x0030
     - SCORE_THRESH
     - RW
     - 0
     - [23:0] signed score threshold
   * - 0x0034
     - NUM_LAYERS
     - RW
     - 5
     - [2:0] layers, the last being the score layer
   * - 0x0040
     - COUNT_CAND
     - RO
     - 0
     - candidates (trig_flag pulses)
   * - 0x0044
     - COUNT_BUSY
     - RO
     - 0
     - candidates dropped while a window was held
   * - 0x0048
     - COUNT_STALE
     - RO
     - 0
     - candidates refused for too few contiguous words
   * - 0x004C
     - COUNT_TAKEN
     - RO
     - 0
     - candidates taken
   * - 0x0050
     - COUNT_ACCEPT
     - RO
     - 0
     - windows accepted
   * - 0x0054
     - COUNT_REJECT
     - RO
     - 0
     - windows rejected by score
   * - 0x0058
     - LAST_SCORE
     - RO
     - 0
     - score of the last classified window, sign-extended
   * - 0x005C
     - LAST_CYCLES
     - RO
     - 0
     - cycles of the last classification
   * - 0x0100 + 16 l
     - DESC_SHAPE[l]
     - RW
     - 0
     - [6:0] Cin, [14:8] Cout, [18:16] stride, [22:20] pad
   * - 0x0104 + 16 l
     - DESC_LENGTH[l]
     - RW
     - 0
     - [9:0] Lin, [25:16] Lout
   * - 0x0108 + 16 l
     - DESC_WEIGHT[l]
     - RW
     - 0
     - [7:0] wbase
   * - 0x010C + 16 l
     - DESC_QUANT[l]
     - RW
     - 0
     - [7:0] mult (unsigned), [12:8] shift, [16] relu
   * - 0x8000 + 128 t + 4 j
     - WEIGHT[t][j]
     - RW
     - none
     - weight word t (0 to 255), bytes 4j to 4j+3 (j 0 to 23)

Counters are 32 bits and wrap. Layer l runs from 0 to 4. Weight word t holds 96 bytes, byte k*12+c for row k and column c. At 6 columns one tile uses half a word. In the weight space, addresses with j from 24 to 31 are outside the map.

Weight writes are staged: a write to WEIGHT[t][j] with j below 23 updates bytes of a 96-byte staging buffer, and the write to WEIGHT[t][23] updates its bytes and writes the whole buffer to word t. The buffer keeps its bytes after the commit. A read of WEIGHT[t][j] reads word t of the macros.

Accesses that meet
------------------

- A write to the descriptors or the weight space while STATUS.busy is 1, or while the memories are under MBIST, is refused. Reads there are refused alike. Software clears CTRL.enable and waits for STATUS.busy to fall before it loads weights.
- A write and a read that are pending together are done write first, so the read returns the new value.
- Registers read by the core (CTRL, IN_SHIFT, PT_*, SCORE_THRESH) may change at any time. A change takes effect within three cycles, and a pre-trigger setting changed while energy is above threshold can raise or drop a candidate at that point.
- A candidate while a window is held (filling, frozen, copied, classified or read out) is dropped and counted in COUNT_BUSY.
- The window copy and readout read the trace macros that the writer is not using. A read that meets a write on one macro waits one cycle. Recording is never delayed.
- Readout backpressure stalls only the readout. The window stays frozen until the last beat is taken, and candidates meanwhile count in COUNT_BUSY.

Resets
------

Each domain has its own reset. core_rst_n and axi_aresetn are asserted asynchronously and released through two-stage synchronizers. trst_n resets the TAP directly.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - core_rst_n
     - 8 core_clk cycles
     - all core logic, counters, the window state, the staging buffer, and every configuration register (CTRL, IN_SHIFT, PT_*, SCORE_THRESH, NUM_LAYERS, descriptors), which live on axi_clk and are cleared on its edges
   * - axi_aresetn
     - 4 axi_aclk cycles
     - the AXI handshake logic only; configuration registers keep their values
   * - trst_n
     - 10 ns
     - the TAP state machine, instruction register and MBIST control bits, asynchronously

- While core_rst_n or axi_aresetn is low, axi_awready, axi_wready and axi_arready are 0, and go to 0 as soon as either reset asserts, without waiting for an edge. axi_bvalid and axi_rvalid go to 0 as soon as axi_aresetn asserts.
- An access accepted before core_rst_n asserts completes once axi_aresetn is high. A write whose effect was lost to the core reset (a weight commit, or a register that the reset then cleared) responds SLVERR; a read returns 0 with SLVERR.
- ro_valid and thru_out_valid go to 0 as soon as core_rst_n asserts. trig_flag is 0 during core reset.
- The core leaves reset at the second rising edge of core_clk after core_rst_n rises, and takes adc_valid, thru_in_valid and ro_ready from the next edge on. The AXI logic leaves reset at the second rising edge of axi_aclk after the later of axi_aresetn and core_rst_n rises, and may accept an address at the next edge. An access presented in the first cycle after that is accepted normally.
- An MBIST run overwrites every macro, so their contents are lost. Contents of the weight memory survive a core reset, because macros have no reset.

TAP and MBIST
-------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0001. trst_n low, or five tck cycles with tms high, selects Test-Logic-Reset and IDCODE.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, 0x16B7_4001
   * - MBIST_CTRL
     - 1000
     - 2 bits: [0] run, [1] select
   * - MBIST_STATUS
     - 1001
     - 21 bits: [0] done, [1] any fail, [20:2] fail of macros 0 to 18
   * - BYPASS
     - 1111 and every other code
     - 1 bit

Registers shift LSB first from tdi to tdo. MBIST_CTRL captures its current value and updates on Update-DR. select = 1 hands every macro to the MBIST controller and refuses functional access to them. A 0-to-1 change of run with select at 1 starts a run, which clears done and the fail bits. A run applies March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) with a solid and a checkerboard background to all 19 macros in parallel at core speed, and takes 5,120 cycles plus at most 64 more. done rises at least 32 core cycles after the last compare, and the fail bits are stable from then until the next run starts. MBIST_STATUS captures done through a two-stage synchronizer on tck and the fail bits directly.

.. list-table::
   :header-rows: 1

   * - macros
     - role
   * - 0 to 8
     - trace buffer, polarization p bank b as 3p+b
   * - 9 to 14
     - weights, bytes 16 i to 16 i + 15 of each word in macro 9+i
   * - 15 to 18
     - activations: side 0 even and odd words, side 1 even and odd words

Test modes
----------

test_mode and scan_en are held static in functional use (both 0). In scan shift (both 1) every scanned register is clocked by tck through the clock muxes. scan_en changes only while tck is low and while core_clk and axi_aclk are held low. In test mode the reset synchronizers are bypassed, so core_rst_n and axi_aresetn act directly.

kiewa-trg interface
===================

This note gives what is seen at the ports and in the registers of kiewa_trg. It is written to verify from. Cycle counts are core_clk cycles unless a clock is named. The sizing parameter COLUMNS is 12 or 6. At 6, ID[15:8] reads 6, and the weight layout and its formula are unchanged: a pass uses the bytes of columns 0 to 5 or 6 to 11 of a word.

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

The AXI ports keep AXI4-Lite rules. axi_awprot and axi_arprot are accepted and ignored. Every output is driven from a register, except where a reset forces a ready, a valid or trig_flag low.

ADC samples
-----------

Polarization p (0 to 2) takes adc_data[24p+23:24p]. Bits [24p+11:24p] are the earlier sample of the pair and bits [24p+23:24p+12] the later one. Samples are two's complement. A pair is taken on each rising edge of core_clk with adc_valid high. The pair counter counts taken pairs from 0 after reset, modulo 2^16.

Through-bus
-----------

thru_out_data and thru_out_valid show, after the third rising edge of core_clk, what thru_in_data and thru_in_valid held at the first. The latency is three cycles for every pattern of valid. The block does not look at the data. thru_out_valid is 0 while the core is in reset, and thru_in_valid is not taken then, so the first valid output comes three cycles after the first valid input taken after reset. thru_out_data is don't-care while thru_out_valid is 0.

Pre-trigger
-----------

For each polarization the energy is the sum of the squares of the last 2N taken samples, where N is PT_PAIRS, updated on each taken pair. A polarization exceeds in a cycle when a pair is taken in it and the energy that includes that pair is greater than its PT_THRESH register, compared as unsigned numbers. A polarization is held from a cycle in which it exceeds through the next W-1 cycles, where W is PT_COINC.window. A candidate arises in a cycle in which at least PT_COINC.count polarizations are held and fewer than PT_COINC.count were held in the cycle before.

For each candidate trig_flag is high for one cycle, with trig_pol giving the polarizations held in the candidate's cycle (bit p for polarization p). If edge t takes the pair that completes the candidate, trig_flag is launched by edge t+8 and is high from edge t+8 to edge t+9, so the latency is 8 cycles. trig_flag does not depend on CTRL.enable or on the window state.

Energies start from zero after reset, as if the samples before it were zero.

Forced candidate
----------------

From release 1.3 software can raise a candidate without any energy, to record minimum-bias windows at a rate it chooses. A write to CTRL whose strobe bit 0 is set and whose bit 2 is 1 raises one forced candidate when it is applied, that is when bits 1:0 of the same write are written. The axi_clk edge that applies the write is the edge at which axi_bvalid rises for it, and the forced candidate is in the pre-trigger's coincidence stage one core cycle later, so trig_flag is launched by the third core_clk edge after the applying edge. Each applied write raises exactly one candidate, so two forcing writes give two candidates, however close they come.

A forced candidate is ORed with the coincidence candidate of its cycle, so a cycle holds at most one candidate. Alone it has trig_pol 0, which no coincidence candidate has, so trig_pol and bits [18:16] of the trigger word mark a forced window. In the same cycle as a coincidence candidate it is that candidate, with its polarizations. In the cycle just before or just after a coincidence candidate it is a candidate of its own, so trig_flag can then be high in two cycles in a row, and a consumer that counts rising edges of trig_flag counts one.

From the coincidence stage on, a forced candidate is like any other. It is counted in COUNT_CAND and taken, or counted in COUNT_BUSY or COUNT_STALE, and classified and accepted under the same rules. While MBIST holds the macros it is counted in COUNT_CAND alone. Its candidate word is the word that the pair in the coincidence stage belongs to. When no pair has been taken for some cycles, this is the word that the next pair will enter, which after an even number of pairs is a word not yet written. A window fills only from taken pairs, so a forced candidate taken while adc_valid is low leaves the window filling, with STATUS.busy at 1, until samples are taken again. Software should force only while samples flow.

The force follows the write's application under each reset:

.. list-table::
   :header-rows: 1

   * - reset
     - at the write
     - between the write and the candidate
   * - core_rst_n
     - nothing is applied, so no candidate is raised, and the write ends with SLVERR
     - the request is dropped and no candidate arises
   * - axi_aresetn alone
     - a write that is applied in the cycle in which the reset asserts writes bits 1:0 and raises the candidate, and its response is lost
     - the candidate arises as without the reset

A write that starts in the first axi_clk cycle after a reset ends is applied as any other.

Trace buffer
------------

Each polarization has a ring of 768 words. A word holds four consecutive samples and a time tag: bits [11:0], [23:12], [35:24] and [47:36] hold samples 4k to 4k+3 of that polarization, oldest first, and bits [63:48] hold the pair counter of the first pair in the word. Words are written in ring order at one word for every two pairs, so word k of the stream holds pairs 2k and 2k+1.

The candidate word is the word that holds the pair that completed the candidate. A window is the 128 words from PT_PRE words before the candidate word. A candidate is taken when all of the following hold:

- CTRL.enable is 1, and MBIST does not hold the macros (select 1 at the core).
- No window is held (taken and still filling, frozen, copied, classified or read out), and the last window was released at least six core cycles before the candidate's coincidence stage, which is edge t+6 when edge t takes the pair that completes the candidate.
- The contiguous count of the candidate word is at least PT_PRE.

The ring position starts at 0 after reset and advances by one word, modulo 768. When the next position is the first word of the frozen window, the writer jumps to the word after the window. Each word carries a contiguous count: the number of words written in unbroken ring order just before it, capped at 128. It is 0 for the first word after reset and for the first word after a jump. While MBIST holds the macros the ring position still advances but no word is written, so a word completed then, or in the cycle before select reaches the core, is lost, and the count of the word after the last lost word is 0.

A candidate that is not taken while CTRL.enable is 1 and MBIST does not hold the macros is counted in COUNT_BUSY (a window was held or released too recently) or else in COUNT_STALE (too few contiguous words). While MBIST holds the macros a candidate is counted in COUNT_CAND alone. A taken candidate is counted in COUNT_TAKEN. The window is frozen once its last word has been written. From then until it is released, the write pointer skips its 128 words, so recording goes on around it and no sample is lost. A window is released at the edge at which STATUS.busy falls when the classifier rejects it or the descriptors are refused, and at the edge after its last readout beat is taken. The writer decides each jump when it writes a word, six cycles before a candidate on that word reaches the coincidence stage, so a window released in those cycles may already have been jumped over for the words after the candidate word. A candidate is therefore counted in COUNT_BUSY until six cycles after a release.

The window copy and the readout each read every word of the window once from its macro, two words per read from two banks of the polarization's ring, and enable no other trace macro for the read. MBIST aside, a trace word is therefore read at most twice between two writes, once by the copy and once by the readout. This is seen only at the macros, where it sets the read power of the trace buffer.

Classifier
----------

Once the window is frozen, its 3 x 512 samples are converted to INT8 (an arithmetic right shift by IN_SHIFT, then saturation to -127..127) and written as three channels of 512 positions to the activation memory. The layer sequencer then runs NUM_LAYERS layers, each from its descriptor. Layer l reads the side that layer l-1 wrote and writes the other side. Words of a side that the layer before did not write (for the first layer, the words beyond the 192 that hold the window) keep whatever that side last held, so a layer that reads them gives an undefined result. All layers but the last are convolutions whose results are requantized and written back. The last layer is the score layer: it is run as a convolution, and the accumulator of output channel 0 at output position 0 is the score, a signed 24-bit value.

A layer computes, for each output channel co and output position x (0 to Lout-1)::

    acc[co][x] = sum over ci < Cin, k < 8 of  w[co][ci][k] * a[ci][x*stride + k - pad]

where a position outside 0 to Lin-1 reads as 0. The weight w[co][ci][k] is byte k*12 + (co mod 12) of weight word wbase + (co div 12)*Cin + ci. The output is::

    r = (acc * mult + round) >>> shift      round = 2^(shift-1), or 0 when shift is 0
    out = min(127, max(relu ? 0 : -127, r))

Channel c of a layer with L positions occupies words c*ceil(L/8) to c*ceil(L/8)+ceil(L/8)-1 of its side, eight positions to a word, position 8j+i in byte i of word j. Positions at or beyond L in the last word are written as 0. The window channels have 512 positions each. A dense layer over the previous layer's output is described as a convolution with Lin = 8, Lout = 1, stride 1 and pad 0, whose Cin is the number of words that the previous layer wrote, since with those settings each word is one input channel.

The sequencer refuses a layer with Cin below 2 or above 64 (so that Cin x 8 stays within 512 products), Cout of 0, stride of 0 or above 4, pad above 7, Lin or Lout of 0 or above 512, input or output over 512 words, or weights beyond word 255. It then sets STATUS.desc_error and releases the window without a score. NUM_LAYERS outside 1 to 5 is refused alike.

The sequencer takes NUM_LAYERS and the descriptors when the window copy ends, and checks every layer before the first one runs. What they hold while no window is classified has no effect, so an illegal NUM_LAYERS between windows refuses nothing and leaves STATUS.desc_error as it was. NUM_LAYERS, unlike the descriptors, is not refused while STATUS.busy is 1, but the sequencer reads it again at every layer, so software must not change it then.

The window is accepted when CTRL.accept_all is 1 or the score is greater than SCORE_THRESH. LAST_SCORE, LAST_CYCLES, COUNT_ACCEPT and COUNT_REJECT change at the decision, when STATUS.busy falls, and STATUS.accept follows within two cycles. Until then they keep the values of the decision before, through the copy and every layer, and the sums of the layers before the score layer appear in no register and in no trigger word. A refused window changes none of them. LAST_CYCLES counts the cycles from the first cycle of the window copy to the decision, and is the figure against the 17,000-cycle limit.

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
     - PT_PRE as it was at the take in [102:96], 0 above

Beats 1 to 192 carry the 384 window words, polarization 0 first, in ring order from the first word of the window. Beat b carries words 2(b-1) in ro_data[63:0] and 2(b-1)+1 in ro_data[127:64]. ro_last is high with beat 192. A beat is taken on an edge with ro_valid and ro_ready both high. While ro_valid is high and ro_ready low, ro_data and ro_last hold. With ro_ready held high, a window's 193 beats take at most 490 cycles, from the edge that presents beat 0 to the edge that takes beat 192, while samples arrive in every cycle, and at most 579 cycles whatever adc_valid does; they take at least 482 cycles. The time varies because a read waits one cycle when the writer completes a word in either of the two macros that it reads, which depends on the phase of the writer's macro sequence at the start of the readout, on the pattern of adc_valid and on whether the writer jumps over the window meanwhile. ro_valid is 0 while core_rst_n is low, without waiting for an edge.

AXI register map
----------------

Registers are 32 bits wide at 4-byte addresses. Address bits [1:0] are ignored. A write applies the bytes that axi_wstrb selects. Reserved bits read 0. A write to a read-only register ends with OKAY and has no effect. Every access outside the map, and every refused access, ends with SLVERR and has no effect (a refused read returns 0).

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
     - 0x6B74_0C03
     - [31:16] block code, [15:8] COLUMNS, [7:0] revision (1 up to release 1.2, 3 from release 1.3)
   * - 0x0004
     - CTRL
     - RW
     - 0
     - [0] enable (take candidates), [1] accept_all, [2] force (write 1 to raise a forced candidate, reads 0)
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
     - [4:0] pairs in the energy sum; a value of bits [4:0] outside 2..16 stores the nearest legal value
   * - 0x0014
     - PT_COINC
     - RW
     - 0x0101
     - [1:0] count of polarizations, [11:8] window in cycles (for each, 0 acts as 1 and reads back 0)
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
- Of a read not yet started and a write whose address and data are both taken, the write is done first, so the read returns the new value.
- Registers read by the core (CTRL, IN_SHIFT, PT_*, SCORE_THRESH) may change at any time. A change takes effect within three cycles, and a pre-trigger setting changed while energy is above threshold can raise or drop a candidate at that point.
- A candidate while a window is held (filling, frozen, copied, classified or read out), or before six cycles after its release (section Trace buffer), is dropped and counted in COUNT_BUSY.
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
- An access accepted before core_rst_n asserts completes once axi_aresetn is high. A write whose effect was lost to the core reset (a weight commit, or a register that the reset then cleared) responds SLVERR. A read that has not been answered when the reset asserts returns 0 with SLVERR, and an answer already presented on the read channel keeps its data and OKAY. A weight commit that the reset meets after the weight memory has started its write is written whole and responds OKAY, and one that it meets before responds SLVERR and leaves the word unchanged. The reset clears the staging buffer from its second axi_aclk edge on, after any write that it lets through.
- ro_valid and thru_out_valid go to 0 as soon as core_rst_n asserts. trig_flag is 0 during core reset.
- The core leaves reset at the second rising edge of core_clk after core_rst_n rises, and takes adc_valid, thru_in_valid and ro_ready from the next edge on. The AXI logic leaves reset at the second rising edge of axi_aclk after the later of axi_aresetn and core_rst_n rises, and may accept an address at the next edge. An access presented in the first cycle after that is accepted normally.
- An MBIST run overwrites every macro, so their contents are lost. Contents of the weight memory survive a core reset, because macros have no reset.

TAP and MBIST
-------------

The TAP follows IEEE 1149.1 on tck with the standard 16-state controller. tms and tdi are taken on the rising edge of tck, and tdo changes on the falling edge. tdo is always driven: it shows bit 0 of the register being shifted in Shift-IR and Shift-DR, and is 0 in every other state. trst_n low (asynchronously), or five rising edges of tck with tms high, puts the TAP in Test-Logic-Reset, which selects IDCODE and clears MBIST_CTRL. trst_n low also sets tdo to 0 at once.

The instruction register has 4 bits, captures 0001 in Capture-IR, and takes a new instruction in Update-IR.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
     - length
     - Capture-DR loads
   * - IDCODE
     - 0001
     - identification
     - 32
     - 0x26B7_4001
   * - MBIST_CTRL
     - 1000
     - MBIST control
     - 2
     - the current select and run
   * - MBIST_STATUS
     - 1001
     - MBIST status
     - 21
     - done, any fail and the fail bits
   * - BYPASS
     - 1111 and every other code
     - bypass
     - 1
     - 0

Codes are written with bit 3 first. Every register shifts LSB first: the bit captured into bit 0 reaches tdo first, and after n shifts of an n-bit register the first bit taken from tdi stands in bit 0. MBIST_CTRL's code therefore goes in as 0, 0, 0, 1. A data register is captured at the rising edge of tck that leaves Capture-DR and shifts at each rising edge in Shift-DR, and the bit captured into bit k is on tdo at the rising edge that takes bit k from tdi. MBIST_CTRL is updated at the rising edge of tck that leaves Update-DR, half a cycle after the falling edge that the standard names, and a run counts from that edge.

IDCODE holds the version (2 from release 2.0, 1 in releases 1.0 to 1.3) in [31:28], the part number (0x6B74, the block code of the ID register) in [27:12], 0 in [11:1] and 1 in [0]. The version moves with each new set of scan chains, because a tester selects its pattern set by the IDCODE. The ID register's revision follows the function that software sees, so release 2.0 keeps revision 3.

.. list-table::
   :header-rows: 1

   * - register
     - bit
     - field
   * - MBIST_CTRL
     - [0]
     - run
   * -
     - [1]
     - select
   * - MBIST_STATUS
     - [0]
     - done
   * -
     - [1]
     - any fail, the OR of [20:2]
   * -
     - [20:2]
     - fail bit of macro k in bit 2 + k, for k from 0 to 18

- select = 1 hands every macro to the MBIST controller through its collar. Functional accesses to the macros are then lost, and AXI accesses to the weight space and the descriptors are refused (section Accesses that meet). select reaches the core through a two-stage synchronizer, within 3 core_clk cycles of the update. Software clears CTRL.enable and waits for STATUS.frozen, busy and readout to read 0 before select is set, because a window under way would otherwise read the controller's data.
- An Update-DR that changes run from 0 to 1 and leaves select at 1 starts a run, and so does a single update from 00 to 11. An update that leaves run at 1 starts nothing, so a second run needs an update with run 0 first. Nothing else starts a run: trst_n and Test-Logic-Reset clear run and select, and the next update with run 1 and select 1 starts one.
- A run clears done and the fail bits, then applies March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) with a solid and then a checkerboard background to all 19 macros in parallel at core speed. Bit i of a checkerboard word at address a is v xor i[0] xor a[0] for the value v of the operation.
- Clearing select during a run abandons it without done. core_rst_n abandons a run and clears done and the fail bits, and a start that arrives while core_rst_n is asserted is lost. trst_n and Test-Logic-Reset clear select and run, so they abandon a run too.
- done passes a two-stage synchronizer on tck before capture. The fail bits are captured directly, because they are held from at least 32 core_clk cycles before done rises until the next run starts, and they are valid only in a capture that also shows done = 1. A fail bit is set by the first read of its macro that returns a word other than the expected one, and stays set to the end of the run. done stays 1 until the next run starts or core_rst_n is asserted.

A run takes these core_clk edges, counted from the first edge after the tck edge that starts it. When the start meets the first synchronizer stage in its setup window, every event after edge 2 comes one edge later.

.. list-table::
   :header-rows: 1

   * - core_clk edge
     - event
   * - 1, 2
     - the start passes the two-stage synchronizer
   * - 3
     - the start is detected
   * - 4
     - done falls, and the collars are told to clear their fail bits
   * - 5
     - address, element and background counters cleared
   * - 6 to 5,125
     - 5,120 March operations, one a cycle (10 for each of 256 addresses, two backgrounds)
   * - 5,128
     - compare of the last read
   * - 5,165
     - done rises, 37 cycles after the last compare

The bench's figure of 5,180 cycles (bench run mbist, the same on the layouts of release 1.0 and release 1.1) counts from the rising edge of tck that enters Update-DR, and so includes the tck cycle spent there. A Capture-DR of MBIST_STATUS sees done = 1 when it comes at least 5,166 core_clk periods and three tck periods after the start edge, which at 714 ps and 10 ns is the 372nd rising edge of tck after it.

A test program can run MBIST with the scans below, each from Run-Test/Idle back to it. An IR scan takes tms 1, 1, 0, 0, then 0, 0, 0, 1 while the code shifts, then 1, 0, which is 10 tck cycles. A DR scan of n bits takes tms 1, 0, 0 (the capture is at the third edge), then n - 1 zeros and a 1 while the bits shift, then 1, 0, which is n + 5 cycles.

.. list-table::
   :header-rows: 1

   * - step
     - operation
     - tdi, first bit first
     - tck cycles
   * - 1
     - trst_n low for at least 10 ns (or five cycles with tms 1), then tms 0 into Run-Test/Idle
     -
     - 1 after trst_n, 6 with tms
   * - 2
     - IR scan of MBIST_CTRL, which shows 1, 0, 0, 0 on tdo
     - 0, 0, 0, 1
     - 10
   * - 3
     - DR scan of 2 bits, run 0 and select 1
     - 0, 1
     - 7
   * - 4
     - DR scan of 2 bits, run 1 and select 1, whose last edge starts the run
     - 1, 1
     - 7
   * - 5
     - IR scan of MBIST_STATUS
     - 1, 0, 0, 1
     - 10
   * - 6
     - tms 0 in Run-Test/Idle
     -
     - 359 or more
   * - 7
     - DR scan of 21 bits, whose tdo gives done, any fail and the fail bits of macros 0 to 18 in that order
     - 21 zeros
     - 26
   * - 8
     - IR scan of MBIST_CTRL and a DR scan of 2 bits, run 0 and select 0
     - 0, 0, 0, 1 and 0, 0
     - 17

With trst_n the program takes 437 tck cycles, 4.4 us at 100 MHz. Where step 7 shows done = 0, it is repeated. In place of step 6 the program can poll with DR scans of 1 bit (6 cycles each) until done reads 1, then take step 7.

The fail bit of macro k is MBIST_STATUS bit 2 + k. Trace bank b of a polarization holds its ring words w with w mod 3 = b, weight macro 9 + i holds bytes 16i to 16i + 15 of every weight word, and activation macro 15 + 2s + b holds the even (b = 0) or odd (b = 1) words of side s. The positions are the lower-left corners of the macros in the final DEF of release 1.1, the same as in release 1.0, with the orientation as placed (MY mirrors a macro so that its pins face the shared channel). A 256x64 macro is 16.72 x 42 um and a 256x128 macro 16.72 x 84 um. The table is generated by ``scripts/doc_tables.py``.

.. generated by scripts/doc_tables.py (macros)

=====  ==========  ===============================  ============================================================  ===============  ==============  ===========  ==============
macro  status bit  role                             instance                                                      cell             x, y (um)       orientation  row, from west
=====  ==========  ===============================  ============================================================  ===============  ==============  ===========  ==============
0      2           trace, polarization 0, bank 0    u_trace.u_trace_buffer.g_pol[0].g_bank[0].u_sram.u_macro      fakeram_256x64   7.182, 2.16     MY           south, 1st
1      3           trace, polarization 0, bank 1    u_trace.u_trace_buffer.g_pol[0].g_bank[1].u_sram.u_macro      fakeram_256x64   33.966, 2.16    R0           south, 2nd
2      4           trace, polarization 0, bank 2    u_trace.u_trace_buffer.g_pol[0].g_bank[2].u_sram.u_macro      fakeram_256x64   51.246, 2.16    MY           south, 3rd
3      5           trace, polarization 1, bank 0    u_trace.u_trace_buffer.g_pol[1].g_bank[0].u_sram.u_macro      fakeram_256x64   78.03, 2.16     R0           south, 4th
4      6           trace, polarization 1, bank 1    u_trace.u_trace_buffer.g_pol[1].g_bank[1].u_sram.u_macro      fakeram_256x64   95.31, 2.16     MY           south, 5th
5      7           trace, polarization 1, bank 2    u_trace.u_trace_buffer.g_pol[1].g_bank[2].u_sram.u_macro      fakeram_256x64   122.094, 2.16   R0           south, 6th
6      8           trace, polarization 2, bank 0    u_trace.u_trace_buffer.g_pol[2].g_bank[0].u_sram.u_macro      fakeram_256x64   139.374, 2.16   MY           south, 7th
7      9           trace, polarization 2, bank 1    u_trace.u_trace_buffer.g_pol[2].g_bank[1].u_sram.u_macro      fakeram_256x64   166.158, 2.16   R0           south, 8th
8      10          trace, polarization 2, bank 2    u_trace.u_trace_buffer.g_pol[2].g_bank[2].u_sram.u_macro      fakeram_256x64   183.438, 2.16   MY           south, 9th
9      11          weights, bytes 0 to 15           u_classifier.u_weight_memory.g_bank[0].u_sram.u_macro         fakeram_256x128  7.182, 77.76    MY           north, 1st
10     12          weights, bytes 16 to 31          u_classifier.u_weight_memory.g_bank[1].u_sram.u_macro         fakeram_256x128  41.958, 77.76   R0           north, 2nd
11     13          weights, bytes 32 to 47          u_classifier.u_weight_memory.g_bank[2].u_sram.u_macro         fakeram_256x128  59.238, 77.76   MY           north, 3rd
12     14          weights, bytes 48 to 63          u_classifier.u_weight_memory.g_bank[3].u_sram.u_macro         fakeram_256x128  94.014, 77.76   R0           north, 4th
13     15          weights, bytes 64 to 79          u_classifier.u_weight_memory.g_bank[4].u_sram.u_macro         fakeram_256x128  111.294, 77.76  MY           north, 5th
14     16          weights, bytes 80 to 95          u_classifier.u_weight_memory.g_bank[5].u_sram.u_macro         fakeram_256x128  146.07, 77.76   R0           north, 6th
15     17          activations, side 0, even words  u_classifier.u_act_memory.g_side[0].g_bank[0].u_sram.u_macro  fakeram_256x64   227.016, 2.16   MY           south, 10th
16     18          activations, side 0, odd words   u_classifier.u_act_memory.g_side[0].g_bank[1].u_sram.u_macro  fakeram_256x64   253.8, 2.16     R0           south, 11th
17     19          activations, side 1, even words  u_classifier.u_act_memory.g_side[1].g_bank[0].u_sram.u_macro  fakeram_256x64   271.08, 2.16    MY           south, 12th
18     20          activations, side 1, odd words   u_classifier.u_act_memory.g_side[1].g_bank[1].u_sram.u_macro  fakeram_256x64   297.864, 2.16   R0           south, 13th
=====  ==========  ===============================  ============================================================  ===============  ==============  ===========  ==============

.. end of generated table (macros)

Test modes
----------

=============  =========  =======  ==================================  ===================
mode           test_mode  scan_en  core and AXI registers clocked by   reset synchronizers
=============  =========  =======  ==================================  ===================
functional     0          0        core_clk and axi_aclk               in use
scan shift     1          1        tck, through the root clock muxes   bypassed
scan capture   1          0        core_clk and axi_aclk               bypassed
=============  =========  =======  ==================================  ===================

MBIST runs in functional mode, and the TAP runs on tck in every mode.

- test_mode changes only while every clock is stopped. scan_en changes only while tck, core_clk and axi_aclk are low.
- With test_mode 1 the synchronizers pass core_rst_n and axi_aresetn straight to their registers. An assertion acts as in functional use, and after a release the first rising edge of each clock is an active one. core_rst_n and axi_aresetn are held high through scan test, and change in test mode only while every clock is stopped.
- The macros' clock gates take scan_en as their test enable. They are held open while shifting, and in scan capture a macro is clocked only when its chip enable, loaded through the chains, is set, and may then be written by whatever its inputs hold. The macros' contents are not kept through scan test.
- scan_out[k] follows the last flop of chain k in every mode, and carries the chain only while shifting.
- The chains, the shift and capture protocol and the part of trst_n in it are given in *kiewa-trg integration notes*, section Scan test.

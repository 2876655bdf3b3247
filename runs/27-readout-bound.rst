Bounds of the readout time
==========================

*kiewa-trg interface*, section Readout, gave the readout time of a window as one exact figure with samples in every cycle and a range over four random patterns of adc_valid. Both were single measurements of the bench's readout run (runs/26-rtl-mends: 488 cycles, and 495 to 508), and neither is a bound: the time depends on the phase of the writer's macro sequence when the readout starts, on the pattern of adc_valid and on whether the writer jumps over the window during the readout. The section now gives bounds, which ``make readout-bound`` (scripts/readout_bound.py) derives. No RTL, testbench or layout changed.

How the bounds are derived
--------------------------

The script is a cycle model of the registers that set the readout's pace: the readout's two read credits, its two-entry buffer and its output register, and the trace buffer's read cursor, its three-stage read return and the writer's bank and pair parity. ro_ready is held high. A read is accepted in a cycle unless a word completes in that cycle in either of the two banks that the read takes, as the trace buffer's read-wait rule has it. With no word completing, the reads go two at a time, every five cycles, and beat 192 is taken 482 cycles after the edge that presents beat 0.

The writer is left free within what the ports allow: a pair enters in any cycle, the pair parity and the write bank at the start of the readout are any of their values, and the writer may jump over the frozen window once, on any word whose next bank is the window's first bank. One jump at most falls in a readout, because the ring holds 640 words outside the window and the writer completes a word at most every second cycle. The script keeps every reachable state cycle by cycle, for each of the three first banks, until beat 192 is taken in every one of them, and gives up with FAIL after 2,000 cycles.

Figures
-------

``make readout-bound`` in the commit that adds this record, 34 s:

.. list-table::
   :header-rows: 1

   * - samples
     - least
     - greatest
   * - a pair in every cycle (``--every``)
     - 485 cycles
     - 490 cycles
   * - any adc_valid
     - 482 cycles
     - 579 cycles

The interface gives the two greatest figures as bounds and the least of all, 482 cycles, as the floor.

Agreement with the RTL
----------------------

The model was compared with a Verilator simulation of rtl/trace_buffer.sv and rtl/readout.sv (with rtl/sram_256x64.sv, the collar, the project's macro model and a behavioural model of the clock gate cell) on 600 windows over two seeds: 200 with a pair in every cycle and 400 with adc_valid high in 5 to 95% of the cycles at random, each after a random stretch of recording and with the window placed at random ahead of the writer. For each window the model was fed the same pair pattern, start state and jump cycle, and took beat 192 on the same edge as the RTL in all 600. The simulated windows took 485 to 490 cycles with a pair in every cycle and 483 to 523 cycles otherwise. That bench and its comparison were run outside the repository for this record and are not committed, so the model is not compared with the RTL again when either changes; this is listed under Open in the README.

The figures measured before are inside the bounds: 488 cycles with samples in every cycle and 495 to 508 at half rate in runs/26-rtl-mends. With the jump left out (``python3 scripts/readout_bound.py --every --no-jump``), the model gives 486 to 488 cycles with a pair in every cycle, by the phase of the writer against the window's first bank.

CI trial
--------

``bash .ci/run`` with an empty HOME and only the system's PATH on a clean clone of 6be6163 passed in 2,418 s, coverage included; it installed three Debian packages on this machine first.

What was not done
-----------------

- The bench's readout run reports each window's time and does not check it against the bounds.
- No layout run and no sign-off were made for this record; the layout figures of main stay those of runs/26-rtl-mends.

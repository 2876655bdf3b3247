Mutants and the testbench
=========================

The first mutant run (``signoff run signoff/kiewa_trg.toml --only mutants``) met both bars, with five survivors. Each survivor was applied by hand to a scratch copy of the RTL and run through all 12 bench runs.

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - outcome
   * - reset synchronizer first stage of the AXI-side core reset stuck at 1
     - the configuration reset releases one axi_aclk edge early, so the AXI readies can rise before the second edge after reset
     - killed: a new bench check holds the readies low until that edge, and four runs (thru, readout, resets, descriptors) now fail with the mutant
   * - SCORE bit of the last row's control skew stuck at 1
     - intermediate sums load the score register in other layers' drains, and the score layer overwrites them before done
     - not visible at the ports
   * - MBIST collar write enable of one trace macro stuck at 1
     - each March read also writes the value being read
     - not visible with the project's macro model, which returns the old data on a write
   * - the sequencer's refusal flag follows NUM_LAYERS in every idle cycle
     - the flag is read only after start, where both versions agree
     - not visible at the ports
   * - an extra chip enable on one trace macro while another polarization is read
     - a read whose data no output selects
     - not visible at the ports (power only)

A CI trial of commit 32c19d8 then gave ``PASS mutants 2 of 2`` with the four survivors that are not visible at the ports. The reasoning for those four rests on reading the RTL and on simulation of the existing stimuli, not on a proof.

The testbench also found two RTL faults before the mutant run, both fixed at commit 0a5b3af: a refused classification left its error flag standing, so the next window was released as refused, and the trigger word took COUNT_BUSY at readout instead of at the candidate.

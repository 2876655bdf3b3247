SYNTH_VERSION  = $(shell gatesyn --version 2>&1 | head -1)
LAYOUT_VERSION = $(shell laypnr --version 2>&1 | head -1)

SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_EFFORT  ?= high
export SYNTH_EFFORT

# synthesis: reads RTL_FILES, SYNTH_SDC and the libraries from the environment
run_synth  = gatesyn $(SYNTH_SCRIPT)

# layout: one OpenROAD Tcl script a stage, pinned to NUM_CORES threads
run_layout = laypnr -threads $(NUM_CORES) -no_init -no_splash -exit

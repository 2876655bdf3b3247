# Four-state simulation. The Makefile runs the control-output check through this function.
SIM_VERSION = $(shell poppy --version 2>&1 | head -1)

# four_state(top, sources and plusargs): compiles and runs at once, exit 1 on $error or $fatal
four_state = poppy sim --seed 1 --threads 4 --build-threads 4 --cache $(RESULTS_DIR)/four_state --top $(1) $(2)

# Verilator-compatible builds of the testbench with the project's own checks bound into it
bench_build = poppy verilate

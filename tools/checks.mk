# Tool commands of the project's own checks of the routed design

# Parasitics, flat timing and clock figures, each a Tcl script of OpenROAD
# commands on at most two threads
CHECK_PNR_RUN = $(PNR) -exit -no_init -no_splash -threads 2

# Scan shift of a gate netlist, which compiles and runs the files appended in
# four states from the generated bench
SCAN_SHIFT_SIM = $(SIM) sim --threads 2 --build-threads 2 --top scan_shift_harness

# Four-state run of the RTL from its reset
RESET_OUTPUTS_SIM = $(SIM) sim --threads 2 --build-threads 2 --top reset_outputs_tb --seed 1

# Self-test of the reference model
MODEL_TEST_SIM = $(SIM) sim --threads 2 --build-threads 2 --top brc_model_test

# The bench with the internal assertions bound into the RTL, in four states
BENCH_ASSERTIONS_SIM = $(SIM) sim --threads 2 --build-threads 2 --top brc_tb --seed 1

# Worst paths by class at a speed grade's period, on four threads
GRADE_PATHS_PNR_RUN = $(PNR) -exit -no_init -no_splash -threads 4

# The timer's notes that a block's Liberty view cannot model two of its pins
# switching together, or gates inside it held by a tied pin. A timing of the
# top with the lanes as views passes them by when every pin they name is a
# view's pin.
TIMING_VIEW_NOTES := STA-3792 STA-3793

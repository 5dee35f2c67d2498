# CHECK SIMULATIONS
CHECK_THREADS ?= 4

# Four-state RTL run of the file list $(1) with top $(2) and plusargs $(3).
# The RTL assertions are dropped here because they see X in the first cycles
# of reset, before the reset pipeline has reached their flops. The bench runs
# them.
check_sim_rtl = $(SIM) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --no-assert +incdir+checks --seed 1 -f $(1) --top $(2) $(3)

# Gate-level run with the kit's cell models and their specify blocks off.
check_sim_gates = $(SIM) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify --seed 1 -f $(1) --top $(2) $(3)

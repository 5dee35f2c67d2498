PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 4

# SYNTHESIS
SYNTH = SYNTH_THREADS=$(FLOW_THREADS) gatesyn tools/synth.tcl

# PLACE AND ROUTE
# The thread count is pinned because results repeat exactly only at a fixed count.
# Every stage sources the tool's own settings after it reads the database.
PNR_SETTINGS = tools/pnr_settings.tcl
PNR = FLOW_SETTINGS=$(PNR_SETTINGS) laypnr -threads $(FLOW_THREADS) -no_splash -exit

# The slice's clock tree, routing and finish run on eight threads, pinned
# for the same reason.
BACKEND_THREADS ?= 8
PNR_BACKEND = FLOW_SETTINGS=$(PNR_SETTINGS) laypnr -threads $(BACKEND_THREADS) -no_splash -exit

# SIMULATION
SIM = poppy sim
SIM_VERILATE = poppy verilate
include tools/checks_sim.mk

# EQUIVALENCE
EQUIV = eqcheck --config

include tools/equiv.mk

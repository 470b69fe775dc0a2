# GATE-LEVEL SIMULATION
SIM_EXE ?= poppy
# Four states, zero delay
GATE_SIM_THREADS ?= 4
GATE_SIM_RUN = $(SIM_EXE) sim -nospecify --threads $(GATE_SIM_THREADS) --build-threads $(GATE_SIM_THREADS)
GATE_SIM_FILES = -f
GATE_SIM_TOP = --top
# Cell states from 0 or 1
GATE_SIM_FROM_ZEROS = -initreg 0
GATE_SIM_FROM_ONES = -initreg 1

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

# Timed, with SDF and the cells' timing checks. Negative limits act, because
# the kit's flops have negative hold and their models take delayed pins. The
# wires from the last cells to the output ports land only with -sdf_port_wires.
# GATE_SIM_NEGATIVE_LIMITS= clamps them to zero instead, which is stricter.
GATE_SIM_NEGATIVE_LIMITS ?= +neg_tchk
GATE_SIM_TIMED_RUN = $(SIM_EXE) sim $(GATE_SIM_NEGATIVE_LIMITS) -sdf_port_wires --threads $(GATE_SIM_THREADS) --build-threads $(GATE_SIM_THREADS)
# $(call gate_sim_sdf,min|max,scope,file)
gate_sim_sdf = -sdf $(1):$(2)=$(3)
# $(call gate_sim_timing_report,file): every violation, one row each
gate_sim_timing_report = -tchk_report $(1)

# RTL SIMULATION
# The bench on the RTL in four states, for runs that the sign-off bench does
# not make (another size of the design)
RTL_SIM_RUN = $(SIM_EXE) sim --threads $(GATE_SIM_THREADS) --build-threads $(GATE_SIM_THREADS)

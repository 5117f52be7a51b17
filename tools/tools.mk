# SIMULATION
SIM := poppy sim
SIM_VERILATE := poppy verilate
SIM_SEED ?= 1

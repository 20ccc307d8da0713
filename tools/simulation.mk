# Simulator command of the own checks: $(call simulate,FILE LIST,TOP)
SIM_THREADS ?= 4
simulate = $(SIM) sim -f $(1) --top $(2) --threads $(SIM_THREADS) --seed 1

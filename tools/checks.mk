include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk

SIM_THREADS ?= 4
SIM_ARGS ?=

.PHONY: simulate

# one four-state run of the simulator from X, without delays
# the netlists' cells come from models written from Liberty, which have no
# specify blocks, so -nospecify changes nothing for them
simulate:
	$(POPPY) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  -nospecify --timescale 1ns/1ps $(SIM_ARGS) > $(SIM_LOG) 2>&1

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(PROJECT_DIR)/build

include $(PROJECT_DIR)/flow/flow.mk

.PHONY: all bench unit model ci-flow early signoff-function signoff checks checks-scan checks-reset checks-timing checks-formal views-test

all: channel-place

# testbench on the RTL, the way the sign-off command runs it
bench:
	tests/run_bench.sh

# unit testbenches with their lint, outside CI
# every bench runs even after a failure, and any failure fails the target
unit:
	status=0; \
	$(MAKE) -k -f tests/unit/top/Makefile all three_cycle_spacing || status=1; \
	$(MAKE) -k -f tests/unit/channel/channel.mk unit || status=1; \
	$(MAKE) -k -f tests/unit/queue_engine/Makefile all || status=1; \
	exit $$status

# protocol models, outside CI
model:
	$(MAKE) -C model

# sign-off checks that need only the sources
signoff-function:
	signoff run signoff/channel.toml --only lock,design,bench
	signoff run signoff/celestite.toml --only lock,design,bench

include $(PROJECT_DIR)/flow/celestite/celestite.mk

# pictures of the placement for the documents, from the final DEF: cells
# coloured by unit, macros and partitions grey, the partition's lane regions
# outlined; the power grid and the fill are left out
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef) \
  $(CHANNEL_RESULTS)/channel.lef

doc/images/channel_final.png: $(CHANNEL_RESULTS)/6_final.def scripts/placement_picture.py
	klayout -zz -r scripts/placement_picture.py -rd def=$< -rd lefs="$(PICTURE_LEFS)" -rd png=$@ -rd width=700 -rd regions=1
	rm -f $@.oas

doc/images/celestite_final.png: $(CELESTITE_RESULTS)/6_final.def scripts/placement_picture.py
	klayout -zz -r scripts/placement_picture.py -rd def=$< -rd lefs="$(PICTURE_LEFS)" -rd png=$@ -rd width=900 \
	  -rd expand=u_queue_engine
	rm -f $@.oas

pictures: doc/images/channel_final.png doc/images/celestite_final.png

# the project's own checks of the final netlists and layouts: scan shift
# through every chain, the four-state reset check, and flat timing, clock
# and lane reports across the hierarchy
CHANNEL_FINAL_NETLIST = $(CHANNEL_RESULTS)/6_final.v
CELESTITE_FINAL_NETLIST = $(CELESTITE_RESULTS)/6_final.v
CHANNEL_CHAIN_LENGTH = 1060:1080
CELESTITE_CHAIN_LENGTH = 1061:1081
CELESTITE_OWN_CHAIN_LENGTH = 32-35=5600:5850
CHANNEL_CHAINS = 4
CELESTITE_CHAINS = 36
CHECKS_DIR ?= $(BUILD_DIR)/checks

checks: checks-scan checks-reset checks-timing checks-formal

checks-scan: $(CHANNEL_FINAL_NETLIST) $(CELESTITE_FINAL_NETLIST)
	python3 scripts/scan_shift.py --level channel --netlist $(CHANNEL_FINAL_NETLIST) --chains $(CHANNEL_CHAINS) \
	  --length $(CHANNEL_CHAIN_LENGTH) --out $(CHECKS_DIR)/scan/channel
	python3 scripts/scan_shift.py --level celestite --netlist $(CELESTITE_FINAL_NETLIST) --partition $(CHANNEL_FINAL_NETLIST) \
	  --chains $(CELESTITE_CHAINS) --length $(CELESTITE_CHAIN_LENGTH) --length $(CELESTITE_OWN_CHAIN_LENGTH) \
	  --out $(CHECKS_DIR)/scan/celestite

checks-reset: $(CHANNEL_FINAL_NETLIST) $(CELESTITE_FINAL_NETLIST)
	python3 scripts/reset_xcheck.py --level channel --netlist $(CHANNEL_FINAL_NETLIST) --out $(CHECKS_DIR)/reset/channel
	python3 scripts/reset_xcheck.py --level celestite --rtl --out $(CHECKS_DIR)/reset/celestite_rtl
	python3 scripts/reset_xcheck.py --level celestite --netlist $(CELESTITE_FINAL_NETLIST) --partition $(CHANNEL_FINAL_NETLIST) \
	  --out $(CHECKS_DIR)/reset/celestite

checks-timing:
	$(MAKE) -k -f tools/checks_sta.mk sta-checks

# proof of the reset synchronizer's bypass in test_mode, on which the shift
# constraints' exception on the synchronizer stages rests
checks-formal:
	tests/formal/run.sh $(CHECKS_DIR)/formal

# the top's LEF and Liberty in a wrapper, timed against the flat top at SS
# and FF with the same port budgets; a test of the views, table in runs/views.rst
views-test:
	$(MAKE) -f tools/checks_sta.mk sta-views-test

# every level from a clean checkout to GDS and its views, the sign-off
# command on each, and the project's own checks; SIGNOFF_ARGS=--record
# renews runs/signoff.csv from a release build
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) channel-final
	$(MAKE) channel-views
	$(MAKE) celestite-final
	signoff run signoff/channel.toml $(SIGNOFF_ARGS)
	signoff run signoff/celestite.toml $(SIGNOFF_ARGS)
	$(MAKE) checks

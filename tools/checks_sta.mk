ifndef CHECKS_STA_MK_INCLUDED
CHECKS_STA_MK_INCLUDED := 1

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/tools.mk

PROJECT_DIR ?= $(abspath $(TOOLS_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build
export FLOW_HOME ?= /opt/orfs/flow

STA_DIR ?= $(BUILD_DIR)/stachecks
STA_SCRIPTS = $(PROJECT_DIR)/scripts
STA_CHANNEL_RESULTS ?= $(BUILD_DIR)/channel/results/asap7/channel/base
STA_TOP_RESULTS ?= $(BUILD_DIR)/celestite/results/asap7/celestite/base
STA_CORNERS = slow fast
STA_MODES = func shift

# the routed top; a placed stage (STA_TOP_STAGE=3_place) only when the
# caller names it, timed with estimated wires. The platform gives one set of
# wire RC, so that estimate serves both corners.
STA_TOP_STAGE ?= 6_final
STA_RUN ?= partition 6_final, top $(STA_TOP_STAGE)$(if $(filter 6_final,$(STA_TOP_STAGE)),, with estimated parasitics at both corners)

# sign-off's own extraction of a routed level, from a run of the sign-off
# command on exactly this DEF, else the flow's SPEF
# $(call sta_spef,results folder,SS or FF)
sta_spef = $(or $(shell sum=$$(sha256sum $(1)/6_final.def 2>/dev/null | cut -d' ' -f1); [ -n "$$sum" ] && \
  for dir in $(BUILD_DIR)/signoff/*/; do \
    [ -f $${dir}parasitics/$(2).spef ] && grep -qs "$$sum" $${dir}report.json && { echo $${dir}parasitics/$(2).spef; break; }; \
  done),$(1)/6_final.spef)
sta_corner_tag = $(if $(filter fast,$(1)),FF,SS)

STA_CHANNEL_NETLIST = $(STA_CHANNEL_RESULTS)/6_final.v
STA_CHANNEL_SPEF_slow = $(call sta_spef,$(STA_CHANNEL_RESULTS),SS)
STA_CHANNEL_SPEF_fast = $(call sta_spef,$(STA_CHANNEL_RESULTS),FF)

ifeq ($(STA_TOP_STAGE),6_final)
STA_TOP_NETLIST = $(STA_TOP_RESULTS)/6_final.v
STA_TOP_SPEF_slow = $(call sta_spef,$(STA_TOP_RESULTS),SS)
STA_TOP_SPEF_fast = $(call sta_spef,$(STA_TOP_RESULTS),FF)
else
STA_TOP_NETLIST = $(STA_DIR)/celestite_$(STA_TOP_STAGE).v
STA_TOP_SPEF_slow = $(STA_DIR)/celestite_$(STA_TOP_STAGE).spef
STA_TOP_SPEF_fast = $(STA_TOP_SPEF_slow)
endif

# one session of the layout tool on a script of scripts/
STA_SESSION = $(PNR_RUN)

# netlist and estimated parasitics of the unfinished top
$(STA_DIR)/celestite_%.v $(STA_DIR)/celestite_%.spef: $(STA_TOP_RESULTS)/%.odb $(STA_SCRIPTS)/estimate_parasitics.tcl
	mkdir -p $(STA_DIR)
	STA_CORNER=slow STA_DATABASE=$< STA_NETLIST=$(STA_DIR)/celestite_$*.v STA_SPEF=$(STA_DIR)/celestite_$*.spef \
	  $(STA_SESSION) $(STA_SCRIPTS)/estimate_parasitics.tcl > $(STA_DIR)/celestite_$*_estimate.log 2>&1 || \
	  { tail -n 5 $(STA_DIR)/celestite_$*_estimate.log; exit 1; }

# the constraints of every session; the cases that must fail give a copy
# with one fault
STA_CONSTRAINTS ?= $(PROJECT_DIR)/constraints

# $(call sta_partition,script,corner,mode,rows file)
sta_partition = STA_CORNER=$(2) STA_MODE=$(3) STA_TOP=channel STA_NETLIST=$(STA_CHANNEL_NETLIST) \
  STA_SPEF=$(STA_CHANNEL_SPEF_$(2)) STA_SDC=$(STA_CONSTRAINTS)/channel.$(3).sdc STA_RUN='$(STA_RUN)' STA_ROWS=$(4) \
  $(STA_SESSION) $(STA_SCRIPTS)/$(1).tcl > $(basename $(4)).log 2>&1; status=$$?; tail -n 1 $(basename $(4)).log
# $(call sta_views,script,corner,mode,rows file)
sta_views = STA_CORNER=$(2) STA_MODE=$(3) STA_TOP=celestite STA_NETLIST=$(STA_TOP_NETLIST) STA_SPEF=$(STA_TOP_SPEF_$(2)) \
  STA_BLOCK_LIB=$(STA_CHANNEL_RESULTS)/channel_$(2).lib STA_SDC=$(STA_CONSTRAINTS)/celestite.$(3).sdc \
  STA_RUN='$(STA_RUN)' STA_ROWS=$(4) \
  $(STA_SESSION) $(STA_SCRIPTS)/$(1).tcl > $(basename $(4)).log 2>&1; status=$$?; tail -n 1 $(basename $(4)).log
# $(call sta_flat,script,corner,mode,rows file)
sta_flat = STA_CORNER=$(2) STA_MODE=$(3) STA_TOP=celestite STA_NETLIST=$(STA_TOP_NETLIST) STA_SPEF=$(STA_TOP_SPEF_$(2)) \
  STA_BLOCK_NETLIST=$(STA_CHANNEL_NETLIST) STA_BLOCK_SPEF=$(STA_CHANNEL_SPEF_$(2)) \
  STA_SDC=$(STA_CONSTRAINTS)/celestite.$(3).sdc STA_BLOCK_SDC=$(STA_CONSTRAINTS)/celestite.partitions.$(3).sdc \
  STA_RUN='$(STA_RUN)' STA_ROWS=$(4) \
  $(STA_SESSION) $(STA_SCRIPTS)/$(1).tcl > $(basename $(4)).log 2>&1; status=$$?; tail -n 1 $(basename $(4)).log

# a table of runs/ from the rows of every session; each session runs even
# when an earlier one failed, and the target fails after the table is made
# $(call sta_table,kind,rows files,table)
sta_table = tclsh $(STA_SCRIPTS)/sta_tables.tcl $(1) $(3) $(2)

# tables of runs/
STA_FLAT_TABLE ?= $(PROJECT_DIR)/runs/flat_timing.rst
STA_CLOCKS_TABLE ?= $(PROJECT_DIR)/runs/clocks.rst
STA_LANES_TABLE ?= $(PROJECT_DIR)/runs/lanes.rst

.PHONY: sta-checks sta-flat sta-clocks sta-lanes

sta-checks: sta-flat sta-clocks sta-lanes

# the routed top's netlist and parasitics must be there; a placed stage is
# estimated first
STA_TOP_INPUTS = $(if $(filter 6_final,$(STA_TOP_STAGE)),sta-routed-top,$(STA_TOP_NETLIST))

.PHONY: sta-routed-top
sta-routed-top:
	@for file in $(STA_TOP_NETLIST) $(STA_TOP_SPEF_slow) $(STA_TOP_SPEF_fast); do \
	  [ -f $$file ] || { echo "sta: FAIL, the top is not routed, no $$file (STA_TOP_STAGE=3_place times the placement)"; exit 1; }; \
	done

# $(call sta_step,session,script,corner,mode,rows file)
sta_step = $(call $(1),$(2),$(3),$(4),$(5)); failed=$$((failed | status));

sta-flat: $(STA_TOP_INPUTS)
	@mkdir -p $(STA_DIR); rm -f $(STA_DIR)/flat_*.rows; failed=0; \
	$(foreach corner,$(STA_CORNERS),$(foreach mode,$(STA_MODES),\
	  $(call sta_step,sta_partition,flat_timing,$(corner),$(mode),$(STA_DIR)/flat_partition_$(mode)_$(corner).rows) \
	  $(call sta_step,sta_views,flat_timing,$(corner),$(mode),$(STA_DIR)/flat_views_$(mode)_$(corner).rows) \
	  $(call sta_step,sta_flat,flat_timing,$(corner),$(mode),$(STA_DIR)/flat_top_$(mode)_$(corner).rows))) \
	$(call sta_table,flat,$(STA_DIR)/flat_*.rows,$(STA_FLAT_TABLE)) || failed=1; \
	exit $$failed

# the fast corner's port check scales the outside clock from the slow rows
export STA_PORT_REFERENCE = $(STA_DIR)/clocks_top_slow.rows

sta-clocks: $(STA_TOP_INPUTS)
	@mkdir -p $(STA_DIR); rm -f $(STA_DIR)/clocks_*.rows; failed=0; \
	$(foreach corner,$(STA_CORNERS),\
	  $(call sta_step,sta_partition,clock_report,$(corner),func,$(STA_DIR)/clocks_partition_$(corner).rows) \
	  $(call sta_step,sta_flat,clock_report,$(corner),func,$(STA_DIR)/clocks_top_$(corner).rows)) \
	$(call sta_table,clocks,$(STA_DIR)/clocks_*.rows,$(STA_CLOCKS_TABLE)) || failed=1; \
	exit $$failed

sta-lanes: $(STA_TOP_INPUTS)
	@mkdir -p $(STA_DIR); rm -f $(STA_DIR)/lanes_*.rows; failed=0; \
	$(foreach corner,$(STA_CORNERS),\
	  $(call sta_step,sta_partition,lane_report,$(corner),func,$(STA_DIR)/lanes_partition_$(corner).rows) \
	  $(call sta_step,sta_flat,lane_report,$(corner),func,$(STA_DIR)/lanes_top_$(corner).rows)) \
	$(call sta_table,lanes,$(STA_DIR)/lanes_*.rows,$(STA_LANES_TABLE)) || failed=1; \
	exit $$failed

# the top's hand-off views in a wrapper against the flat top, with the same
# port budgets, in each mode with the model of that mode. At each corner the
# flat session runs first, and its mean insertion of clk_core and pclk (of
# scan_clk in shift) is the outside trees' latency in the others.
# The views are those of make handoff, written from the sign-off extraction
# that the flat sessions read. The flat top is timed a second time with the
# layout's own parasitics, to show what the extraction alone moves.
STA_VIEWS_DIR ?= $(STA_DIR)/views
STA_VIEWS_WRAPPER = $(STA_VIEWS_DIR)/celestite_wrapper.v
STA_VIEWS_TABLE ?= $(PROJECT_DIR)/runs/views.rst
STA_VIEW_LEF ?= $(BUILD_DIR)/handoff/celestite/celestite.lef
# one timing model a corner for each mode
STA_VIEW_LIB_DIR_func ?= $(BUILD_DIR)/handoff/celestite
STA_VIEW_LIB_DIR_shift ?= $(BUILD_DIR)/handoff/celestite/shift

# $(call sta_wrapped,script,corner,mode,rows file)
sta_wrapped = STA_CORNER=$(2) STA_MODE=$(3) STA_WRAPPER=$(STA_VIEWS_WRAPPER) STA_VIEW_LEF=$(STA_VIEW_LEF) \
  STA_VIEW_LIB=$(STA_VIEW_LIB_DIR_$(3))/celestite_$(2).lib STA_SDC=$(STA_CONSTRAINTS)/celestite.$(3).sdc \
  STA_VIEWS_LATENCY=$(STA_VIEWS_DIR)/views_flat_$(3)_$(2).rows STA_RUN='$(STA_RUN)' STA_ROWS=$(4) \
  $(STA_SESSION) $(STA_SCRIPTS)/$(1).tcl > $(basename $(4)).log 2>&1; status=$$?; tail -n 1 $(basename $(4)).log

# $(call sta_flat_layout,script,corner,mode,rows file)
sta_flat_layout = STA_VIEWS_TOP_SPEF=$(STA_TOP_RESULTS)/6_final.spef STA_VIEWS_BLOCK_SPEF=$(STA_CHANNEL_RESULTS)/6_final.spef \
  STA_VIEWS_LATENCY=$(STA_VIEWS_DIR)/views_flat_$(3)_$(2).rows $(call sta_flat,$(1),$(2),$(3),$(4))

.PHONY: sta-views-test

sta-views-test: $(filter sta-routed-top,$(STA_TOP_INPUTS))
	@[ "$(STA_TOP_STAGE)" = 6_final ] || { echo "views_test: FAIL, the top is not routed"; exit 1; }; \
	mkdir -p $(STA_VIEWS_DIR); rm -f $(STA_VIEWS_DIR)/views_*.rows $(STA_VIEWS_DIR)/views_*.log; failed=0; \
	tclsh $(STA_SCRIPTS)/views_wrapper.tcl $(STA_TOP_NETLIST) $(STA_VIEWS_WRAPPER) || exit 1; \
	$(foreach corner,$(STA_CORNERS),$(foreach mode,$(STA_MODES),\
	  $(call sta_step,sta_flat,views_test,$(corner),$(mode),$(STA_VIEWS_DIR)/views_flat_$(mode)_$(corner).rows) \
	  $(call sta_step,sta_flat_layout,views_test,$(corner),$(mode),$(STA_VIEWS_DIR)/views_layout_$(mode)_$(corner).rows) \
	  $(call sta_step,sta_wrapped,views_test,$(corner),$(mode),$(STA_VIEWS_DIR)/views_wrapper_$(mode)_$(corner).rows))) \
	tclsh $(STA_SCRIPTS)/views_table.tcl $(STA_VIEWS_TABLE) $(STA_VIEWS_DIR)/views_*.rows || failed=1; \
	exit $$failed

# one session alone, for the cases that must fail
# make -f tools/checks_sta.mk sta-session STA_SCRIPT=lane_report STA_LEVEL=partition|views|flat|wrapped STA_SESSION_ROWS=FILE
STA_SCRIPT ?= flat_timing
STA_LEVEL ?= partition
STA_SESSION_CORNER ?= slow
STA_SESSION_MODE ?= func
STA_SESSION_ROWS ?= $(STA_DIR)/session/$(STA_SCRIPT).rows

.PHONY: sta-session
sta-session: $(if $(filter partition,$(STA_LEVEL)),,$(STA_TOP_INPUTS))
	@mkdir -p $(dir $(STA_SESSION_ROWS)); \
	$(call sta_$(STA_LEVEL),$(STA_SCRIPT),$(STA_SESSION_CORNER),$(STA_SESSION_MODE),$(STA_SESSION_ROWS)); exit $$status

endif

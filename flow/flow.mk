FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
include $(PROJECT_DIR)/tools/tools.mk

BUILD_DIR ?= $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# the platform's barred cells, and DFFHQx4, which has no scan twin; the
# platform sets this list itself, so it is given on the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# threshold flavours, as the layout takes them
SYNTH_VT := $(shell sed -n 's/^export ASAP7_USE_VT = //p' $(FLOW_DIR)/common/asap7.mk)

# a level's stages, as the stock flow names them
orfs_results = $(1)/results/asap7/$(2)/base
orfs_reports = $(1)/reports/asap7/$(2)/base
orfs_run = $(PNR_MAKE) DESIGN_CONFIG=$(FLOW_DIR)/$(2)/config.mk WORK_HOME=$(1) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(call orfs_results,$(1),$(2))/1_2_yosys.v -o $(call orfs_results,$(1),$(2))/1_2_yosys.sdc

.PHONY: channel-synth channel-floorplan channel-gpl channel-place channel-equiv channel-views-placed channel-views \
  channel-cts channel-grt channel-route channel-final celestite-synth

# channel: synthesis
CHANNEL_RTL ?= $(PROJECT_DIR)/rtl/celestite_pkg.sv \
  $(filter-out %/sram_64x64.sv %/sram_128x64.sv,$(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
  $(wildcard $(PROJECT_DIR)/rtl/channel/*_pkg.sv) \
  $(filter-out %_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/channel/*.sv))
CHANNEL_SDC = $(PROJECT_DIR)/constraints/channel.func.sdc
CHANNEL_WORK ?= $(BUILD_DIR)/channel
CHANNEL_SYNTH = $(CHANNEL_WORK)/synth
CHANNEL_RESULTS = $(call orfs_results,$(CHANNEL_WORK),channel)
CHANNEL_REPORTS = $(call orfs_reports,$(CHANNEL_WORK),channel)
CHANNEL_FLOW = $(call orfs_run,$(CHANNEL_WORK),channel)

# the rqk side of a read lane must have no clock gate, so the lanes get none
CHANNEL_UNGATED = u_rd_lane0 u_rd_lane1

channel-synth: $(CHANNEL_SYNTH)/channel.v

$(CHANNEL_SYNTH)/channel.v: $(CHANNEL_RTL) $(CHANNEL_SDC) $(TOOLS_DIR)/synth.tcl
	$(call synthesize,channel,$(CHANNEL_SDC),$(CHANNEL_SYNTH),$(CHANNEL_RTL),,,$(CHANNEL_UNGATED),wck0 wck1)

# cells of the partition by unit, from a synthesis that keeps the modules
CHANNEL_UNITS = $(CHANNEL_WORK)/units

.PHONY: channel-unit-counts

$(CHANNEL_UNITS)/channel.v: SYNTH_HIERARCHY = units
$(CHANNEL_UNITS)/channel.v: $(CHANNEL_RTL) $(CHANNEL_SDC) $(TOOLS_DIR)/synth.tcl
	$(call synthesize,channel,$(CHANNEL_SDC),$(CHANNEL_UNITS),$(CHANNEL_RTL),,,$(CHANNEL_UNGATED),wck0 wck1)

channel-unit-counts: $(CHANNEL_UNITS)/channel.v $(CHANNEL_SYNTH)/channel.v $(PROJECT_DIR)/scripts/unit_counts.py
	$(PYTHON) $(PROJECT_DIR)/scripts/unit_counts.py --top channel --netlist $(CHANNEL_UNITS)/channel.v \
	  --flat $(CHANNEL_SYNTH)/channel.v --out $(CHANNEL_UNITS)/unit_counts.rst
	cat $(CHANNEL_UNITS)/unit_counts.rst

# a new netlist or new constraints start the layout again
# the layout's constraints leave scan_en and test_mode free, so that repair
# also fixes the shift paths, which sign-off then times in their own mode
$(CHANNEL_RESULTS)/1_2_yosys.v: $(CHANNEL_SYNTH)/channel.v $(CHANNEL_SDC)
	mkdir -p $(CHANNEL_RESULTS)
	rm -f $(CHANNEL_RESULTS)/[1-6]_*
	sed -e '/^set_case_analysis/d' $(CHANNEL_SDC) > $(CHANNEL_RESULTS)/1_2_yosys.sdc
	cp $< $@

# channel: floorplan, pins, scan flops, lane regions, power grid
CHANNEL_FLOORPLAN_INPUTS = $(FLOW_DIR)/channel/config.mk $(FLOW_DIR)/common/asap7.mk \
  $(addprefix $(FLOW_DIR)/common/,scan_rules.tcl scan_swap.tcl pin_rows.tcl) \
  $(addprefix $(FLOW_DIR)/channel/,pins.tcl post_floorplan.tcl lane_regions.tcl pdn.tcl)

channel-floorplan: $(CHANNEL_RESULTS)/2_floorplan.odb

$(CHANNEL_RESULTS)/2_floorplan.odb: $(CHANNEL_RESULTS)/1_2_yosys.v $(CHANNEL_FLOORPLAN_INPUTS)
	rm -f $(CHANNEL_RESULTS)/2_* $(CHANNEL_RESULTS)/3_*
	$(CHANNEL_FLOW) floorplan

# channel: placement
$(CHANNEL_RESULTS)/3_3_place_gp.odb: $(CHANNEL_RESULTS)/2_floorplan.odb $(FLOW_DIR)/common/scan_stitch.tcl
	rm -f $(CHANNEL_RESULTS)/3_*
	$(CHANNEL_FLOW) 3_3_place_gp

$(CHANNEL_RESULTS)/3_place.odb: $(CHANNEL_RESULTS)/3_3_place_gp.odb
	$(CHANNEL_FLOW) place

# channel: checks of a placed stage, and the timing after placement
define channel_checks
for mode in func shift; do \
  $(CHANNEL_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/check_constraints.tcl RUN_LOG_NAME_STEM=$(1)_constraints_$$mode \
    CHECK_DB=$(1).odb CHECK_SDC=$(PROJECT_DIR)/constraints/channel.$$mode.sdc || exit 1; \
done
$(CHANNEL_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/export_def.tcl RUN_LOG_NAME_STEM=$(1)_def CHECK_DB=$(1).odb
$(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --level channel --def $(CHANNEL_RESULTS)/$(1).def \
  --config $(FLOW_DIR)/channel/config.mk --platform $(FLOW_HOME)/platforms/asap7 --stitched
endef

channel-gpl: $(CHANNEL_RESULTS)/3_3_place_gp.odb
	$(call channel_checks,3_3_place_gp)

channel-place: $(CHANNEL_RESULTS)/3_place.odb $(CHANNEL_REPORTS)/3_place_timing.txt
	$(call channel_checks,3_place)

$(CHANNEL_REPORTS)/3_place_timing.txt: $(CHANNEL_RESULTS)/3_place.odb $(CHANNEL_SDC) $(FLOW_DIR)/common/report_timing.tcl
	$(CHANNEL_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/report_timing.tcl RUN_LOG_NAME_STEM=3_place_timing \
	  CHECK_DB=3_place.odb CHECK_SDC=$(CHANNEL_SDC) TIMING_REPORT=$@

# channel: timing of a stage in both modes at both corners, and the clock
# trees' insertion, spread and write lane skew at both corners
define channel_timing
for mode in func shift; do for corner in slow fast; do \
  $(CHANNEL_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/report_timing.tcl RUN_LOG_NAME_STEM=$(1)_timing_$${mode}_$$corner \
    CHECK_DB=$(1).odb CHECK_SDC=$(PROJECT_DIR)/constraints/channel.$$mode.sdc TIMING_CORNER=$$corner \
    TIMING_PROPAGATED=1 TIMING_SPEF=$(2) TIMING_REPORT=$(CHANNEL_REPORTS)/$(1)_timing_$${mode}_$$corner.txt || exit 1; \
done; done
for corner in slow fast; do \
  $(CHANNEL_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/report_clocks.tcl RUN_LOG_NAME_STEM=$(1)_clocks_$$corner \
    CHECK_DB=$(1).odb CHECK_SDC=$(CHANNEL_SDC) CLOCK_CORNER=$$corner CHECK_SPEF=$(2) \
    CLOCK_REPORT=$(CHANNEL_REPORTS)/$(1)_clocks_$$corner.txt || exit 1; \
done
head -n 3 $(CHANNEL_REPORTS)/$(1)_timing_*.txt
cat $(CHANNEL_REPORTS)/$(1)_clocks_*.txt
endef

# channel: clock trees, with setup and hold repaired behind them
$(CHANNEL_RESULTS)/4_cts.odb: $(CHANNEL_RESULTS)/3_place.odb $(addprefix $(FLOW_DIR)/,channel/pre_cts.tcl channel/post_cts.tcl \
  common/scan_reorder.tcl common/repair_after_cts.tcl)
	rm -f $(CHANNEL_RESULTS)/4_* $(CHANNEL_RESULTS)/5_* $(CHANNEL_RESULTS)/6_*
	$(CHANNEL_FLOW) cts

channel-cts: $(CHANNEL_RESULTS)/4_cts.odb
	$(call channel_timing,4_cts,)

# channel: global routing, where layouts are judged before detailed routing
$(CHANNEL_RESULTS)/5_1_grt.odb: $(CHANNEL_RESULTS)/4_cts.odb
	rm -f $(CHANNEL_RESULTS)/5_* $(CHANNEL_RESULTS)/6_*
	$(CHANNEL_FLOW) grt

channel-grt: $(CHANNEL_RESULTS)/5_1_grt.odb
	$(call channel_timing,5_1_grt,)

# channel: detailed routing and filler cells
$(CHANNEL_RESULTS)/5_route.odb: $(CHANNEL_RESULTS)/5_1_grt.odb
	rm -f $(CHANNEL_RESULTS)/5_2_* $(CHANNEL_RESULTS)/5_3_* $(CHANNEL_RESULTS)/5_route* $(CHANNEL_RESULTS)/6_*
	$(CHANNEL_FLOW) route

channel-route: $(CHANNEL_RESULTS)/5_route.odb

# channel: final database, extraction, DEF, netlist and GDS
$(CHANNEL_RESULTS)/6_final.odb: $(CHANNEL_RESULTS)/5_route.odb
	rm -f $(CHANNEL_RESULTS)/6_*
	$(CHANNEL_FLOW) finish

# the hold exception of the shift constraints is proved on the final layout
channel-final: $(CHANNEL_RESULTS)/6_final.odb
	$(call channel_timing,6_final,6_final.spef)
	$(CHANNEL_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_shift_exception.tcl RUN_LOG_NAME_STEM=6_final_shift_exception \
	  CHECK_DB=6_final.odb CHECK_SDC=$(PROJECT_DIR)/constraints/channel.shift.sdc

# channel: abstract and timing views for the top, one session a corner
# the views leave out the input drivers, which the model would otherwise
# count into every arc, and the test controls' case analysis, so that one
# view a corner carries the arcs of both modes
CHANNEL_VIEW_SDC = $(CHANNEL_RESULTS)/channel_views.sdc
CHANNEL_VIEW_CORNERS = slow typ fast

define channel_views
sed -e '/^set_driving_cell/d' -e '/^set_case_analysis/d' $(CHANNEL_SDC) > $(CHANNEL_VIEW_SDC)
for corner in $(CHANNEL_VIEW_CORNERS); do \
  $(CHANNEL_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/write_views.tcl RUN_LOG_NAME_STEM=$(1)_views_$$corner \
    VIEW_DB=$(1).odb VIEW_SPEF=$(2) VIEW_SDC=$(CHANNEL_VIEW_SDC) VIEW_CORNER=$$corner \
    VIEW_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) || exit 1; \
done
endef

channel-views-placed: $(CHANNEL_RESULTS)/3_place.odb
	$(call channel_views,3_place,)

# the LEF stands for the four views, which one recipe writes
channel-views: $(CHANNEL_RESULTS)/channel.lef

$(CHANNEL_RESULTS)/channel.lef: $(CHANNEL_RESULTS)/6_final.odb $(FLOW_DIR)/common/write_views.tcl
	$(call channel_views,6_final,6_final.spef)

# channel: the netlist of a saved stage against the RTL, with scan held off
# and the stitched scan outputs left out of both
EQUIV_STAGE ?= 3_3_place_gp

channel-equiv: $(CHANNEL_RESULTS)/$(EQUIV_STAGE).odb
	$(CHANNEL_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/export_netlist.tcl RUN_LOG_NAME_STEM=$(EQUIV_STAGE)_netlist CHECK_DB=$(EQUIV_STAGE).odb \
	  NETLIST_REMOVED_PORTS='scan_out*'
	$(call prove_equal,channel,$(realpath $(CHANNEL_WORK))/equiv,$(CHANNEL_RTL),$(CHANNEL_RESULTS)/$(EQUIV_STAGE)_compared.v,$(realpath $(CHANNEL_SYNTH))/hints,clk_core rqk0 rqk1,scan_en: 0,scan_out)

# top: synthesis, with the partition as a black box until its views exist
CELESTITE_RTL ?= $(PROJECT_DIR)/rtl/celestite_pkg.sv $(wildcard $(PROJECT_DIR)/rtl/common/*.sv) \
  $(wildcard $(PROJECT_DIR)/rtl/top/*.sv) $(wildcard $(PROJECT_DIR)/rtl/channel/channel.sv)
CELESTITE_SDC = $(PROJECT_DIR)/constraints/celestite.func.sdc
CELESTITE_WORK ?= $(BUILD_DIR)/celestite
CELESTITE_SYNTH = $(CELESTITE_WORK)/synth
CELESTITE_MACRO_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeregfile_128x64.lib fakeregfile_64x64.lib)
CELESTITE_FORWARDED = ch*_wck*

celestite-synth: $(CELESTITE_SYNTH)/celestite.v

$(CELESTITE_SYNTH)/celestite.v: $(CELESTITE_RTL) $(CELESTITE_SDC) $(TOOLS_DIR)/synth.tcl
	$(call synthesize,celestite,$(CELESTITE_SDC),$(CELESTITE_SYNTH),$(CELESTITE_RTL),$(CELESTITE_MACRO_LIBS),channel,,$(CELESTITE_FORWARDED))

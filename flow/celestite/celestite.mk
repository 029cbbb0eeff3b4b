ifndef FLOW_DIR
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../flow.mk)
endif

CELESTITE_RESULTS = $(call orfs_results,$(CELESTITE_WORK),celestite)
CELESTITE_REPORTS = $(call orfs_reports,$(CELESTITE_WORK),celestite)
CELESTITE_FLOW = $(call orfs_run,$(CELESTITE_WORK),celestite)
CELESTITE_BUMPS ?= $(FLOW_DIR)/celestite/bumps.toml

# the partition's abstract and timing views
export CHANNEL_LEF ?= $(CHANNEL_RESULTS)/channel.lef
export CHANNEL_SLOW_LIB ?= $(CHANNEL_RESULTS)/channel_slow.lib
export CHANNEL_FAST_LIB ?= $(CHANNEL_RESULTS)/channel_fast.lib

.PHONY: celestite-floorplan celestite-place celestite-floorplan-check celestite-bumps celestite-floorplan-checks celestite-cts celestite-grt \
  celestite-route celestite-final

# cells of the top by unit, from a synthesis that keeps the modules, beside
# the flat netlist that the layout takes
CELESTITE_UNITS = $(CELESTITE_WORK)/units

.PHONY: celestite-unit-counts

$(CELESTITE_UNITS)/celestite.v: SYNTH_HIERARCHY = units
$(CELESTITE_UNITS)/celestite.v: $(CELESTITE_RTL) $(CELESTITE_SDC) $(TOOLS_DIR)/synth.tcl
	$(call synthesize,celestite,$(CELESTITE_SDC),$(CELESTITE_UNITS),$(CELESTITE_RTL),$(CELESTITE_MACRO_LIBS),channel,,$(CELESTITE_FORWARDED))

celestite-unit-counts: $(CELESTITE_UNITS)/celestite.v $(CELESTITE_SYNTH)/celestite.v $(PROJECT_DIR)/scripts/unit_counts.py
	$(PYTHON) $(PROJECT_DIR)/scripts/unit_counts.py --top celestite --netlist $(CELESTITE_UNITS)/celestite.v \
	  --flat $(CELESTITE_SYNTH)/celestite.v --expand queue_engine --out $(CELESTITE_UNITS)/unit_counts.rst
	cat $(CELESTITE_UNITS)/unit_counts.rst

# a new netlist starts the layout again
$(CELESTITE_RESULTS)/1_2_yosys.v: $(CELESTITE_SYNTH)/celestite.v
	mkdir -p $(CELESTITE_RESULTS)
	rm -f $(CELESTITE_RESULTS)/[1-6]_*
	sed -e '/^set_case_analysis .*\(scan_en\|test_mode\)/d' $(CELESTITE_SDC) > $(CELESTITE_RESULTS)/1_2_yosys.sdc
	cp $< $@

# top: die, partitions, SRAMs and their pin channels, pins, scan flops and
# power grid
CELESTITE_FLOORPLAN_INPUTS = $(CHANNEL_LEF) $(FLOW_DIR)/common/asap7.mk $(FLOW_DIR)/common/scan_swap.tcl \
  $(addprefix $(FLOW_DIR)/celestite/,config.mk floorplan.tcl post_floorplan.tcl place_partitions.tcl \
    place_srams.tcl pins.tcl pdn.tcl bump_array.tcl)

celestite-floorplan: $(CELESTITE_RESULTS)/2_floorplan.odb

$(CELESTITE_RESULTS)/2_floorplan.odb: $(CELESTITE_RESULTS)/1_2_yosys.v $(CELESTITE_FLOORPLAN_INPUTS)
	rm -f $(CELESTITE_RESULTS)/2_* $(CELESTITE_RESULTS)/3_*
	$(CELESTITE_FLOW) floorplan

# top: placement, with the top's chains stitched after global placement
$(CELESTITE_RESULTS)/3_3_place_gp.odb: $(CELESTITE_RESULTS)/2_floorplan.odb $(FLOW_DIR)/celestite/scan_stitch.tcl
	rm -f $(CELESTITE_RESULTS)/3_*
	$(CELESTITE_FLOW) 3_3_place_gp

$(CELESTITE_RESULTS)/3_place.odb: $(CELESTITE_RESULTS)/3_3_place_gp.odb
	$(CELESTITE_FLOW) place

celestite-place: $(CELESTITE_RESULTS)/3_place.odb

# top: the floorplan and scan plan on the placed top, whose range of
# utilization was taken at this stage
celestite-floorplan-check: $(CELESTITE_RESULTS)/3_place.odb
	$(CELESTITE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/export_def.tcl RUN_LOG_NAME_STEM=3_place_def CHECK_DB=3_place.odb
	$(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --level celestite --def $(CELESTITE_RESULTS)/3_place.def \
	  --config $(FLOW_DIR)/celestite/config.mk --platform $(FLOW_HOME)/platforms/asap7 --lef $(CHANNEL_LEF) --stitched

# bump sites on the power grid, for sign-off's power.sources and the IR runs
celestite-bumps: $(CELESTITE_RESULTS)/2_floorplan.odb
	$(CELESTITE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/celestite/write_bumps.tcl RUN_LOG_NAME_STEM=2_bumps \
	  CHECK_DB=2_floorplan.odb BUMPS_FILE=$(CELESTITE_BUMPS)

# first-floorplan checks: macro positions and legality, nets across the
# strip, a global route over the reorder banks, the static IR drop before
# routing, and setup and hold after placement with ideal clocks
CELESTITE_BANKS = bank_w {u_rob.*bank_w} bank_e {u_rob.*bank_e}

celestite-floorplan-checks: $(CELESTITE_RESULTS)/3_place.odb
	$(CELESTITE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/celestite/write_bumps.tcl RUN_LOG_NAME_STEM=3_bumps \
	  CHECK_DB=2_floorplan.odb BUMPS_FILE=$(CELESTITE_REPORTS)/bumps.toml
	cmp $(CELESTITE_REPORTS)/bumps.toml $(CELESTITE_BUMPS) || \
	  { echo "$(CELESTITE_BUMPS) is not the grid's: make celestite-bumps"; exit 1; }
	$(CELESTITE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/celestite/report_floorplan.tcl RUN_LOG_NAME_STEM=3_macros \
	  CHECK_DB=2_floorplan.odb
	$(CELESTITE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/celestite/report_floorplan.tcl RUN_LOG_NAME_STEM=3_macros_placed \
	  CHECK_DB=3_place.odb
	$(CELESTITE_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/net_crossings.tcl RUN_LOG_NAME_STEM=3_crossings \
	  CROSSINGS_DB=$(CELESTITE_RESULTS)/3_place.odb
	$(CELESTITE_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/route_congestion.tcl RUN_LOG_NAME_STEM=3_congestion \
	  CONGESTION_DB=$(CELESTITE_RESULTS)/3_place.odb CONGESTION_REGIONS='$(CELESTITE_BANKS)'
	$(CELESTITE_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/early_ir.tcl RUN_LOG_NAME_STEM=3_early_ir \
	  EARLY_IR_DB=$(CELESTITE_RESULTS)/3_place.odb BUMPS_FILE=$(CELESTITE_BUMPS) EARLY_IR_OUT=$(CELESTITE_REPORTS)/early_ir
	$(CELESTITE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/report_timing.tcl RUN_LOG_NAME_STEM=3_place_timing \
	  CHECK_DB=3_place.odb CHECK_SDC=$(CELESTITE_SDC) TIMING_REPORT=$(CELESTITE_REPORTS)/3_place_timing.txt
	$(CELESTITE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/celestite/estimate_hold.tcl RUN_LOG_NAME_STEM=3_place_hold \
	  CHECK_DB=3_place.odb CHECK_SDC=$(CELESTITE_SDC)

# top: timing of a stage in both modes at both corners
define celestite_timing
for mode in func shift; do for corner in slow fast; do \
  $(CELESTITE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/report_timing.tcl RUN_LOG_NAME_STEM=$(1)_timing_$${mode}_$$corner \
    CHECK_DB=$(1).odb CHECK_SDC=$(PROJECT_DIR)/constraints/celestite.$$mode.sdc TIMING_CORNER=$$corner \
    TIMING_PROPAGATED=1 TIMING_SPEF=$(2) TIMING_REPORT=$(CELESTITE_REPORTS)/$(1)_timing_$${mode}_$$corner.txt || exit 1; \
done; done
head -n 3 $(CELESTITE_REPORTS)/$(1)_timing_*.txt
endef

# top: the clk_core trunk and the local trees, with setup and hold repaired
# behind them
$(CELESTITE_RESULTS)/4_cts.odb: $(CELESTITE_RESULTS)/3_place.odb $(PROJECT_DIR)/constraints/celestite.shift.sdc $(addprefix $(FLOW_DIR)/,celestite/pre_cts.tcl \
  celestite/clock_root.tcl celestite/post_cts.tcl celestite/shift_hold.tcl celestite/keep_reset_buffers.tcl celestite/write_lanes.tcl common/scan_reorder.tcl common/repair_after_cts.tcl)
	rm -f $(CELESTITE_RESULTS)/4_* $(CELESTITE_RESULTS)/5_* $(CELESTITE_RESULTS)/6_*
	$(CELESTITE_FLOW) cts
	cp $(PROJECT_DIR)/constraints/celestite.shift.sdc $(CELESTITE_RESULTS)/4_shift.sdc
	$(CELESTITE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/celestite/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold SHIFT_DB=4_cts.odb \
	  SHIFT_SDC=4_shift.sdc

celestite-cts: $(CELESTITE_RESULTS)/4_cts.odb
	$(call celestite_timing,4_cts,)

# top: global routing, where layouts are judged before detailed routing
$(CELESTITE_RESULTS)/5_1_grt.odb: $(CELESTITE_RESULTS)/4_cts.odb $(FLOW_DIR)/celestite/grt_hold.tcl
	rm -f $(CELESTITE_RESULTS)/5_* $(CELESTITE_RESULTS)/6_*
	$(CELESTITE_FLOW) grt
	$(CELESTITE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/celestite/grt_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_hold

celestite-grt: $(CELESTITE_RESULTS)/5_1_grt.odb
	$(call celestite_timing,5_1_grt,)

# top: detailed routing and filler cells, then the cleanup of what the
# router left
$(CELESTITE_RESULTS)/5_route.odb: $(CELESTITE_RESULTS)/5_1_grt.odb $(FLOW_DIR)/celestite/route_cleanup.tcl
	rm -f $(CELESTITE_RESULTS)/5_2_* $(CELESTITE_RESULTS)/5_3_* $(CELESTITE_RESULTS)/5_route* $(CELESTITE_RESULTS)/6_*
	$(CELESTITE_FLOW) route
	$(CELESTITE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/celestite/route_cleanup.tcl RUN_LOG_NAME_STEM=5_4_route_cleanup

celestite-route: $(CELESTITE_RESULTS)/5_route.odb

# top: final database, extraction, DEF, netlist and GDS with the partition's
$(CELESTITE_RESULTS)/6_final.odb: $(CELESTITE_RESULTS)/5_route.odb $(FLOW_DIR)/celestite/pre_final_report.tcl
	rm -f $(CELESTITE_RESULTS)/6_*
	$(CELESTITE_FLOW) finish

celestite-final: $(CELESTITE_RESULTS)/6_final.odb
	$(call celestite_timing,6_final,6_final.spef)

# top: abstract and timing views for the chip, one session a corner, from the
# functional constraints without the input drivers
CELESTITE_VIEW_SDC = $(CELESTITE_RESULTS)/celestite_views.sdc
CELESTITE_VIEW_TYP_LIBS = $(CHANNEL_RESULTS)/channel_typ.lib $(CELESTITE_MACRO_LIBS)

.PHONY: celestite-views handoff

# the LEF stands for the four views, which one recipe writes
celestite-views: $(CELESTITE_RESULTS)/celestite.lef

$(CELESTITE_RESULTS)/celestite.lef: $(CELESTITE_RESULTS)/6_final.odb $(FLOW_DIR)/common/write_views.tcl
	sed -e '/^set_driving_cell/d' $(CELESTITE_SDC) > $(CELESTITE_VIEW_SDC)
	for corner in slow typ fast; do \
	  $(CELESTITE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/write_views.tcl RUN_LOG_NAME_STEM=6_final_views_$$corner \
	    VIEW_DB=6_final.odb VIEW_SPEF=6_final.spef VIEW_SDC=$(CELESTITE_VIEW_SDC) VIEW_CORNER=$$corner \
	    VIEW_TYP_MACRO_LIBS='$(CELESTITE_VIEW_TYP_LIBS)' VIEW_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) || exit 1; \
	done

# hand-off: GDS, LEF, Liberty a corner, netlist, SPEF and the constraints of
# each mode, for the partition and the top, with the lane report, the scan
# chains, the bump sites and a manifest of every file; the top's shift mode
# has timing models of its own in shift/, while the partition's views, written
# without the test controls' case analysis, serve both modes; the constraints are
# written to stand alone, with the budgets' reference pins of this layout and
# the top's clk_core budgets against the outside trees' balance point
HANDOFF_DIR = $(BUILD_DIR)/handoff
CELESTITE_SHIFT_VIEW_SDC_SOURCE = $(PROJECT_DIR)/constraints/celestite.shift.sdc
CELESTITE_SHIFT_VIEW_SDC = $(CELESTITE_RESULTS)/celestite_shift_views.sdc
HANDOFF_RUNS ?= unnamed

# the hand-off's parasitics and timing models come from the sign-off
# command's extraction of exactly this layout, found by the DEF's checksum,
# since the layout's own extraction gave scan input hold up to 15 ps better
# (run release-1.0); it has one RC set, so its SS file serves every corner
# $(call signoff_extraction,results folder)
signoff_extraction = $(shell sum=$$(sha256sum $(1)/6_final.def 2>/dev/null | cut -d' ' -f1); [ -n "$$sum" ] && \
  for dir in $(BUILD_DIR)/signoff/*/; do \
    [ -f $${dir}parasitics/SS.spef ] && grep -qs "$$sum" $${dir}report.json && { echo $${dir}parasitics/SS.spef; break; }; \
  done)
HANDOFF_CHANNEL_SPEF = $(call signoff_extraction,$(CHANNEL_RESULTS))
HANDOFF_CELESTITE_SPEF = $(call signoff_extraction,$(CELESTITE_RESULTS))

# netlists with the physical-only cells and supply pins, for the chip's LVS
$(CHANNEL_RESULTS)/channel_physical.v: $(CHANNEL_RESULTS)/6_final.odb $(FLOW_DIR)/common/write_physical_netlist.tcl
	$(CHANNEL_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/write_physical_netlist.tcl RUN_LOG_NAME_STEM=6_final_physical

$(CELESTITE_RESULTS)/celestite_physical.v: $(CELESTITE_RESULTS)/6_final.odb $(FLOW_DIR)/common/write_physical_netlist.tcl
	$(CELESTITE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/write_physical_netlist.tcl RUN_LOG_NAME_STEM=6_final_physical

handoff: $(CHANNEL_RESULTS)/channel.lef $(CELESTITE_RESULTS)/celestite.lef $(CHANNEL_RESULTS)/channel_physical.v \
  $(CELESTITE_RESULTS)/celestite_physical.v
	@for spef in '$(HANDOFF_CHANNEL_SPEF)' '$(HANDOFF_CELESTITE_SPEF)'; do \
	  [ -n "$$spef" ] || { echo "handoff: FAIL, no sign-off extraction of this layout; run the sign-off command first"; exit 1; }; \
	  for corner in FF TT; do \
	    cmp -s $$spef $$(dirname $$spef)/$$corner.spef || { echo "handoff: FAIL, $$corner extraction differs from SS in $$spef"; exit 1; }; \
	  done; \
	done
	rm -rf $(HANDOFF_DIR)
	for level in channel celestite; do \
	  results=$$([ $$level = channel ] && echo $(CHANNEL_RESULTS) || echo $(CELESTITE_RESULTS)); \
	  spef=$$([ $$level = channel ] && echo $(HANDOFF_CHANNEL_SPEF) || echo $(HANDOFF_CELESTITE_SPEF)); \
	  mkdir -p $(HANDOFF_DIR)/$$level; \
	  cp $$results/6_final.gds $(HANDOFF_DIR)/$$level/$$level.gds; \
	  cp $$results/6_final.v $(HANDOFF_DIR)/$$level/$$level.v; \
	  cp $$results/$${level}_physical.v $(HANDOFF_DIR)/$$level/; \
	  cp $$spef $(HANDOFF_DIR)/$$level/$$level.spef; \
	  cp $$results/$$level.lef $(HANDOFF_DIR)/$$level/; \
	done
	for corner in slow typ fast; do \
	  $(CHANNEL_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/write_views.tcl RUN_LOG_NAME_STEM=6_final_handoff_views_$$corner \
	    VIEW_DB=6_final.odb VIEW_SPEF=$(HANDOFF_CHANNEL_SPEF) VIEW_SDC=$(CHANNEL_VIEW_SDC) VIEW_CORNER=$$corner \
	    VIEW_OUT=$(HANDOFF_DIR)/channel || exit 1; \
	done
	for corner in slow typ fast; do \
	  $(CELESTITE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/write_views.tcl RUN_LOG_NAME_STEM=6_final_handoff_views_$$corner \
	    VIEW_DB=6_final.odb VIEW_SPEF=$(HANDOFF_CELESTITE_SPEF) VIEW_SDC=$(CELESTITE_VIEW_SDC) VIEW_CORNER=$$corner \
	    CHANNEL_SLOW_LIB=$(HANDOFF_DIR)/channel/channel_slow.lib CHANNEL_FAST_LIB=$(HANDOFF_DIR)/channel/channel_fast.lib \
	    VIEW_TYP_MACRO_LIBS='$(HANDOFF_DIR)/channel/channel_typ.lib $(CELESTITE_MACRO_LIBS)' \
	    VIEW_OUT=$(HANDOFF_DIR)/celestite || exit 1; \
	done
	mkdir -p $(HANDOFF_DIR)/celestite/shift
	sed -e '/^set_driving_cell/d' $(CELESTITE_SHIFT_VIEW_SDC_SOURCE) > $(CELESTITE_SHIFT_VIEW_SDC)
	for corner in slow typ fast; do \
	  $(CELESTITE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/write_views.tcl RUN_LOG_NAME_STEM=6_final_handoff_shift_views_$$corner \
	    VIEW_DB=6_final.odb VIEW_SPEF=$(HANDOFF_CELESTITE_SPEF) VIEW_SDC=$(CELESTITE_SHIFT_VIEW_SDC) VIEW_CORNER=$$corner \
	    CHANNEL_SLOW_LIB=$(HANDOFF_DIR)/channel/channel_slow.lib CHANNEL_FAST_LIB=$(HANDOFF_DIR)/channel/channel_fast.lib \
	    VIEW_TYP_MACRO_LIBS='$(HANDOFF_DIR)/channel/channel_typ.lib $(CELESTITE_MACRO_LIBS)' \
	    VIEW_OUT=$(HANDOFF_DIR)/celestite/shift || exit 1; \
	done
	for mode in func shift; do \
	  $(CHANNEL_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/write_handoff_sdc.tcl RUN_LOG_NAME_STEM=6_final_handoff_$$mode \
	    HANDOFF_SDC=$(PROJECT_DIR)/constraints/channel.$$mode.sdc HANDOFF_OUT=$(HANDOFF_DIR)/channel/channel.$$mode.sdc || exit 1; \
	  $(CELESTITE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/write_handoff_sdc.tcl RUN_LOG_NAME_STEM=6_final_handoff_$$mode \
	    HANDOFF_SDC=$(PROJECT_DIR)/constraints/celestite.$$mode.sdc HANDOFF_OUT=$(HANDOFF_DIR)/celestite/celestite.$$mode.sdc \
	    HANDOFF_OUTSIDE_CLOCK=clk_core || exit 1; \
	done
	$(CHANNEL_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/write_scan_list.tcl RUN_LOG_NAME_STEM=6_final_scan_list \
	  SCAN_LIST=$(HANDOFF_DIR)/channel/scan_chains.txt
	$(CELESTITE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/write_scan_list.tcl RUN_LOG_NAME_STEM=6_final_scan_list \
	  SCAN_LIST=$(HANDOFF_DIR)/celestite/scan_chains.txt SCAN_PARTITION_LIST=$(HANDOFF_DIR)/channel/scan_chains.txt
	cp $(FLOW_DIR)/celestite/bumps.toml $(HANDOFF_DIR)/celestite/
	cp $(PROJECT_DIR)/runs/lanes.rst $(PROJECT_DIR)/runs/clocks.rst $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && { \
	  echo "commit $$(git -C $(PROJECT_DIR) rev-parse HEAD)"; \
	  echo "runs $(HANDOFF_RUNS)"; \
	  find . -type f ! -name manifest.txt | sort | while read -r file; do \
	    echo "$$file $$(stat -c %s "$$file") $$(sha256sum < "$$file" | cut -d' ' -f1)"; \
	  done; } > manifest.txt
	cat $(HANDOFF_DIR)/manifest.txt

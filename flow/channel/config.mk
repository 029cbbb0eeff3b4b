export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/common/asap7.mk

export DESIGN_NAME = channel

# synthesis
# synthesis runs ahead of the flow, and flow.mk hands over its netlist
export SDC_FILE = $(PROJECT_DIR)/constraints/channel.func.sdc

# floorplan
# the outline is frozen with the RTL: a 2:1 die of 1931 sites by 193 rows,
# first sized for 58% utilization at the end of the flow (run ch-07), with
# 20 sites and 4 rows between die and core, so that a rebuilt netlist or an
# ECO cannot move the pins that the top's floorplan rests on
export DIE_AREA = 0 0 104.274 52.110
export CORE_AREA = 1.080 1.080 103.194 51.030
# the pins are placed by script in the floorplan step, which also keeps the
# flow's own pin placer from moving them later
export FOOTPRINT_TCL = $(FLOW_DIR)/channel/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/channel/post_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# clock nets route on M5 and M6
export MIN_CLK_ROUTING_LAYER = M5

# power grid
export PDN_TCL = $(FLOW_DIR)/channel/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# the scan chains are stitched by location once the cells have places
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
# the write lanes' output registers pass the chain on through a buffer, so
# that their outputs carry equal loads
export SCAN_ISOLATED = u_wr_lane*

# clock tree
# LVT clock buffers, and a bound on skew in ps, which the tree builder would
# otherwise spend on timing. The tool layer turns the bound into its option.
export CTS_SKEW_BOUND = 25
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -repair_clock_nets $(PNR_CTS_ARGS)
export PRE_CTS_TCL = $(FLOW_DIR)/channel/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/channel/post_cts.tcl
export LAYOUT_SDC = $(RESULTS_DIR)/1_2_yosys.sdc

# repair after the tree, at both corners
export HOLD_SLACK_MARGIN = 15

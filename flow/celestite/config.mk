export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/common/asap7.mk

export DESIGN_NAME = celestite
export DESIGN_NICKNAME = celestite

# synthesis
# the netlist comes from flow.mk, which copies it beside this file's results
export SDC_FILE = $(PROJECT_DIR)/constraints/celestite.func.sdc

# macros: the hardened channel and the register files
CHANNEL_VIEWS ?= $(PROJECT_DIR)/build/channel/results/asap7/channel/base
export CHANNEL_LEF ?= $(CHANNEL_VIEWS)/channel.lef
export CHANNEL_SLOW_LIB ?= $(CHANNEL_VIEWS)/channel_slow.lib
export CHANNEL_FAST_LIB ?= $(CHANNEL_VIEWS)/channel_fast.lib
export ADDITIONAL_LEFS = $(CHANNEL_LEF) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CHANNEL_SLOW_LIB) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CHANNEL_FAST_LIB) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# floorplan
# the outline is frozen with the RTL, so that a rebuilt netlist or an ECO
# cannot move the partitions, the SRAMs or the pins
# four columns of the partition 10 um apart with four spare sites at each
# side, and from south to north eight rows of I/O strip, a partition, the
# middle strip of 333 rows, a partition and eight rows, in a margin of ten
# sites and two rows
export DIE_AREA = 0 0 448.632 199.530
export CORE_AREA = 0.540 0.540 448.092 198.990
export CHANNEL_SIZE = 104.274 52.110
export MIDDLE_STRIP = 54.810 144.720
# the hook stops on a partition LEF of another size
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/celestite/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/celestite/post_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/celestite/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# macro placement and taps
# the floorplan hooks place every macro and keep the SRAM pin channels with
# soft blockages of their own, so the macro placer adds no halo; rows stop
# two microns short of a macro's side, so that the router reaches the M4 pins
# without cell pins beside them, and leave a pin channel of about three
# microns of rows for hold buffers
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 0.27

# power grid
export PDN_TCL = $(FLOW_DIR)/celestite/pdn.tcl

# placement
# the 256-place order buffer fills most of the strip east of the queue
# tables; at 0.55 the router left 31 violations around reorder bank W and
# the queue tables (run top-11), at 0.50 none (top-12)
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# the top's own four chains follow the partitions' 32 at the ports; they are
# stitched by location once the cells have places
export SCAN_FIRST_CHAIN = 32
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/celestite/scan_stitch.tcl

# clock tree
# an own trunk from the west port to one tap a column, with padding at the
# root; the tree builder grows the local trees below the taps in LVT
# buffers, within a bound on skew in ps that the tool layer passes on
export MIN_CLK_ROUTING_LAYER = M5
export CLOCK_ROOT_PADDING = 2
export CLOCK_PADDING_CELL = BUFx4_ASAP7_75t_L
export CLOCK_TEST_PADDING = 5
export CTS_SKEW_BOUND = 25
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -repair_clock_nets $(PNR_CTS_ARGS)
export PRE_CTS_TCL = $(FLOW_DIR)/celestite/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/celestite/post_cts.tcl
export LAYOUT_SDC = $(RESULTS_DIR)/1_2_yosys.sdc

# repair after the tree, at both corners
export HOLD_SLACK_MARGIN = 15

# final
# the register files have no layout of their own, and the partition's GDS
# goes into the top's
export GDS_ALLOW_EMPTY = fakeregfile.*
export ADDITIONAL_GDS = $(CHANNEL_VIEWS)/6_final.gds
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/celestite/pre_final_report.tcl

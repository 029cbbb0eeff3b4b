# the floorplan has no port buffers yet, so the guard must stop on rst_n
source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_1_floorplan.odb 1_2_yosys.sdc
source $::env(FLOW_DIR)/celestite/keep_reset_buffers.tcl

source $::env(FLOW_DIR)/common/scan_reorder.tcl
source $::env(FLOW_DIR)/celestite/write_lanes.tcl
source $::env(FLOW_DIR)/common/repair_after_cts.tcl

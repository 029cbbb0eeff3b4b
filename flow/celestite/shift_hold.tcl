# in shift the tester clock reaches the APB registers through the pclk mux at
# the east edge, some 300 ps after it reaches the core registers through the
# trunk, so the paths between the two and from the reset ports are repaired
# for hold from the shift constraints too, in a session of their own
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(SHIFT_DB) $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/celestite/write_lanes.tcl
estimate_parasitics -placement

# the tester's budgets refer to the mean scan_clk arrival over every register
# of the flat netlist; in shift the rqk ports clock the partitions' 3,904 read
# lane registers straight from the tester, some 430 ps ahead of the core
# registers, and the partition views hide them, so the flat reference lies
# about 52 ps before the one seen here at SS; the tester inputs are repaired
# against a reference 60 ps earlier
set flat_offset 60
set tester_clock [at_mean_arrival scan_clk]
set tester_inputs [get_ports -filter "direction == input" {tm_* apb_* ch*_rd* rst_n presetn scan_in[*] clk_core pclk}]
set_input_delay {*}$tester_clock -min -$flat_offset $tester_inputs
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

source $::env(FLOW_DIR)/celestite/keep_reset_buffers.tcl

write_db $::env(RESULTS_DIR)/$::env(SHIFT_DB)

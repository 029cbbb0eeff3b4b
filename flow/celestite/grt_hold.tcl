# The repairs after global routing time the functional constraints alone and
# take out hold buffers that a tighter window needs, so two windows are
# repaired again here in the functional mode, on global route parasitics, so
# that the repair keeps the functional setup: the traffic manager inputs
# against the flat tester reference of shift, which lies about 50 ps before
# the mean arrival of the same tree seen through the partition views (see
# shift_hold.tcl), and the command/address outputs against the outside
# clock of the port check, which the fast corner scales with the tree and
# which lies about 42 ps after the mean arrival there (run top-12)
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_1_grt.odb 1_2_yosys.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/celestite/write_lanes.tcl

set core_clock [at_mean_arrival clk_core]
set tester_offset 60
set_input_delay {*}$core_clock -min -$tester_offset [get_ports -filter "direction == input" tm_*]

# the scan inputs are tester inputs too: after shift_hold.tcl, on placement
# wires, scan_in[20] kept 0.9 ps of flat shift hold at FF on the layout's
# parasitics and missed by 2.9 ps on sign-off's (run release-1.0)
set_input_delay {*}$core_clock -min -$tester_offset [get_ports scan_in[*]]
set outside_offset 45
set_output_delay {*}$core_clock -min -$outside_offset [get_ports ch*_ca_*]

estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_hold.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/5_1_grt.odb

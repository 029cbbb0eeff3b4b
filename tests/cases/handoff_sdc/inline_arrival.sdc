# the partition's clk_core with one budget that calls at_mean_arrival inside
# the command, which the hand-off has no replacement for

create_clock -name clk_core -period 1111 [get_ports clk_core]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# command/address
set_output_delay {*}$core_clock -max 450 [get_ports ca_*]
set_output_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports ca_*]

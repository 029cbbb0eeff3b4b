# a budget against a virtual clock, which reaches no register, so that
# at_mean_arrival gives it no reference pin, as before the tree

create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_core_virtual -period 1111
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core_virtual]

# command/address
set_output_delay {*}$core_clock -max 450 [get_ports ca_*]
set_output_delay {*}$core_clock -min 0 [get_ports ca_*]

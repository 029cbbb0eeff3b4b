# times in ps, capacitances in fF

# tester clock
# in shift the tester clock reaches clk_core and pclk through the test clock
# muxes, and the tester drives every rqk port with the same clock
create_clock -name scan_clk -period 10000 [get_ports {scan_clk ch*_rqk*}]

# write lane clocks
# wck follows the inverted tester clock out of the lanes
foreach channel {0 1 2 3 4 5 6 7} {
  foreach lane {0 1} {
    create_generated_clock -name ch${channel}_wck$lane -source [get_ports scan_clk] -master_clock scan_clk \
      -divide_by 1 -invert [get_ports ch${channel}_wck$lane]
  }
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM macros have only a typical timing view, so they take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# test controls
# shift holds the scan enable and the test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# the functional clocks are held low while the tester shifts, so that the
# test clock muxes' joining term carries only scan_clk
set_case_analysis 0 [get_ports {clk_core pclk}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports -filter "direction == output" tm_*]

source /opt/signoff/sdc.tcl
set tester_clock [at_mean_arrival scan_clk]

# tester budget, 40% of the period each way
set tester_budget 4000
# the functional clock ports reach only the clock muxes, which test_mode
# holds on scan_clk, so they take the tester's budget like its other inputs
set tester_inputs [get_ports -filter "direction == input" {tm_* apb_* ch*_rd* rst_n presetn scan_in[*] clk_core pclk}]
set tester_outputs [get_ports -filter "direction == output" {tm_* apb_* ch*_ca_* scan_out[*]}]
set_input_delay {*}$tester_clock -max $tester_budget $tester_inputs
set_input_delay {*}$tester_clock -min 0 $tester_inputs
set_output_delay {*}$tester_clock -max $tester_budget $tester_outputs
set_output_delay {*}$tester_clock -min 0 $tester_outputs

# reset synchronizers
# in test_mode each synchronizer passes its reset input straight through
# (proved for every state of its stages by make checks-formal), and its two
# stages are on no scan chain, so nothing that they hold reaches a register
# or port. Their recovery and removal against scan_clk are left out,
# because repair for them would pad rst_n, whose fall must reach the traffic
# manager ports within a period in func.
set_false_path -to [get_pins {u_*reset_sync.stage*/RESETN}]

# write lanes
# the write data leaves with its forwarded wck in every mode, so it keeps the
# PHY's window around wck at the pins, as in the functional constraints
foreach channel {0 1 2 3 4 5 6 7} {
  foreach lane {0 1} {
    set write_lane [get_ports "ch${channel}_wr${lane}_data[*] ch${channel}_wr${lane}_en"]
    set_output_delay -clock ch${channel}_wck$lane -max 400 $write_lane
    set_output_delay -clock ch${channel}_wck$lane -min -400 $write_lane
  }
}

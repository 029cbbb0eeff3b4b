# times in ps, capacitances in fF

# clk_core, through the test clock mux at the root
create_clock -name clk_core -period 1111 [get_ports clk_core]

# APB clock, asynchronous to clk_core
create_clock -name pclk -period 5000 [get_ports pclk]

# read lane clocks, asynchronous to clk_core and to each other
# write lane clocks, clk_core inverted at the leaf of each lane's registers
foreach channel {0 1 2 3 4 5 6 7} {
  foreach lane {0 1} {
    create_clock -name ch${channel}_rqk$lane -period 1111 [get_ports ch${channel}_rqk$lane]
    create_generated_clock -name ch${channel}_wck$lane -source [get_ports clk_core] -master_clock clk_core \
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
# functional operation holds the scan enable and the test mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# the tester clock is held low in functional operation. The test clock muxes
# are built hazard-free, with a term that joins both clocks, and would
# otherwise carry the scan_clk input into the clk_core and pclk trees.
set_case_analysis 0 [get_ports scan_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports -filter "direction == output" tm_*]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]

# traffic manager, across the die
set_input_delay {*}$core_clock -max 560 [get_ports -filter "direction == input" tm_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" tm_*]
set_output_delay {*}$core_clock -max 500 [get_ports -filter "direction == output" tm_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" tm_*]

# scan_clk reaches only the clock muxes, which test_mode holds on the
# functional clocks, so it takes the scan ports' budget and times nothing
set_input_delay {*}$core_clock -max 444 [get_ports scan_clk]
set_input_delay {*}$core_clock -min 0 [get_ports scan_clk]

# APB
set_input_delay {*}$apb_clock -max 2000 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb_clock -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb_clock -max 2000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb_clock -min 0 [get_ports -filter "direction == output" apb_*]

# scan ports, 40% of the period as at the partitions
set_input_delay {*}$core_clock -max 444 [get_ports scan_in[*]]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_clock -max 444 [get_ports scan_out[*]]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out[*]]

# PHY: command/address against clk_core, read lanes against rqk and write
# lanes against wck at the pins
set_output_delay {*}$core_clock -max 450 [get_ports ch*_ca_*]
set_output_delay {*}$core_clock -min 0 [get_ports ch*_ca_*]
foreach channel {0 1 2 3 4 5 6 7} {
  foreach lane {0 1} {
    set read_lane [get_ports "ch${channel}_rd${lane}_data[*] ch${channel}_rd${lane}_valid"]
    set_input_delay -clock ch${channel}_rqk$lane -max 600 $read_lane
    set_input_delay -clock ch${channel}_rqk$lane -min 150 $read_lane
    set write_lane [get_ports "ch${channel}_wr${lane}_data[*] ch${channel}_wr${lane}_en"]
    set_output_delay -clock ch${channel}_wck$lane -max 400 $write_lane
    set_output_delay -clock ch${channel}_wck$lane -min -400 $write_lane
  }
}

# resets
# rst_n and presetn assert the reset synchronizers asynchronously and are
# released through their two stages, so each keeps a bound of one period
set_max_delay 1111 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# tm_enq_ready, tm_deq_ready and tm_cell_valid are gated with the clk_core
# synchronizer output of rst_n, and apb_ready with the pclk one of presetn, so
# each falls with its reset through the synchronizer's asynchronous clear. The
# timer skips clear arcs unless told, and the bound is one period of the port's
# clock with its output budget inside, so that the traffic manager and the APB
# master see the port low at every edge a period or more after the fall.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n] -to [get_ports {tm_enq_ready tm_deq_ready tm_cell_valid}]
set_max_delay -ignore_clock_latency 5000 -from [get_ports presetn] -to [get_ports apb_ready]

# APB bridge and reset synchronizers between pclk and clk_core
# the bridge's toggle handshake and data are read only after the toggle has
# passed its synchronizer, so a bound of one clk_core period replaces the
# setup check and the hold check is removed
set_max_delay -ignore_clock_latency 1111 -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

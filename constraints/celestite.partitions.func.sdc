# times in ps

# read only with the partitions' netlists in place of their views, for flat
# timing across the hierarchy: the crossings inside each partition take the
# exceptions of the partition's own constraints

# lane FIFO crossings and lane reset synchronizers
foreach channel {0 1 2 3 4 5 6 7} {
  foreach lane {0 1} {
    set read_clock [get_clocks ch${channel}_rqk$lane]
    set_max_delay -ignore_clock_latency 1111 -from $read_clock -to [get_clocks clk_core]
    set_false_path -hold -from $read_clock -to [get_clocks clk_core]
    set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_core] -to $read_clock
    set_false_path -hold -from [get_clocks clk_core] -to $read_clock
  }
}

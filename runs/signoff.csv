name,figure,value
channel,bench_apb_channel_write_wait_states,5
channel,bench_apb_read_wait_states,3
channel,bench_bank_hazard_next_cycle,14
channel,bench_bank_hazard_rounds,14
channel,bench_bank_heavy_deq_per_kcycle,493
channel,bench_channel_heavy_deq_per_kcycle,188
channel,bench_corrected_reads,53
channel,bench_cycles,6246
channel,bench_deq_per_kcycle,793
channel,bench_deq_to_read_cycles,7
channel,bench_enq_per_kcycle,807
channel,bench_fill1024_deq_per_kcycle,820
channel,bench_fill1024_enq_per_kcycle,873
channel,bench_fill3500_deq_per_kcycle,744
channel,bench_fill3500_enq_per_kcycle,775
channel,bench_fill512_deq_per_kcycle,856
channel,bench_fill512_enq_per_kcycle,866
channel,bench_follow_hazard_pairs,87
channel,bench_init_cycles,583
channel,bench_lane_errors,8
channel,bench_lost_cells,82
channel,bench_next_cycle_pairs,152
channel,bench_one_macro_deq_per_kcycle,396
channel,bench_one_macro_enq_per_kcycle,446
channel,bench_one_queue_deq_per_kcycle,931
channel,bench_one_queue_enq_per_kcycle,987
channel,bench_refresh_gap_interval20,328
channel,bench_refresh_gap_interval32,1189
channel,bench_same_bank_write_pairs,0
channel,bench_same_bank_write_requests,215
channel,bench_same_cycle_pairs,12
channel,bench_single_error_positions_fewest_channel,288
channel,bench_single_error_positions_missing,0
channel,bench_six_queue_deq_per_kcycle,522
channel,bench_six_queue_enq_per_kcycle,577
channel,bench_slow_channel_cases,6
channel,bench_slow_channel_enq_per_kcycle,303
channel,bench_steady_end_ns,6674
channel,bench_steady_start_ns,3341
channel,bench_tester_clock_cells,30
channel,bench_truncations,29
channel,bench_truncations_after_cached_rounds,30
channel,bench_two_queue_deq_per_kcycle,648
channel,bench_two_queue_enq_per_kcycle,687
channel,bench_uncorrectable_reads,62
channel,bench_undecided_truncations,15
channel,bench_write_ahead_rounds,12
channel,cell_area_um2,2925.49
channel,core_area_um2,5100.59
channel,die_area_um2,5433.72
channel,excepted_endpoints,261
channel,exceptions,13
channel,hold_slack_ns,0.005008
channel,max_delays_ns,1.111
channel,period_ns,1.111
channel,power_mw,3.27076
channel,setup_slack_ns,0.087303
channel,synth_cells,14564
channel,timed_endpoints,18050
channel,wire_length_um,111089

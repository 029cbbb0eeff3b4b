name,figure,value
celestite,bench_apb_channel_write_wait_states,5
celestite,bench_apb_read_wait_states,3
celestite,bench_bank_hazard_next_cycle,14
celestite,bench_bank_hazard_rounds,14
celestite,bench_bank_heavy_deq_per_kcycle,532
celestite,bench_busy_bank_rounds,14
celestite,bench_channel_heavy_deq_per_kcycle,131
celestite,bench_corrected_reads,53
celestite,bench_crowd_window_rounds,8
celestite,bench_cycles,6237
celestite,bench_deq_per_kcycle,793
celestite,bench_deq_to_read_cycles,7
celestite,bench_enq_per_kcycle,812
celestite,bench_fill1024_deq_per_kcycle,818
celestite,bench_fill1024_enq_per_kcycle,854
celestite,bench_fill2048_deq_per_kcycle,806
celestite,bench_fill2048_enq_per_kcycle,819
celestite,bench_fill3500_deq_per_kcycle,760
celestite,bench_fill3500_enq_per_kcycle,773
celestite,bench_fill512_deq_per_kcycle,847
celestite,bench_fill512_enq_per_kcycle,858
celestite,bench_follow_hazard_pairs,196
celestite,bench_held_read_rounds,5
celestite,bench_init_cycles,583
celestite,bench_lane_errors,8
celestite,bench_lane_first_beat_flagged,7
celestite,bench_longest_output_wait_cycles,41
celestite,bench_lost_cells,82
celestite,bench_next_cycle_pairs,376
celestite,bench_one_macro_deq_per_kcycle,394
celestite,bench_one_macro_enq_per_kcycle,440
celestite,bench_one_queue_deq_per_kcycle,864
celestite,bench_one_queue_enq_per_kcycle,1000
celestite,bench_output_stall_enqueue_cycles,58
celestite,bench_output_stall_variant_enqueue_cycles,61
celestite,bench_passed_dequeue_cases,6
celestite,bench_refresh_gap_interval20,327
celestite,bench_refresh_gap_interval32,521
celestite,bench_reset_cut_write_busy_rounds,8
celestite,bench_reset_open_points,0
celestite,bench_same_bank_write_pairs,0
celestite,bench_same_bank_write_requests,244
celestite,bench_same_cycle_pairs,12
celestite,bench_single_error_positions_fewest_channel,288
celestite,bench_single_error_positions_missing,0
celestite,bench_six_queue_deq_per_kcycle,516
celestite,bench_six_queue_enq_per_kcycle,567
celestite,bench_slow_channel_cases,4
celestite,bench_slow_channel_enq_per_kcycle,295
celestite,bench_steady_end_ns,6674
celestite,bench_steady_start_ns,3341
celestite,bench_tester_clock_cells,16
celestite,bench_tester_reset_beats,80
celestite,bench_tester_reset_beats_min,8
celestite,bench_top_entry_rounds,8
celestite,bench_truncations,29
celestite,bench_truncations_after_cached_rounds,2
celestite,bench_two_queue_deq_per_kcycle,740
celestite,bench_two_queue_enq_per_kcycle,702
celestite,bench_uncorrectable_reads,62
celestite,bench_undecided_truncations,15
celestite,bench_write_ahead_rounds,12
celestite,cell_area_um2,16952.6
celestite,core_area_um2,88816.7
celestite,die_area_um2,89515.5
celestite,excepted_endpoints,574
celestite,exceptions,15
celestite,hold_slack_ns,0.015687
celestite,max_delays_ns,6.111
celestite,period_ns,1.111
celestite,power_mw,212.748
celestite,setup_slack_ns,0.023708
celestite,synth_cells,55973
celestite,timed_endpoints,106014
celestite,wire_length_um,1.2571e+06
channel,bench_apb_channel_write_wait_states,5
channel,bench_apb_read_wait_states,3
channel,bench_bank_hazard_next_cycle,14
channel,bench_bank_hazard_rounds,14
channel,bench_bank_heavy_deq_per_kcycle,532
channel,bench_busy_bank_rounds,14
channel,bench_channel_heavy_deq_per_kcycle,131
channel,bench_corrected_reads,53
channel,bench_crowd_window_rounds,8
channel,bench_cycles,6237
channel,bench_deq_per_kcycle,793
channel,bench_deq_to_read_cycles,7
channel,bench_enq_per_kcycle,812
channel,bench_fill1024_deq_per_kcycle,818
channel,bench_fill1024_enq_per_kcycle,854
channel,bench_fill2048_deq_per_kcycle,806
channel,bench_fill2048_enq_per_kcycle,819
channel,bench_fill3500_deq_per_kcycle,760
channel,bench_fill3500_enq_per_kcycle,773
channel,bench_fill512_deq_per_kcycle,847
channel,bench_fill512_enq_per_kcycle,858
channel,bench_follow_hazard_pairs,196
channel,bench_held_read_rounds,5
channel,bench_init_cycles,583
channel,bench_lane_errors,8
channel,bench_lane_first_beat_flagged,7
channel,bench_longest_output_wait_cycles,41
channel,bench_lost_cells,82
channel,bench_next_cycle_pairs,376
channel,bench_one_macro_deq_per_kcycle,394
channel,bench_one_macro_enq_per_kcycle,440
channel,bench_one_queue_deq_per_kcycle,864
channel,bench_one_queue_enq_per_kcycle,1000
channel,bench_output_stall_enqueue_cycles,58
channel,bench_output_stall_variant_enqueue_cycles,61
channel,bench_passed_dequeue_cases,6
channel,bench_refresh_gap_interval20,327
channel,bench_refresh_gap_interval32,521
channel,bench_reset_cut_write_busy_rounds,8
channel,bench_reset_open_points,0
channel,bench_same_bank_write_pairs,0
channel,bench_same_bank_write_requests,244
channel,bench_same_cycle_pairs,12
channel,bench_single_error_positions_fewest_channel,288
channel,bench_single_error_positions_missing,0
channel,bench_six_queue_deq_per_kcycle,516
channel,bench_six_queue_enq_per_kcycle,567
channel,bench_slow_channel_cases,4
channel,bench_slow_channel_enq_per_kcycle,295
channel,bench_steady_end_ns,6674
channel,bench_steady_start_ns,3341
channel,bench_tester_clock_cells,16
channel,bench_tester_reset_beats,80
channel,bench_tester_reset_beats_min,8
channel,bench_top_entry_rounds,8
channel,bench_truncations,29
channel,bench_truncations_after_cached_rounds,2
channel,bench_two_queue_deq_per_kcycle,740
channel,bench_two_queue_enq_per_kcycle,702
channel,bench_uncorrectable_reads,62
channel,bench_undecided_truncations,15
channel,bench_write_ahead_rounds,12
channel,cell_area_um2,2945.74
channel,core_area_um2,5100.59
channel,die_area_um2,5433.72
channel,excepted_endpoints,313
channel,exceptions,13
channel,hold_slack_ns,0.009569
channel,max_delays_ns,1.111
channel,period_ns,1.111
channel,power_mw,3.41163
channel,setup_slack_ns,0.075511
channel,synth_cells,14625
channel,timed_endpoints,18166
channel,wire_length_um,113392

name,figure,value
rop,bench_backpressure_blends_per_clock,2
rop,bench_blends_per_clock,2
rop,bench_cycles,4625
rop,bench_draw_switch_clocks,2
rop,bench_draw_switch_worst_clocks,2
rop,bench_fill_stream_blends_per_clock,2
rop,bench_fill_wait_worst_clocks,2
rop,bench_one_bank_blends_per_clock,2
rop,bench_partial_blends_per_clock,0.5
rop,bench_read_to_write_worst_clocks,13
rop,bench_window_end_ns,3676.3
rop,bench_window_start_ns,1191.7
rop,cell_area_um2,13755.6
rop,core_area_um2,39462.3
rop,die_area_um2,41232.6
rop,excepted_endpoints,3472
rop,exceptions,14
rop,hold_slack_ns,0.011606
rop,max_delays_ns,0.888
rop,period_ns,0.888
rop,power_mw,71.1157
rop,setup_slack_ns,0.024651
rop,synth_cells,76845
rop,timed_endpoints,73308
rop,wire_length_um,568944
rop_1200,bench_backpressure_blends_per_clock,2
rop_1200,bench_blends_per_clock,2
rop_1200,bench_cycles,4625
rop_1200,bench_draw_switch_clocks,2
rop_1200,bench_draw_switch_worst_clocks,2
rop_1200,bench_fill_stream_blends_per_clock,2
rop_1200,bench_fill_wait_worst_clocks,2
rop_1200,bench_one_bank_blends_per_clock,2
rop_1200,bench_partial_blends_per_clock,0.5
rop_1200,bench_read_to_write_worst_clocks,13
rop_1200,bench_window_end_ns,3676.3
rop_1200,bench_window_start_ns,1191.7
rop_1200,cell_area_um2,13539
rop_1200,core_area_um2,39462.3
rop_1200,die_area_um2,41232.6
rop_1200,excepted_endpoints,3472
rop_1200,exceptions,14
rop_1200,hold_slack_ns,0.008871
rop_1200,max_delays_ns,1.721
rop_1200,period_ns,0.833
rop_1200,power_mw,74.8667
rop_1200,setup_slack_ns,0.017543
rop_1200,synth_cells,78669
rop_1200,timed_endpoints,73308
rop_1200,wire_length_um,563621
rop_1_2,bench_backpressure_blends_per_clock,2
rop_1_2,bench_blends_per_clock,2
rop_1_2,bench_cycles,4625
rop_1_2,bench_draw_switch_clocks,2
rop_1_2,bench_draw_switch_worst_clocks,2
rop_1_2,bench_fill_stream_blends_per_clock,2
rop_1_2,bench_fill_wait_worst_clocks,2
rop_1_2,bench_one_bank_blends_per_clock,2
rop_1_2,bench_partial_blends_per_clock,0.5
rop_1_2,bench_read_to_write_worst_clocks,13
rop_1_2,bench_window_end_ns,3676.3
rop_1_2,bench_window_start_ns,1191.7
rop_1_2,cell_area_um2,13375.5
rop_1_2,core_area_um2,39462.3
rop_1_2,die_area_um2,41232.6
rop_1_2,excepted_endpoints,3472
rop_1_2,exceptions,14
rop_1_2,hold_slack_ns,0.004131
rop_1_2,max_delays_ns,0.888
rop_1_2,period_ns,0.888
rop_1_2,power_mw,69.881
rop_1_2,setup_slack_ns,0.021738
rop_1_2,synth_cells,77301
rop_1_2,timed_endpoints,73308
rop_1_2,wire_length_um,559516
rop_1_5_2,bench_backpressure_blends_per_clock,2
rop_1_5_2,bench_blends_per_clock,2
rop_1_5_2,bench_cycles,4625
rop_1_5_2,bench_draw_switch_clocks,2
rop_1_5_2,bench_draw_switch_worst_clocks,2
rop_1_5_2,bench_fill_stream_blends_per_clock,2
rop_1_5_2,bench_fill_wait_worst_clocks,2
rop_1_5_2,bench_one_bank_blends_per_clock,2
rop_1_5_2,bench_partial_blends_per_clock,0.5
rop_1_5_2,bench_read_to_write_worst_clocks,13
rop_1_5_2,bench_window_end_ns,3676.3
rop_1_5_2,bench_window_start_ns,1191.7
rop_1_5_2,cell_area_um2,13525.2
rop_1_5_2,core_area_um2,39475.4
rop_1_5_2,die_area_um2,41246
rop_1_5_2,excepted_endpoints,3472
rop_1_5_2,exceptions,13
rop_1_5_2,hold_slack_ns,0.009318
rop_1_5_2,max_delays_ns,0.888
rop_1_5_2,period_ns,0.888
rop_1_5_2,power_mw,69.7254
rop_1_5_2,setup_slack_ns,0.023525
rop_1_5_2,synth_cells,77248
rop_1_5_2,timed_endpoints,91150
rop_1_5_2,wire_length_um,542182
rop_1_6_1,bench_backpressure_blends_per_clock,2
rop_1_6_1,bench_blends_per_clock,2
rop_1_6_1,bench_cycles,4625
rop_1_6_1,bench_draw_switch_clocks,2
rop_1_6_1,bench_draw_switch_worst_clocks,2
rop_1_6_1,bench_fill_stream_blends_per_clock,2
rop_1_6_1,bench_fill_wait_worst_clocks,2
rop_1_6_1,bench_one_bank_blends_per_clock,2
rop_1_6_1,bench_partial_blends_per_clock,0.5
rop_1_6_1,bench_queue_held_quads,258
rop_1_6_1,bench_read_to_write_worst_clocks,13
rop_1_6_1,bench_window_end_ns,3676.3
rop_1_6_1,bench_window_start_ns,1191.7
rop_1_6_1,cell_area_um2,13906.2
rop_1_6_1,core_area_um2,44995.3
rop_1_6_1,die_area_um2,46884.4
rop_1_6_1,excepted_endpoints,3492
rop_1_6_1,exceptions,13
rop_1_6_1,hold_slack_ns,0.005014
rop_1_6_1,max_delays_ns,0.888
rop_1_6_1,period_ns,0.888
rop_1_6_1,power_mw,67.6652
rop_1_6_1,setup_slack_ns,0.032463
rop_1_6_1,synth_cells,77814
rop_1_6_1,timed_endpoints,91428
rop_1_6_1,wire_length_um,577251
rop_deep,bench_backpressure_blends_per_clock,2
rop_deep,bench_blends_per_clock,2
rop_deep,bench_cycles,4625
rop_deep,bench_draw_switch_clocks,2
rop_deep,bench_draw_switch_worst_clocks,2
rop_deep,bench_fill_stream_blends_per_clock,2
rop_deep,bench_fill_wait_worst_clocks,2
rop_deep,bench_one_bank_blends_per_clock,2
rop_deep,bench_partial_blends_per_clock,0.5
rop_deep,bench_queue_held_quads,258
rop_deep,bench_read_to_write_worst_clocks,13
rop_deep,bench_window_end_ns,3676.3
rop_deep,bench_window_start_ns,1191.7
rop_deep,cell_area_um2,13633.5
rop_deep,core_area_um2,44995.3
rop_deep,die_area_um2,46884.4
rop_deep,excepted_endpoints,3492
rop_deep,exceptions,14
rop_deep,hold_slack_ns,0.005878
rop_deep,max_delays_ns,0.888
rop_deep,period_ns,0.888
rop_deep,power_mw,67.98
rop_deep,setup_slack_ns,0.018745
rop_deep,synth_cells,77217
rop_deep,timed_endpoints,73530
rop_deep,wire_length_um,589929
rop_eco,bench_backpressure_blends_per_clock,2
rop_eco,bench_blends_per_clock,2
rop_eco,bench_cycles,4625
rop_eco,bench_draw_switch_clocks,2
rop_eco,bench_draw_switch_worst_clocks,2
rop_eco,bench_fill_stream_blends_per_clock,2
rop_eco,bench_fill_wait_worst_clocks,2
rop_eco,bench_one_bank_blends_per_clock,2
rop_eco,bench_partial_blends_per_clock,0.5
rop_eco,bench_read_to_write_worst_clocks,13
rop_eco,bench_window_end_ns,3676.3
rop_eco,bench_window_start_ns,1191.7
rop_eco,cell_area_um2,13821.3
rop_eco,core_area_um2,39462.3
rop_eco,die_area_um2,41232.6
rop_eco,excepted_endpoints,3472
rop_eco,exceptions,14
rop_eco,hold_slack_ns,0.011606
rop_eco,max_delays_ns,0.888
rop_eco,period_ns,0.888
rop_eco,power_mw,71.2927
rop_eco,setup_slack_ns,0.024651
rop_eco,synth_cells,77301
rop_eco,timed_endpoints,73308
rop_eco,wire_length_um,575367
rop_wide,bench_backpressure_blends_per_clock,2
rop_wide,bench_blends_per_clock,2
rop_wide,bench_cycles,4625
rop_wide,bench_draw_switch_clocks,2
rop_wide,bench_draw_switch_worst_clocks,2
rop_wide,bench_fill_stream_blends_per_clock,2
rop_wide,bench_fill_wait_worst_clocks,2
rop_wide,bench_one_bank_blends_per_clock,2
rop_wide,bench_partial_blends_per_clock,0.5
rop_wide,bench_read_to_write_worst_clocks,13
rop_wide,bench_window_end_ns,3676.3
rop_wide,bench_window_start_ns,1191.7
rop_wide,cell_area_um2,13546
rop_wide,core_area_um2,39475.4
rop_wide,die_area_um2,41246
rop_wide,excepted_endpoints,3472
rop_wide,exceptions,14
rop_wide,hold_slack_ns,0.006778
rop_wide,max_delays_ns,0.888
rop_wide,period_ns,0.888
rop_wide,power_mw,69.4702
rop_wide,setup_slack_ns,0.02274
rop_wide,synth_cells,77301
rop_wide,timed_endpoints,73308
rop_wide,wire_length_um,557149
rop_wide_eco,bench_backpressure_blends_per_clock,2
rop_wide_eco,bench_blends_per_clock,2
rop_wide_eco,bench_cycles,4625
rop_wide_eco,bench_draw_switch_clocks,2
rop_wide_eco,bench_draw_switch_worst_clocks,2
rop_wide_eco,bench_fill_stream_blends_per_clock,2
rop_wide_eco,bench_fill_wait_worst_clocks,2
rop_wide_eco,bench_one_bank_blends_per_clock,2
rop_wide_eco,bench_partial_blends_per_clock,0.5
rop_wide_eco,bench_read_to_write_worst_clocks,13
rop_wide_eco,bench_window_end_ns,3676.3
rop_wide_eco,bench_window_start_ns,1191.7
rop_wide_eco,cell_area_um2,13546
rop_wide_eco,core_area_um2,39475.4
rop_wide_eco,die_area_um2,41246
rop_wide_eco,excepted_endpoints,3472
rop_wide_eco,exceptions,14
rop_wide_eco,hold_slack_ns,0.006488
rop_wide_eco,max_delays_ns,0.888
rop_wide_eco,period_ns,0.888
rop_wide_eco,power_mw,69.4788
rop_wide_eco,setup_slack_ns,-0.001297
rop_wide_eco,synth_cells,77234
rop_wide_eco,timed_endpoints,73308
rop_wide_eco,wire_length_um,558462
rop_wide_eco2,bench_backpressure_blends_per_clock,2
rop_wide_eco2,bench_blends_per_clock,2
rop_wide_eco2,bench_cycles,4625
rop_wide_eco2,bench_draw_switch_clocks,2
rop_wide_eco2,bench_draw_switch_worst_clocks,2
rop_wide_eco2,bench_fill_stream_blends_per_clock,2
rop_wide_eco2,bench_fill_wait_worst_clocks,2
rop_wide_eco2,bench_one_bank_blends_per_clock,2
rop_wide_eco2,bench_partial_blends_per_clock,0.5
rop_wide_eco2,bench_read_to_write_worst_clocks,13
rop_wide_eco2,bench_window_end_ns,3676.3
rop_wide_eco2,bench_window_start_ns,1191.7
rop_wide_eco2,cell_area_um2,13546
rop_wide_eco2,core_area_um2,39475.4
rop_wide_eco2,die_area_um2,41246
rop_wide_eco2,excepted_endpoints,3472
rop_wide_eco2,exceptions,14
rop_wide_eco2,hold_slack_ns,0.006801
rop_wide_eco2,max_delays_ns,0.888
rop_wide_eco2,period_ns,0.888
rop_wide_eco2,power_mw,69.4796
rop_wide_eco2,setup_slack_ns,0.019807
rop_wide_eco2,synth_cells,77234
rop_wide_eco2,timed_endpoints,73308
rop_wide_eco2,wire_length_um,558606

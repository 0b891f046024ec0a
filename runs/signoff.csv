name,figure,value
rop,bench_backpressure_blends_per_clock,2
rop,bench_blends_per_clock,2
rop,bench_cycles,5319
rop,bench_draw_switch_clocks,2
rop,bench_draw_switch_worst_clocks,2
rop,bench_fill_wait_worst_clocks,2
rop,bench_one_bank_blends_per_clock,2
rop,bench_window_end_ns,4576.8
rop,bench_window_start_ns,2092.1
rop,cell_area_um2,13274.8
rop,core_area_um2,38405.3
rop,die_area_um2,40152.1
rop,excepted_endpoints,3472
rop,exceptions,14
rop,hold_slack_ns,0.006226
rop,max_delays_ns,0.888
rop,period_ns,0.888
rop,power_mw,70.6858
rop,setup_slack_ns,0.018808
rop,synth_cells,74381
rop,timed_endpoints,68900
rop,wire_length_um,511745

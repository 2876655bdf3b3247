name,figure,value
kiewa_trg,bench_classify_cycles,15391
kiewa_trg,bench_classify_end_ns,46660
kiewa_trg,bench_classify_start_ns,35671
kiewa_trg,bench_columns,12
kiewa_trg,bench_mbist_cycles,5180
kiewa_trg,bench_thru_latency_cycles,3
kiewa_trg,bench_trigger_latency_cycles,8
kiewa_trg,cell_area_um2,16186
kiewa_trg,classify_cycles_at_12_columns,15391
kiewa_trg,core_area_um2,50743.8
kiewa_trg,die_area_um2,52824.4
kiewa_trg,excepted_endpoints,2852
kiewa_trg,exceptions,24
kiewa_trg,hold_slack_ns,0.00987
kiewa_trg,max_delays_ns,12.142
kiewa_trg,multicycles,1
kiewa_trg,period_ns,0.714
kiewa_trg,power_mw,87.4341
kiewa_trg,setup_slack_ns,0.025737
kiewa_trg,synth_cells,90676
kiewa_trg,timed_endpoints,177968
kiewa_trg,wire_length_um,880600
kiewa_trg-1.3,bench_classify_cycles,15391
kiewa_trg-1.3,bench_classify_end_ns,46660
kiewa_trg-1.3,bench_classify_start_ns,35671
kiewa_trg-1.3,bench_columns,12
kiewa_trg-1.3,bench_force_latency_cycles,5
kiewa_trg-1.3,bench_mbist_cycles,5180
kiewa_trg-1.3,bench_thru_latency_cycles,3
kiewa_trg-1.3,bench_trigger_latency_cycles,8
kiewa_trg-1.3,cell_area_um2,16186
kiewa_trg-1.3,classify_cycles_at_12_columns,15391
kiewa_trg-1.3,core_area_um2,50743.8
kiewa_trg-1.3,die_area_um2,52824.4
kiewa_trg-1.3,excepted_endpoints,2852
kiewa_trg-1.3,exceptions,24
kiewa_trg-1.3,hold_slack_ns,0.00987
kiewa_trg-1.3,max_delays_ns,12.142
kiewa_trg-1.3,multicycles,1
kiewa_trg-1.3,period_ns,0.714
kiewa_trg-1.3,power_mw,87.438
kiewa_trg-1.3,setup_slack_ns,0.027202
kiewa_trg-1.3,synth_cells,91724
kiewa_trg-1.3,timed_endpoints,177984
kiewa_trg-1.3,wire_length_um,880921

name,figure,value
fec_partition,bench_frame_interval_cycles,2731
fec_partition,bench_frame_latency_cycles,18715
fec_partition,bench_ring_latency_max_cycles,7
fec_partition,cell_area_um2,16194.8
fec_partition,core_area_um2,33760.3
fec_partition,die_area_um2,33760.3
fec_partition,excepted_endpoints,49160
fec_partition,exceptions,5
fec_partition,hold_slack_ns,0.011313
fec_partition,max_delays_ns,10.8696
fec_partition,period_ns,0.8696
fec_partition,power_mw,103.888
fec_partition,setup_slack_ns,0.051635
fec_partition,synth_cells,87472
fec_partition,timed_endpoints,122948
fec_partition,wire_length_um,546049
fec_partition-compact,bench_frame_interval_cycles,2731
fec_partition-compact,bench_frame_latency_cycles,18715
fec_partition-compact,bench_ring_latency_max_cycles,7
fec_partition-compact,cell_area_um2,16183
fec_partition-compact,core_area_um2,28926.7
fec_partition-compact,die_area_um2,28926.7
fec_partition-compact,excepted_endpoints,49160
fec_partition-compact,exceptions,5
fec_partition-compact,hold_slack_ns,0.012934
fec_partition-compact,max_delays_ns,10.8333
fec_partition-compact,period_ns,0.8333
fec_partition-compact,power_mw,107.494
fec_partition-compact,setup_slack_ns,0.039155
fec_partition-compact,synth_cells,87472
fec_partition-compact,timed_endpoints,122948
fec_partition-compact,wire_length_um,536037
fec_partition-eco,bench_frame_interval_cycles,2731
fec_partition-eco,bench_frame_latency_cycles,18715
fec_partition-eco,bench_ring_latency_max_cycles,7
fec_partition-eco,cell_area_um2,16195.6
fec_partition-eco,core_area_um2,33760.3
fec_partition-eco,die_area_um2,33760.3
fec_partition-eco,excepted_endpoints,49160
fec_partition-eco,exceptions,5
fec_partition-eco,hold_slack_ns,0.011302
fec_partition-eco,max_delays_ns,10.8333
fec_partition-eco,period_ns,0.8333
fec_partition-eco,power_mw,107.549
fec_partition-eco,setup_slack_ns,0.036744
fec_partition-eco,synth_cells,87472
fec_partition-eco,timed_endpoints,122948
fec_partition-eco,wire_length_um,546211
fec_partition-grade,bench_frame_interval_cycles,2731
fec_partition-grade,bench_frame_latency_cycles,18715
fec_partition-grade,bench_ring_latency_max_cycles,7
fec_partition-grade,cell_area_um2,16200.3
fec_partition-grade,core_area_um2,33760.3
fec_partition-grade,die_area_um2,33760.3
fec_partition-grade,excepted_endpoints,49160
fec_partition-grade,exceptions,5
fec_partition-grade,hold_slack_ns,0.010891
fec_partition-grade,max_delays_ns,10.8
fec_partition-grade,period_ns,0.8
fec_partition-grade,power_mw,111.324
fec_partition-grade,setup_slack_ns,0.030903
fec_partition-grade,synth_cells,87472
fec_partition-grade,timed_endpoints,122948
fec_partition-grade,wire_length_um,546960
karpathos_fec,bench_frame_interval_cycles,2731
karpathos_fec,bench_frame_latency_cycles,18715
karpathos_fec,bench_ring_latency_max_cycles,7
karpathos_fec,cell_area_um2,1968.23
karpathos_fec,core_area_um2,236226
karpathos_fec,die_area_um2,236296
karpathos_fec,excepted_endpoints,6540
karpathos_fec,exceptions,11
karpathos_fec,hold_slack_ns,0.015385
karpathos_fec,max_delays_ns,10.8696
karpathos_fec,period_ns,0.8696
karpathos_fec,power_mw,625.415
karpathos_fec,setup_slack_ns,0.0435
karpathos_fec,synth_cells,6333
karpathos_fec,timed_endpoints,17176
karpathos_fec,wire_length_um,150343
karpathos_fec-compact,bench_frame_interval_cycles,2731
karpathos_fec-compact,bench_frame_latency_cycles,18715
karpathos_fec-compact,bench_ring_latency_max_cycles,7
karpathos_fec-compact,cell_area_um2,1971.19
karpathos_fec-compact,core_area_um2,204001
karpathos_fec-compact,die_area_um2,204052
karpathos_fec-compact,excepted_endpoints,6540
karpathos_fec-compact,exceptions,11
karpathos_fec-compact,hold_slack_ns,0.01214
karpathos_fec-compact,max_delays_ns,10.8333
karpathos_fec-compact,period_ns,0.8333
karpathos_fec-compact,power_mw,646.977
karpathos_fec-compact,setup_slack_ns,0.059585
karpathos_fec-compact,synth_cells,6333
karpathos_fec-compact,timed_endpoints,17176
karpathos_fec-compact,wire_length_um,144949
karpathos_fec-eco,bench_frame_interval_cycles,2731
karpathos_fec-eco,bench_frame_latency_cycles,18715
karpathos_fec-eco,bench_ring_latency_max_cycles,7
karpathos_fec-eco,cell_area_um2,1968.37
karpathos_fec-eco,core_area_um2,236226
karpathos_fec-eco,die_area_um2,236296
karpathos_fec-eco,excepted_endpoints,6540
karpathos_fec-eco,exceptions,11
karpathos_fec-eco,hold_slack_ns,0.015352
karpathos_fec-eco,max_delays_ns,10.8333
karpathos_fec-eco,period_ns,0.8333
karpathos_fec-eco,power_mw,647.471
karpathos_fec-eco,setup_slack_ns,0.025354
karpathos_fec-eco,synth_cells,6333
karpathos_fec-eco,timed_endpoints,17176
karpathos_fec-eco,wire_length_um,150352
karpathos_fec-grade,bench_frame_interval_cycles,2731
karpathos_fec-grade,bench_frame_latency_cycles,18715
karpathos_fec-grade,bench_ring_latency_max_cycles,7
karpathos_fec-grade,cell_area_um2,1968.37
karpathos_fec-grade,core_area_um2,236226
karpathos_fec-grade,die_area_um2,236296
karpathos_fec-grade,excepted_endpoints,6540
karpathos_fec-grade,exceptions,11
karpathos_fec-grade,hold_slack_ns,0.015352
karpathos_fec-grade,max_delays_ns,10.8
karpathos_fec-grade,period_ns,0.8
karpathos_fec-grade,power_mw,670.219
karpathos_fec-grade,setup_slack_ns,0.008704
karpathos_fec-grade,synth_cells,6333
karpathos_fec-grade,timed_endpoints,17176
karpathos_fec-grade,wire_length_um,150351

name,figure,value
koel_rec,bench_fixed_latency_cycles,19
koel_rec,bench_throughput_pct,100
koel_rec,cell_area_um2,13574.2
koel_rec,core_area_um2,25547
koel_rec,die_area_um2,26984.9
koel_rec,excepted_endpoints,340
koel_rec,exceptions,15
koel_rec,hold_slack_ns,0.004674
koel_rec,max_delays_ns,10.714
koel_rec,period_ns,0.714
koel_rec,power_mw,133.167
koel_rec,setup_slack_ns,0.059289
koel_rec,synth_cells,84161
koel_rec,timed_endpoints,77839
koel_rec,wire_length_um,389434
koel_rec-eco1,bench_fixed_latency_cycles,19
koel_rec-eco1,bench_throughput_pct,100
koel_rec-eco1,cell_area_um2,13352.5
koel_rec-eco1,core_area_um2,25547
koel_rec-eco1,die_area_um2,26984.9
koel_rec-eco1,excepted_endpoints,340
koel_rec-eco1,exceptions,15
koel_rec-eco1,hold_slack_ns,0.000957
koel_rec-eco1,max_delays_ns,10.714
koel_rec-eco1,period_ns,0.714
koel_rec-eco1,power_mw,132.324
koel_rec-eco1,setup_slack_ns,0.030631
koel_rec-eco1,synth_cells,82911
koel_rec-eco1,timed_endpoints,77775
koel_rec-eco1,wire_length_um,386539
koel_rec_1500,bench_fixed_latency_cycles,19
koel_rec_1500,bench_throughput_pct,100
koel_rec_1500,cell_area_um2,13574.2
koel_rec_1500,core_area_um2,25547
koel_rec_1500,die_area_um2,26984.9
koel_rec_1500,excepted_endpoints,340
koel_rec_1500,exceptions,15
koel_rec_1500,hold_slack_ns,0.004674
koel_rec_1500,max_delays_ns,10.666
koel_rec_1500,period_ns,0.666
koel_rec_1500,power_mw,141.571
koel_rec_1500,setup_slack_ns,0.012729
koel_rec_1500,synth_cells,84161
koel_rec_1500,timed_endpoints,77839
koel_rec_1500,wire_length_um,389434
koel_rec_compact,bench_fixed_latency_cycles,19
koel_rec_compact,bench_throughput_pct,100
koel_rec_compact,cell_area_um2,13413.4
koel_rec_compact,core_area_um2,22581.5
koel_rec_compact,die_area_um2,23934.5
koel_rec_compact,excepted_endpoints,340
koel_rec_compact,exceptions,15
koel_rec_compact,hold_slack_ns,0.006498
koel_rec_compact,max_delays_ns,10.714
koel_rec_compact,period_ns,0.714
koel_rec_compact,power_mw,132.064
koel_rec_compact,setup_slack_ns,0.032397
koel_rec_compact,synth_cells,82215
koel_rec_compact,timed_endpoints,77839
koel_rec_compact,wire_length_um,364770
koel_rec_eco2,bench_fixed_latency_cycles,19
koel_rec_eco2,bench_throughput_pct,100
koel_rec_eco2,cell_area_um2,13554.6
koel_rec_eco2,core_area_um2,25547
koel_rec_eco2,die_area_um2,26984.9
koel_rec_eco2,excepted_endpoints,340
koel_rec_eco2,exceptions,15
koel_rec_eco2,hold_slack_ns,0.004194
koel_rec_eco2,max_delays_ns,10.714
koel_rec_eco2,period_ns,0.714
koel_rec_eco2,power_mw,132.911
koel_rec_eco2,setup_slack_ns,0.065221
koel_rec_eco2,synth_cells,84505
koel_rec_eco2,timed_endpoints,77833
koel_rec_eco2,wire_length_um,396995
koel_rec_eco2_1500,bench_fixed_latency_cycles,19
koel_rec_eco2_1500,bench_throughput_pct,100
koel_rec_eco2_1500,cell_area_um2,13554.6
koel_rec_eco2_1500,core_area_um2,25547
koel_rec_eco2_1500,die_area_um2,26984.9
koel_rec_eco2_1500,excepted_endpoints,340
koel_rec_eco2_1500,exceptions,15
koel_rec_eco2_1500,hold_slack_ns,0.004194
koel_rec_eco2_1500,max_delays_ns,10.666
koel_rec_eco2_1500,period_ns,0.666
koel_rec_eco2_1500,power_mw,141.298
koel_rec_eco2_1500,setup_slack_ns,0.018661
koel_rec_eco2_1500,synth_cells,84505
koel_rec_eco2_1500,timed_endpoints,77833
koel_rec_eco2_1500,wire_length_um,396995

name,figure,value
ebc_partition,bench_bist_cycles,9755
ebc_partition,bench_frame_cycles,4063
ebc_partition,bench_latency_cycles,12
ebc_partition,cell_area_um2,511924
ebc_partition,core_area_um2,2.3559e+06
ebc_partition,die_area_um2,2.3559e+06
ebc_partition,excepted_endpoints,0
ebc_partition,exceptions,2
ebc_partition,hold_slack_ns,-0.004324
ebc_partition,period_ns,8.68
ebc_partition,power_mw,46.4333
ebc_partition,setup_slack_ns,0.011672
ebc_partition,synth_cells,26786
ebc_partition,timed_endpoints,35136
ebc_partition,wire_length_um,2.28643e+06

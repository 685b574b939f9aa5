name,figure,value
ebc_partition,bench_bist_cycles,9756
ebc_partition,bench_frame_cycles,4063
ebc_partition,bench_latency_cycles,12
ebc_partition,bench_sustained_from_ns,81292.5
ebc_partition,bench_sustained_to_ns,115136
ebc_partition,cell_area_um2,513446
ebc_partition,core_area_um2,2.3559e+06
ebc_partition,die_area_um2,2.3559e+06
ebc_partition,excepted_endpoints,0
ebc_partition,exceptions,2
ebc_partition,hold_slack_ns,0.063716
ebc_partition,period_ns,8.68
ebc_partition,power_mw,51.4421
ebc_partition,setup_slack_ns,0.194144
ebc_partition,synth_cells,26564
ebc_partition,timed_endpoints,34647
ebc_partition,wire_length_um,2.25747e+06
ebc_partition_eco1,bench_bist_cycles,9753
ebc_partition_eco1,bench_frame_cycles,4063
ebc_partition_eco1,bench_latency_cycles,12
ebc_partition_eco1,cell_area_um2,513584
ebc_partition_eco1,core_area_um2,2.3559e+06
ebc_partition_eco1,die_area_um2,2.3559e+06
ebc_partition_eco1,excepted_endpoints,0
ebc_partition_eco1,exceptions,2
ebc_partition_eco1,hold_slack_ns,0.078487
ebc_partition_eco1,period_ns,8.68
ebc_partition_eco1,power_mw,46.5148
ebc_partition_eco1,setup_slack_ns,0.168258
ebc_partition_eco1,synth_cells,26682
ebc_partition_eco1,timed_endpoints,34647
ebc_partition_eco1,wire_length_um,2.24498e+06
ebc_top,bench_bist_cycles,9756
ebc_top,bench_frame_cycles,4063
ebc_top,bench_latency_cycles,12
ebc_top,bench_sustained_from_ns,81292.5
ebc_top,bench_sustained_to_ns,115136
ebc_top,cell_area_um2,144443
ebc_top,core_area_um2,1.04693e+07
ebc_top,die_area_um2,1.04693e+07
ebc_top,excepted_endpoints,1746
ebc_top,exceptions,12
ebc_top,hold_slack_ns,0.048892
ebc_top,max_delays_ns,8.68
ebc_top,period_ns,8.68
ebc_top,power_mw,219.894
ebc_top,setup_slack_ns,0.541531
ebc_top,synth_cells,4084
ebc_top,timed_endpoints,12111
ebc_top,wire_length_um,1.61339e+06
ebc_top_eco1,bench_bist_cycles,9753
ebc_top_eco1,bench_frame_cycles,4063
ebc_top_eco1,bench_latency_cycles,12
ebc_top_eco1,cell_area_um2,144203
ebc_top_eco1,core_area_um2,1.04693e+07
ebc_top_eco1,die_area_um2,1.04693e+07
ebc_top_eco1,excepted_endpoints,1734
ebc_top_eco1,exceptions,12
ebc_top_eco1,hold_slack_ns,0.061221
ebc_top_eco1,max_delays_ns,8.68
ebc_top_eco1,period_ns,8.68
ebc_top_eco1,power_mw,200.709
ebc_top_eco1,setup_slack_ns,0.412639
ebc_top_eco1,synth_cells,4084
ebc_top_eco1,timed_endpoints,12097
ebc_top_eco1,wire_length_um,1.61877e+06

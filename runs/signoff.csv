name,figure,value
slot,bench_cycles,10437
slot,bench_lane_latency_cycles,2.263
slot,bench_output_rate,1
slot,bench_workload_end_ns,77687
slot,bench_workload_start_ns,39093
slot,cell_area_um2,358212
slot,core_area_um2,1.02575e+06
slot,die_area_um2,1.04309e+06
slot,excepted_endpoints,0
slot,exceptions,4
slot,hold_slack_ns,0.058186
slot,period_ns,7.5
slot,power_mw,22.2692
slot,setup_slack_ns,0.75183
slot,synth_cells,22953
slot,timed_endpoints,8438
slot,wire_length_um,960468

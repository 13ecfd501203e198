name,figure,value
dcss,bench_cycles,10437
dcss,bench_lane_latency_cycles,2.263
dcss,bench_output_rate,1
dcss,bench_workload_end_ns,77687
dcss,bench_workload_start_ns,39093
dcss,cell_area_um2,272810
dcss,core_area_um2,6.54727e+06
dcss,die_area_um2,6.66643e+06
dcss,excepted_endpoints,1818
dcss,exceptions,18
dcss,hold_slack_ns,0.058025
dcss,max_delays_ns,6
dcss,period_ns,7.5
dcss,power_mw,104.97
dcss,setup_slack_ns,0.498584
dcss,synth_cells,8043
dcss,timed_endpoints,14165
dcss,wire_length_um,2.89909e+06
dcss_150,bench_cycles,10455
dcss_150,bench_lane_latency_cycles,2.171
dcss_150,bench_output_rate,1
dcss_150,bench_workload_end_ns,69107
dcss_150,bench_workload_start_ns,34765
dcss_150,cell_area_um2,294673
dcss_150,core_area_um2,6.54727e+06
dcss_150,die_area_um2,6.66643e+06
dcss_150,excepted_endpoints,1820
dcss_150,exceptions,18
dcss_150,hold_slack_ns,0.098175
dcss_150,max_delays_ns,6
dcss_150,output_rate_msps,149.993
dcss_150,period_ns,6.667
dcss_150,power_mw,121.566
dcss_150,setup_slack_ns,0.559507
dcss_150,synth_cells,8188
dcss_150,timed_endpoints,14369
dcss_150,wire_length_um,3.03772e+06
dcss_eco1,bench_cycles,10437
dcss_eco1,bench_lane_latency_cycles,2.263
dcss_eco1,bench_output_rate,1
dcss_eco1,bench_workload_end_ns,77687
dcss_eco1,bench_workload_start_ns,39093
dcss_eco1,cell_area_um2,273530
dcss_eco1,core_area_um2,6.54727e+06
dcss_eco1,die_area_um2,6.66643e+06
dcss_eco1,excepted_endpoints,1818
dcss_eco1,exceptions,18
dcss_eco1,hold_slack_ns,0.057962
dcss_eco1,max_delays_ns,6
dcss_eco1,period_ns,7.5
dcss_eco1,power_mw,104.996
dcss_eco1,setup_slack_ns,0.130447
dcss_eco1,synth_cells,8093
dcss_eco1,timed_endpoints,14165
dcss_eco1,wire_length_um,2.91174e+06
dcss_lp,bench_cycles,10455
dcss_lp,bench_lane_latency_cycles,2.171
dcss_lp,bench_output_rate,1
dcss_lp,bench_workload_end_ns,69107
dcss_lp,bench_workload_start_ns,34765
dcss_lp,cell_area_um2,292048
dcss_lp,core_area_um2,6.54727e+06
dcss_lp,die_area_um2,6.66643e+06
dcss_lp,excepted_endpoints,1830
dcss_lp,exceptions,18
dcss_lp,hold_slack_ns,0.087616
dcss_lp,max_delays_ns,6
dcss_lp,output_rate_msps,149.993
dcss_lp,period_ns,6.667
dcss_lp,power_mw,85.717
dcss_lp,setup_slack_ns,0.521351
dcss_lp,synth_cells,8188
dcss_lp,timed_endpoints,14379
dcss_lp,wire_length_um,3.07828e+06
dcss_r2,bench_cycles,10437
dcss_r2,bench_lane_latency_cycles,2.263
dcss_r2,bench_output_rate,1
dcss_r2,bench_workload_end_ns,77687
dcss_r2,bench_workload_start_ns,39093
dcss_r2,cell_area_um2,290729
dcss_r2,core_area_um2,6.54727e+06
dcss_r2,die_area_um2,6.66643e+06
dcss_r2,excepted_endpoints,1818
dcss_r2,exceptions,18
dcss_r2,hold_slack_ns,0.094842
dcss_r2,max_delays_ns,6
dcss_r2,period_ns,7.5
dcss_r2,power_mw,107.142
dcss_r2,setup_slack_ns,0.838271
dcss_r2,synth_cells,8174
dcss_r2,timed_endpoints,14357
dcss_r2,wire_length_um,3.06798e+06
dcss_r21,bench_cycles,10437
dcss_r21,bench_lane_latency_cycles,2.263
dcss_r21,bench_output_rate,1
dcss_r21,bench_workload_end_ns,77687
dcss_r21,bench_workload_start_ns,39093
dcss_r21,cell_area_um2,290729
dcss_r21,core_area_um2,6.54727e+06
dcss_r21,die_area_um2,6.66643e+06
dcss_r21,excepted_endpoints,1820
dcss_r21,exceptions,18
dcss_r21,hold_slack_ns,0.095349
dcss_r21,max_delays_ns,6
dcss_r21,period_ns,7.5
dcss_r21,power_mw,107.148
dcss_r21,setup_slack_ns,0.78247
dcss_r21,synth_cells,8160
dcss_r21,timed_endpoints,14365
dcss_r21,wire_length_um,3.07567e+06
dcss_r51,bench_cycles,10455
dcss_r51,bench_lane_latency_cycles,2.171
dcss_r51,bench_output_rate,1
dcss_r51,bench_workload_end_ns,69107
dcss_r51,bench_workload_start_ns,34765
dcss_r51,cell_area_um2,296549
dcss_r51,core_area_um2,6.54727e+06
dcss_r51,die_area_um2,6.66643e+06
dcss_r51,excepted_endpoints,1838
dcss_r51,exceptions,18
dcss_r51,hold_slack_ns,0.097326
dcss_r51,max_delays_ns,6
dcss_r51,output_rate_msps,149.993
dcss_r51,period_ns,6.667
dcss_r51,power_mw,85.6522
dcss_r51,setup_slack_ns,0.586477
dcss_r51,synth_cells,8313
dcss_r51,timed_endpoints,14447
dcss_r51,wire_length_um,3.10041e+06
dcss_sp,bench_cycles,10455
dcss_sp,bench_lane_latency_cycles,2.171
dcss_sp,bench_output_rate,1
dcss_sp,bench_workload_end_ns,69107
dcss_sp,bench_workload_start_ns,34765
dcss_sp,cell_area_um2,290767
dcss_sp,core_area_um2,6.06369e+06
dcss_sp,die_area_um2,6.17839e+06
dcss_sp,excepted_endpoints,1820
dcss_sp,exceptions,18
dcss_sp,hold_slack_ns,0.089213
dcss_sp,max_delays_ns,6
dcss_sp,output_rate_msps,149.993
dcss_sp,period_ns,6.667
dcss_sp,power_mw,108.932
dcss_sp,setup_slack_ns,0.427598
dcss_sp,synth_cells,8188
dcss_sp,timed_endpoints,14369
dcss_sp,wire_length_um,2.87497e+06
slot,bench_cycles,10437
slot,bench_lane_latency_cycles,2.263
slot,bench_output_rate,1
slot,bench_workload_end_ns,77687
slot,bench_workload_start_ns,39093
slot,cell_area_um2,356727
slot,core_area_um2,1.02575e+06
slot,die_area_um2,1.04309e+06
slot,excepted_endpoints,0
slot,exceptions,4
slot,hold_slack_ns,0.067322
slot,period_ns,7.5
slot,power_mw,22.4234
slot,setup_slack_ns,0.576751
slot,synth_cells,22953
slot,timed_endpoints,8438
slot,wire_length_um,978415
slot_150,bench_cycles,10455
slot_150,bench_lane_latency_cycles,2.171
slot_150,bench_output_rate,1
slot_150,bench_workload_end_ns,69107
slot_150,bench_workload_start_ns,34765
slot_150,cell_area_um2,376278
slot_150,core_area_um2,1.02575e+06
slot_150,die_area_um2,1.04309e+06
slot_150,excepted_endpoints,0
slot_150,exceptions,4
slot_150,hold_slack_ns,0.085563
slot_150,period_ns,6.667
slot_150,power_mw,25.6487
slot_150,setup_slack_ns,0.370737
slot_150,synth_cells,23089
slot_150,timed_endpoints,8438
slot_150,wire_length_um,1.02538e+06
slot_lp,bench_cycles,10455
slot_lp,bench_lane_latency_cycles,2.171
slot_lp,bench_output_rate,1
slot_lp,bench_workload_end_ns,69107
slot_lp,bench_workload_start_ns,34765
slot_lp,cell_area_um2,375167
slot_lp,core_area_um2,1.02575e+06
slot_lp,die_area_um2,1.04309e+06
slot_lp,excepted_endpoints,0
slot_lp,exceptions,4
slot_lp,hold_slack_ns,0.110407
slot_lp,period_ns,6.667
slot_lp,power_mw,16.7976
slot_lp,setup_slack_ns,0.331084
slot_lp,synth_cells,22879
slot_lp,timed_endpoints,8588
slot_lp,wire_length_um,1.02314e+06
slot_r2,bench_cycles,10437
slot_r2,bench_lane_latency_cycles,2.263
slot_r2,bench_output_rate,1
slot_r2,bench_workload_end_ns,77687
slot_r2,bench_workload_start_ns,39093
slot_r2,cell_area_um2,364994
slot_r2,core_area_um2,1.02575e+06
slot_r2,die_area_um2,1.04309e+06
slot_r2,excepted_endpoints,0
slot_r2,exceptions,4
slot_r2,hold_slack_ns,0.102746
slot_r2,period_ns,7.5
slot_r2,power_mw,22.688
slot_r2,setup_slack_ns,0.761153
slot_r2,synth_cells,22953
slot_r2,timed_endpoints,8438
slot_r2,wire_length_um,979845
slot_r51,bench_cycles,10455
slot_r51,bench_lane_latency_cycles,2.171
slot_r51,bench_output_rate,1
slot_r51,bench_workload_end_ns,69107
slot_r51,bench_workload_start_ns,34765
slot_r51,cell_area_um2,384963
slot_r51,core_area_um2,1.02575e+06
slot_r51,die_area_um2,1.04309e+06
slot_r51,excepted_endpoints,0
slot_r51,exceptions,4
slot_r51,hold_slack_ns,0.107492
slot_r51,period_ns,6.667
slot_r51,power_mw,16.5757
slot_r51,setup_slack_ns,0.412179
slot_r51,synth_cells,22801
slot_r51,timed_endpoints,8588
slot_r51,wire_length_um,1.0739e+06
slot_sp,bench_cycles,10455
slot_sp,bench_lane_latency_cycles,2.171
slot_sp,bench_output_rate,1
slot_sp,bench_workload_end_ns,69107
slot_sp,bench_workload_start_ns,34765
slot_sp,cell_area_um2,387852
slot_sp,core_area_um2,907022
slot_sp,die_area_um2,923323
slot_sp,excepted_endpoints,0
slot_sp,exceptions,4
slot_sp,hold_slack_ns,0.102524
slot_sp,period_ns,6.667
slot_sp,power_mw,22.5665
slot_sp,setup_slack_ns,0.425764
slot_sp,synth_cells,23367
slot_sp,timed_endpoints,9446
slot_sp,wire_length_um,1.02053e+06

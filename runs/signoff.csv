name,figure,value
stcd,bench_capacity_mbps,425.34
stcd,bench_steps_per_cycle,1.0004
stcd,bench_traffic_end_ns,27132.1
stcd,bench_traffic_start_ns,6455.2
stcd,cell_area_um2,9377.32
stcd,core_area_um2,28407.7
stcd,die_area_um2,29914.2
stcd,excepted_endpoints,3014
stcd,exceptions,15
stcd,hold_slack_ns,0.01016
stcd,max_delays_ns,31.176
stcd,period_ns,1.176
stcd,power_mw,63.8734
stcd,setup_slack_ns,0.08673
stcd,synth_cells,55053
stcd,timed_endpoints,45472
stcd,wire_length_um,409039
stcd_eco1,bench_capacity_mbps,425.34
stcd_eco1,bench_steps_per_cycle,1.0004
stcd_eco1,bench_traffic_end_ns,27132.1
stcd_eco1,bench_traffic_start_ns,6455.2
stcd_eco1,cell_area_um2,9841.06
stcd_eco1,core_area_um2,28407.7
stcd_eco1,die_area_um2,29914.2
stcd_eco1,excepted_endpoints,3014
stcd_eco1,exceptions,15
stcd_eco1,hold_slack_ns,0.004391
stcd_eco1,max_delays_ns,31.176
stcd_eco1,period_ns,1.176
stcd_eco1,power_mw,64.0719
stcd_eco1,setup_slack_ns,0.016111
stcd_eco1,synth_cells,59340
stcd_eco1,timed_endpoints,45592
stcd_eco1,wire_length_um,451507
stcd_g950,bench_capacity_mbps,475.48
stcd_g950,bench_steps_per_cycle,1.0004
stcd_g950,bench_traffic_end_ns,24951.9
stcd_g950,bench_traffic_start_ns,6455.2
stcd_g950,cell_area_um2,10131.7
stcd_g950,core_area_um2,28407.7
stcd_g950,die_area_um2,29914.2
stcd_g950,excepted_endpoints,3014
stcd_g950,exceptions,15
stcd_g950,hold_slack_ns,0.01047
stcd_g950,max_delays_ns,31.052
stcd_g950,period_ns,1.052
stcd_g950,power_mw,70.9377
stcd_g950,setup_slack_ns,0.092253
stcd_g950,synth_cells,59609
stcd_g950,timed_endpoints,45592
stcd_g950,wire_length_um,444920
stcd_r12,bench_capacity_mbps,425.34
stcd_r12,bench_steps_per_cycle,1.0004
stcd_r12,bench_traffic_end_ns,27132.1
stcd_r12,bench_traffic_start_ns,6455.2
stcd_r12,cell_area_um2,9990.61
stcd_r12,core_area_um2,28407.7
stcd_r12,die_area_um2,29914.2
stcd_r12,excepted_endpoints,3014
stcd_r12,exceptions,15
stcd_r12,hold_slack_ns,0.011398
stcd_r12,max_delays_ns,31.176
stcd_r12,period_ns,1.176
stcd_r12,power_mw,64.0229
stcd_r12,setup_slack_ns,0.105229
stcd_r12,synth_cells,59340
stcd_r12,timed_endpoints,45592
stcd_r12,wire_length_um,445988
stcd_r14,bench_capacity_mbps,425.34
stcd_r14,bench_steps_per_cycle,1.0004
stcd_r14,bench_traffic_end_ns,27132.1
stcd_r14,bench_traffic_start_ns,6455.2
stcd_r14,cell_area_um2,9813.55
stcd_r14,core_area_um2,28407.7
stcd_r14,die_area_um2,29914.2
stcd_r14,excepted_endpoints,3014
stcd_r14,exceptions,15
stcd_r14,hold_slack_ns,0.009357
stcd_r14,max_delays_ns,31.176
stcd_r14,period_ns,1.176
stcd_r14,power_mw,63.1728
stcd_r14,setup_slack_ns,0.101304
stcd_r14,synth_cells,59340
stcd_r14,timed_endpoints,45592
stcd_r14,wire_length_um,444410
stcd_r15,bench_capacity_mbps,425.34
stcd_r15,bench_steps_per_cycle,1.0004
stcd_r15,bench_traffic_end_ns,27132.1
stcd_r15,bench_traffic_start_ns,6455.2
stcd_r15,cell_area_um2,9959.82
stcd_r15,core_area_um2,28407.7
stcd_r15,die_area_um2,29914.2
stcd_r15,excepted_endpoints,3082
stcd_r15,exceptions,15
stcd_r15,hold_slack_ns,0.008933
stcd_r15,max_delays_ns,31.176
stcd_r15,period_ns,1.176
stcd_r15,power_mw,62.6648
stcd_r15,setup_slack_ns,0.051824
stcd_r15,synth_cells,60801
stcd_r15,timed_endpoints,45692
stcd_r15,wire_length_um,449030
stcd_r16,bench_capacity_mbps,475.48
stcd_r16,bench_steps_per_cycle,1.0004
stcd_r16,bench_traffic_end_ns,24951.9
stcd_r16,bench_traffic_start_ns,6455.2
stcd_r16,cell_area_um2,10073.5
stcd_r16,core_area_um2,28407.7
stcd_r16,die_area_um2,29914.2
stcd_r16,excepted_endpoints,3082
stcd_r16,exceptions,15
stcd_r16,hold_slack_ns,0.007617
stcd_r16,max_delays_ns,31.052
stcd_r16,period_ns,1.052
stcd_r16,power_mw,69.3607
stcd_r16,setup_slack_ns,0.052653
stcd_r16,synth_cells,61698
stcd_r16,timed_endpoints,45692
stcd_r16,wire_length_um,469364
stcd_r17,bench_capacity_mbps,425.34
stcd_r17,bench_steps_per_cycle,1.0004
stcd_r17,bench_traffic_end_ns,27132.1
stcd_r17,bench_traffic_start_ns,6455.2
stcd_r17,cell_area_um2,9966.42
stcd_r17,core_area_um2,28407.7
stcd_r17,die_area_um2,29914.2
stcd_r17,excepted_endpoints,3082
stcd_r17,exceptions,15
stcd_r17,hold_slack_ns,0.009297
stcd_r17,max_delays_ns,31.176
stcd_r17,period_ns,1.176
stcd_r17,power_mw,62.6853
stcd_r17,setup_slack_ns,0.049367
stcd_r17,synth_cells,60729
stcd_r17,timed_endpoints,45696
stcd_r17,wire_length_um,443530
stcd_r18,bench_capacity_mbps,475.48
stcd_r18,bench_steps_per_cycle,1.0004
stcd_r18,bench_traffic_end_ns,24951.9
stcd_r18,bench_traffic_start_ns,6455.2
stcd_r18,cell_area_um2,10128.5
stcd_r18,core_area_um2,28407.7
stcd_r18,die_area_um2,29914.2
stcd_r18,excepted_endpoints,3082
stcd_r18,exceptions,15
stcd_r18,hold_slack_ns,0.007466
stcd_r18,max_delays_ns,31.052
stcd_r18,period_ns,1.052
stcd_r18,power_mw,69.2362
stcd_r18,setup_slack_ns,0.040032
stcd_r18,synth_cells,61694
stcd_r18,timed_endpoints,45696
stcd_r18,wire_length_um,464074
stcd_r19,bench_capacity_mbps,425.34
stcd_r19,bench_steps_per_cycle,1.0004
stcd_r19,bench_traffic_end_ns,27132.1
stcd_r19,bench_traffic_start_ns,6455.2
stcd_r19,cell_area_um2,9966.67
stcd_r19,core_area_um2,28407.7
stcd_r19,die_area_um2,29914.2
stcd_r19,excepted_endpoints,3082
stcd_r19,exceptions,15
stcd_r19,hold_slack_ns,0.009297
stcd_r19,max_delays_ns,31.176
stcd_r19,period_ns,1.176
stcd_r19,power_mw,62.6853
stcd_r19,setup_slack_ns,0.049367
stcd_r19,synth_cells,60932
stcd_r19,timed_endpoints,45696
stcd_r19,wire_length_um,443550
stcd_r110,bench_capacity_mbps,475.48
stcd_r110,bench_steps_per_cycle,1.0004
stcd_r110,bench_traffic_end_ns,24951.9
stcd_r110,bench_traffic_start_ns,6455.2
stcd_r110,cell_area_um2,10128.5
stcd_r110,core_area_um2,28407.7
stcd_r110,die_area_um2,29914.2
stcd_r110,excepted_endpoints,3082
stcd_r110,exceptions,15
stcd_r110,hold_slack_ns,0.007466
stcd_r110,max_delays_ns,31.052
stcd_r110,period_ns,1.052
stcd_r110,power_mw,69.2362
stcd_r110,setup_slack_ns,0.040032
stcd_r110,synth_cells,61653
stcd_r110,timed_endpoints,45696
stcd_r110,wire_length_um,464087

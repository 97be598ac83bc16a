name,figure,value
stcd,bench_capacity_mbps,425.34
stcd,bench_steps_per_cycle,1.0004
stcd,bench_traffic_end_ns,27412
stcd,bench_traffic_start_ns,6735.2
stcd,cell_area_um2,9859.61
stcd,core_area_um2,28407.7
stcd,die_area_um2,29914.2
stcd,excepted_endpoints,3014
stcd,exceptions,15
stcd,hold_slack_ns,0.009558
stcd,max_delays_ns,31.176
stcd,period_ns,1.176
stcd,power_mw,64.0785
stcd,setup_slack_ns,0.088894
stcd,synth_cells,54939
stcd,timed_endpoints,45472
stcd,wire_length_um,418748

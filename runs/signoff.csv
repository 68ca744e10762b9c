name,figure,value
vailima_bdm,bench_cycles,16390
vailima_bdm,bench_in_step_to_back_end_beats_per_cycle,0.945
vailima_bdm,bench_in_step_to_host_beats_per_cycle,0.943
vailima_bdm,bench_split_to_back_end_beats_per_cycle,1
vailima_bdm,bench_split_to_host_beats_per_cycle,0.968
vailima_bdm,bench_to_back_end_beats_per_cycle,0.948
vailima_bdm,bench_to_host_beats_per_cycle,0.948
vailima_bdm,cell_area_um2,16502.3
vailima_bdm,core_area_um2,87357.4
vailima_bdm,die_area_um2,89982.2
vailima_bdm,excepted_endpoints,12
vailima_bdm,exceptions,6
vailima_bdm,hold_slack_ns,0.008911
vailima_bdm,max_delays_ns,0.943
vailima_bdm,period_ns,0.943
vailima_bdm,power_mw,127.632
vailima_bdm,setup_slack_ns,0.032965
vailima_bdm,synth_cells,67571
vailima_bdm,timed_endpoints,115607
vailima_bdm,wire_length_um,1.42925e+06

name,figure,value
vailima_bdm,bench_cycles,15892
vailima_bdm,bench_in_step_to_back_end_beats_per_cycle,0.958
vailima_bdm,bench_in_step_to_host_beats_per_cycle,0.942
vailima_bdm,bench_split_to_back_end_beats_per_cycle,1
vailima_bdm,bench_split_to_host_beats_per_cycle,0.997
vailima_bdm,bench_to_back_end_beats_per_cycle,0.973
vailima_bdm,bench_to_host_beats_per_cycle,0.978
vailima_bdm,cell_area_um2,18634.2
vailima_bdm,core_area_um2,87357.4
vailima_bdm,die_area_um2,89982.2
vailima_bdm,excepted_endpoints,12
vailima_bdm,exceptions,6
vailima_bdm,hold_slack_ns,0.012824
vailima_bdm,max_delays_ns,0.943
vailima_bdm,period_ns,0.943
vailima_bdm,power_mw,132.639
vailima_bdm,setup_slack_ns,0.024398
vailima_bdm,synth_cells,79145
vailima_bdm,timed_endpoints,122535
vailima_bdm,wire_length_um,1.56854e+06

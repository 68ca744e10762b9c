name,figure,value
vailima_bdm,bench_cycles,15224
vailima_bdm,bench_in_step_to_back_end_beats_per_cycle,0.998
vailima_bdm,bench_in_step_to_host_beats_per_cycle,0.998
vailima_bdm,bench_split_to_back_end_beats_per_cycle,1
vailima_bdm,bench_split_to_host_beats_per_cycle,0.999
vailima_bdm,bench_to_back_end_beats_per_cycle,0.987
vailima_bdm,bench_to_host_beats_per_cycle,0.992
vailima_bdm,cell_area_um2,18932.1
vailima_bdm,core_area_um2,87357.4
vailima_bdm,die_area_um2,89982.2
vailima_bdm,excepted_endpoints,12
vailima_bdm,exceptions,6
vailima_bdm,hold_slack_ns,0.011336
vailima_bdm,max_delays_ns,0.943
vailima_bdm,period_ns,0.943
vailima_bdm,power_mw,134.298
vailima_bdm,setup_slack_ns,0.026544
vailima_bdm,synth_cells,84023
vailima_bdm,timed_endpoints,122711
vailima_bdm,wire_length_um,1.62745e+06

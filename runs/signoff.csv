name,figure,value
vailima_bdm,bench_cycles,16390
vailima_bdm,bench_in_step_to_back_end_beats_per_cycle,0.945
vailima_bdm,bench_in_step_to_host_beats_per_cycle,0.943
vailima_bdm,bench_split_to_back_end_beats_per_cycle,1
vailima_bdm,bench_split_to_host_beats_per_cycle,0.968
vailima_bdm,bench_to_back_end_beats_per_cycle,0.948
vailima_bdm,bench_to_host_beats_per_cycle,0.948
vailima_bdm,cell_area_um2,18881.3
vailima_bdm,core_area_um2,91323.9
vailima_bdm,die_area_um2,94007.3
vailima_bdm,synth_cells,88502

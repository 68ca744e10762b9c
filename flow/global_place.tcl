source flow/setup.tcl
load_stage 2_pdn

# a first placement gives the flops their places for the chain order
global_placement -density 0.6
source flow/scan_stitch.tcl

global_placement -timing_driven -routability_driven -density 0.6
estimate_parasitics -placement
report_worst_slack -max > $reports/3_global_place.rpt
report_tns >> $reports/3_global_place.rpt

save_stage 3_global_place

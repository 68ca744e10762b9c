source flow/corners.tcl
load_stage 5_cts

global_route -guide_file $results/route.guide -congestion_report_file $reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 6_global_route_first

# repair on the routes; moved and new cells are routed again at the end
global_route -start_incremental
repair_limits
repair_timing -setup -skip_pin_swap
repair_hold
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_corners 6_global_route
check_antennas -report_file $reports/6_antennas.rpt

write_guides $results/route.guide
save_stage 6_global_route

source flow/corners.tcl
load_stage 6_global_route
read_guides $results/route.guide

detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1
save_stage 7_route

source flow/corners.tcl
load_stage 7_route

# a slew limit 20 ps under the slow corner's 320 ps keeps the extracted nets clear of it at sign-off
set_max_transition 300 [current_design]

# the last hold, setup and slew misses, repaired on the extracted routes; changed nets are routed
# again; scan_en stays held, since its setup would be timed at the functional periods, and the scan
# inputs' hold is checked whatever the enable
repair_routed_timing -hold_margin 8 -extract_args "-ext_model_file $platform/rcx_patterns.rules"

report_corners 7_eco
save_stage 7_eco

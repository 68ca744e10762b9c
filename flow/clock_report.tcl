source flow/corners.tcl
set corner [lindex $corners 0]
read_db $results/8_final.odb
source $platform/setRC.tcl
read_spef $results/$design.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# insertion without the derates, so that the spread is the tree's own
unset_timing_derate
set report $::env(CLOCK_REPORT)
file delete $report
foreach clock {clk_core clk_ctl clk_flash} {
  report_clock_latency -clock $clock >> $report
}

source flow/setup.tcl
load_stage 3_global_place
estimate_parasitics -placement

# port buffers, then slew, capacitance and fan-out repair (the scan enable gets its tree here)
buffer_ports -inputs -outputs
# each port keeps its buffer: the net between a port and its one buffer is left as it is, so no
# later repair can take the buffer out and join the port to logic
set held_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {![string match BUF* [$master getName]]} continue
  $net setDoNotTouch 1
  incr held_ports
}
puts "place: $held_ports port nets held with their buffers"
repair_design
repair_timing -setup -skip_pin_swap

# spare cells for later changes in metal, each cluster legalized around its point
source flow/spare_cells.tcl
dict for {index cluster} $spares {
  lassign $cluster x y members
  foreach inst $members {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/4_place_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/4_place_paths.rpt
report_worst_slack -max > $reports/4_place.rpt
report_worst_slack -min >> $reports/4_place.rpt
report_tns >> $reports/4_place.rpt
report_design_area >> $reports/4_place.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/4_place.rpt

save_stage 4_place
write_def $results/${design}_placed.def

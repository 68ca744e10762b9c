source flow/corners.tcl
read_def $results/10_final.def
set_dont_use [read_list $::env(CELLS_DIR)/dont_use.txt]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
read_constraints 1

set block [ord::get_db_block]
set report [open $reports/10_metal.txt a]

# the layers that the change altered: shapes of the touched nets found before or after only
set handle [open $results/10_touched.txt]
set touched [split [string trim [read $handle]] "\n"]
close $handle
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set after {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      foreach box [$via getBoxes] {
        dict set after "[[$box getTechLayer] getName] $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]" 1
      }
    } else {
      dict set after "[[$shape getTechLayer] getName] $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]" 1
    }
  }
}
set before {}
set handle [open $results/10_old_shapes.txt]
while {[gets $handle line] >= 0} {
  dict set before $line 1
}
close $handle
set removed {}
set added {}
dict for {line value} $before {
  if {![dict exists $after $line]} {
    dict incr removed [lindex $line 0]
  }
}
dict for {line value} $after {
  if {![dict exists $before $line]} {
    dict incr added [lindex $line 0]
  }
}
set altered [lsort -unique [concat [dict keys $removed] [dict keys $added]]]
foreach layer $altered {
  set out [expr {[dict exists $removed $layer] ? [dict get $removed $layer] : 0}]
  set in [expr {[dict exists $added $layer] ? [dict get $added $layer] : 0}]
  puts $report "layer $layer: $out shapes of the touched nets removed, $in added"
}
puts $report "layers altered: [join $altered { }]"
puts "metal: layers altered: [join $altered { }]"
close $report

check_antennas -report_file $reports/10_antennas.rpt
drt::check_drc -output_file $reports/10_drc.rpt
save_stage 8_final
write_def $results/$design.def
set fillers {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach flavour {R L SL} {
    lappend fillers ${size}_ASAP7_75t_$flavour
  }
}
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $results/${design}_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$design.spef
read_spef $results/$design.spef
report_corners 10_metal

source flow/corners.tcl
load_stage 7_route
read_guides $results/route.guide

# The routes' parasitics are taken from a written SPEF read back: the extraction's own annotation
# gave one routed net 8.3 fF of wire where its SPEF gives 29.6, and the repairs then missed slew
# that the final report and sign-off saw.
proc annotate {name} {
  global platform results
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$name.spef
  read_spef $results/$name.spef
}
annotate 7_route
report_corners 7_route

# pins and places before a repair, to find the nets that it changes
set block [ord::get_db_block]
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
proc take_snapshot {} {
  global block before places
  set before {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_pins $net]
  }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
}

# every net whose pins changed or moved loses its wires and is routed again
proc route_changed {round} {
  global block before places reports
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set moved [expr {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$moved} break
      if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne [$inst getLocation]} {
        set moved 1
      }
    }
    if {$moved} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "eco $round: $changed nets routed again"
  global_route -end_incremental
  if {$changed > 0} {
    detailed_route -output_drc $reports/7_eco_${round}_drc.rpt -verbose 1
  }
  return $changed
}

# Round 1: the last setup and hold misses, repaired on the extracted routes with scan_en held;
# setup only by larger cells, faster threshold voltages and new buffers, since a full repair
# here resizes and moves cells across the whole block.
take_snapshot
global_route -start_incremental
repair_timing -setup -skip_pin_swap -sequence "sizeup,vt_swap,buffer"
repair_timing -hold -hold_margin 8
detailed_placement
route_changed timing
annotate 7_eco_timing

# Round 2: slew and capacitance on the new routes, with scan_en free as in shift mode, where the
# setup repair's buffers can drive a long wire.
take_snapshot
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
if {[route_changed limits] > 0} {
  annotate 7_eco
} else {
  file copy -force $results/7_eco_timing.spef $results/7_eco.spef
}
report_corners 7_eco
save_stage 7_eco

source flow/corners.tcl
load_stage 7_route
read_guides $results/route.guide
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_corners 7_route

# pins and places before the repair, to find the nets that it changes
set block [ord::get_db_block]
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# the last setup and hold misses, repaired on the extracted routes with scan_en held; setup only
# by larger cells, faster threshold voltages and new buffers, since a full repair here resizes
# and moves cells across the whole block. The worst miss left is an input port's path through
# an adder, which sizing alone did not close, and the SLVT share is far below its cap.
global_route -start_incremental
repair_timing -setup -skip_pin_swap -sequence "sizeup,vt_swap,buffer"
repair_timing -hold -hold_margin 8
detailed_placement
# legalizing can leave a new buffer far from its driver or its loads: slew and capacitance are
# repaired on the legal places, and the few buffers this adds are legalized in turn
repair_design
detailed_placement

# every net whose pins changed or moved loses its wires and is routed again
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
puts "eco: $changed nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_corners 7_eco
save_stage 7_eco

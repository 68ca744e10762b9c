# the touched nets are routed in a scratch copy of the design, in which every other net is held as
# special wiring, so that the router moves none of them; their wiring then goes back into the
# patched design by name
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$sram.lef
}
read_def $results/10_patched.def
set block [ord::get_db_block]

set handle [open $results/10_touched.txt]
set touched {}
foreach name [split [string trim [read $handle]] "\n"] {
  dict set touched $name 1
}
close $handle

# held nets: each wire shape becomes a special box of its own net
proc hold_wiring {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
  hold_wiring $net
  $net setSpecial
  incr held
}
puts "metal: $held nets held, [dict size $touched] to route"

# wiring of a net as a set of shapes
proc net_shapes {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      dict set found "[$via getName] [$shape xMin] [$shape yMin]" 1
    } else {
      dict set found "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]" 1
    }
  }
  return $found
}

# new nets and nets routed anew keep to M2-M4; nets that only gain pins keep their wiring, which the
# router extends, and no wire goes above the highest layer that those nets already use, since the
# router would route a net with wire above its top layer anew
set kept {}
set fresh {}
set top 4
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    dict set kept $name [net_shapes $net]
    foreach shape [dict keys [dict get $kept $name]] {
      if {[regexp {^M([0-9])$} [lindex $shape 0] -> level] || [regexp {^VIA([0-9])([0-9])$} [lindex $shape 0] -> below level]} {
        set top [expr {max($top, $level)}]
      }
    }
  } else {
    lappend fresh [get_nets $name]
  }
}
set top_layer M$top
puts "metal: top routing layer $top_layer"
set_net_routing -layers M2-M4 $fresh
global_route -guide_file $results/10_route.guide -verbose
detailed_route -no_timing -top_routing_layer $top_layer -output_drc $reports/10_route_drc.rpt -verbose 1

set moved 0
set lost 0
dict for {name before} $kept {
  set after [net_shapes [$block findNet $name]]
  set missing 0
  foreach shape [dict keys $before] {
    if {![dict exists $after $shape]} {
      incr missing
    }
  }
  if {$missing} {
    incr moved
    incr lost $missing
    puts "metal: $name lost $missing of its [dict size $before] shapes"
  }
}
puts "metal: [dict size $kept] nets kept their wiring and gained pins, $moved of them lost $lost shapes"
write_def $results/10_routed.def

source flow/corners.tcl
load_stage 8_start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $reports/10_metal.txt w]
proc note {text} {
  puts "metal: $text"
  puts $::report $text
}

# the patch names gates of the spare kinds and the pins of present cells that they drive
set gates {}
set gate_pins {}
set rewired {}
proc eco_cell {name master} {
  lappend ::gates $name
  dict set ::gate_pins $name master $master
  dict set ::gate_pins $name pins {}
}
proc eco_pin {name pin net_name} {
  if {[dict exists $::gate_pins $name]} {
    dict set ::gate_pins $name pins $pin $net_name
  } else {
    lappend ::rewired [list $name $pin $net_name]
  }
}
foreach command {eco_register eco_remove eco_port} {
  proc $command {args} "error \"metal: $command is not a metal change\""
}
source $::env(ECO_PATCH)
note "patch: [llength $gates] gates, [llength $rewired] pins of present cells driven again"

# spare cells not yet used: every input still on the tie net of its cluster
set free_spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_[0-9]+$} [$inst getName] -> cluster]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_spares [[$inst getMaster] getName] $inst
  }
}
dict for {master insts} $free_spares {
  note "spares free before the change: [llength $insts] $master"
}

# each gate takes the free spare of its kind nearest the middle of what it connects to
set assigned {}
proc net_points {net_name gate} {
  set points {}
  foreach other $::gates {
    if {$other eq $gate || ![dict exists $::assigned $other]} continue
    dict for {pin name} [dict get $::gate_pins $other pins] {
      if {$name eq $net_name} {
        lappend points [[dict get $::assigned $other] getLocation]
      }
    }
  }
  foreach change $::rewired {
    lassign $change name pin target
    if {$target eq $net_name} {
      lappend points [[[ord::get_db_block] findInst $name] getLocation]
    }
  }
  set net [[ord::get_db_block] findNet $net_name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [[$iterm getInst] getLocation]
      }
    }
  }
  return $points
}
proc gate_target {gate} {
  set xs {}
  set ys {}
  dict for {pin name} [dict get $::gate_pins $gate pins] {
    foreach point [net_points $name $gate] {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
  }
  if {$xs eq ""} {
    error "metal: gate $gate connects to nothing placed"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc take_spare {gate} {
  set master [dict get $::gate_pins $gate master]
  if {![dict exists $::free_spares $master]} {
    error "metal: no free spare of kind $master"
  }
  lassign [gate_target $gate] x y
  set best ""
  set best_distance 1e18
  foreach inst [dict get $::free_spares $master] {
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal: no free spare of kind $master left"
  }
  set remaining [lsearch -all -inline -not -exact [dict get $::free_spares $master] $best]
  dict set ::free_spares $master $remaining
  dict set ::assigned $gate $best
}
foreach gate $gates {
  take_spare $gate
}

# a few rounds in which each gate moves to the best spare now that its neighbours are known
for {set round 0} {$round < 4} {incr round} {
  set moves 0
  foreach gate $gates {
    set inst [dict get $assigned $gate]
    set master [dict get $gate_pins $gate master]
    dict lappend free_spares $master $inst
    dict unset assigned $gate
    take_spare $gate
    if {[dict get $assigned $gate] ne $inst} {
      incr moves
    }
  }
  if {$moves == 0} break
}

# wiring: a used spare's inputs leave the tie net; nets that change lose their wires
set touched {}
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL" && [string match $::env(ECO_PREFIX)_* $name]} {
    set net [odb::dbNet_create $block $name]
  }
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  return $net
}
proc connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    dict set ::losing [$old getName] 1
    $iterm disconnect
  }
  set net [eco_net $net_name]
  $iterm connect $net
  dict set ::touched [$net getName] 1
}
set losing {}
set clusters {}
foreach gate $gates {
  set inst [dict get $assigned $gate]
  regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
  dict lappend clusters $cluster [$inst getName]
  dict for {pin name} [dict get $gate_pins $gate pins] {
    connect $inst $pin $name
  }
  lassign [$inst getLocation] x y
  note [format "gate %s %s on %s at (%.2f, %.2f) um" $gate [dict get $gate_pins $gate master] [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach change $rewired {
  lassign $change name pin target
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  connect $inst $pin $target
  note "pin $name/$pin now on $target"
}
dict for {cluster names} $clusters {
  note "cluster $cluster: [llength $names] spares used ([join $names {, }])"
}

# nothing may be left open: every input of a placed cell sits on a net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "metal: input [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}

# nets that lose a pin are routed anew, and their old wiring is counted by layer; nets that only
# gain pins keep their wiring, which the router extends
proc layer_counts {net} {
  set counts {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $counts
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
      foreach box [$via getBoxes] {
        dict incr counts [[$box getTechLayer] getName]
      }
    } else {
      dict incr counts [[$shape getTechLayer] getName]
    }
  }
  return $counts
}
# every shape of the touched nets before the change, to tell afterwards which layers it altered
proc write_shapes {nets path} {
  set handle [open $path w]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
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
          puts $handle "[[$box getTechLayer] getName] [$net getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]"
        }
      } else {
        puts $handle "[[$shape getTechLayer] getName] [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  close $handle
}
write_shapes [lmap name [dict keys $touched] {$block findNet $name}] $results/10_old_shapes.txt

set old_layers {}
set touched_file [open $results/10_touched.txt w]
set kept 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  puts $touched_file $name
  if {![dict exists $losing $name]} {
    incr kept
    continue
  }
  set counts [layer_counts $net]
  dict for {layer count} $counts {
    dict incr old_layers $layer $count
  }
  note "routed anew: $name ([join [lsort [dict keys $counts]] { }])"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $touched_file
note "touched nets: [dict size $touched], of which $kept keep their wiring and gain pins"
dict for {layer count} $old_layers {
  note "old wiring of the nets routed anew on $layer: $count shapes"
}
write_def $results/10_patched.def
close $report

source flow/image_layout.tcl

# the release's cells in grey; the change's cells, the repair's buffers and the spare clusters drawn
# as marks of 2.5 um, since a cell is a fraction of a pixel at this scale
set prefix $::env(ECO_PREFIX)
set start {}
set handle [open $::env(IMAGE_START_DEF)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+- (\S+) } $line -> name]} {
    dict set start $name 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  }
}
close $handle
set mark 2.5
set shapes [open $::env(IMAGE_SHAPES) w]
puts $shapes "die $::env(DESIGN) [microns [$block getDieArea]]"
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $shapes "region [$region getName] [microns $box]"
  }
}
set marks {}
set count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    puts $shapes "macro $name [microns [$inst getBBox]]"
    continue
  }
  if {[$master getType] ne "CORE" || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    continue
  }
  set escaped [string map {[ \\[ ] \\]} $name]
  if {[string match spare_* $name]} {
    set kind spare
  } elseif {[string match ${prefix}_* $name] || [string match *refused_q* $name]} {
    set kind eco
  } elseif {![dict exists $start $escaped] && ![dict exists $start $name]} {
    set kind repair
  } else {
    puts $shapes "cell placed [microns [$inst getBBox]]"
    continue
  }
  dict incr count $kind
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  lappend marks "cell $kind [expr {$cx - $mark / 2}] [expr {$cy - $mark / 2}] [expr {$cx + $mark / 2}] [expr {$cy + $mark / 2}]"
}
foreach kind {spare repair eco} {
  foreach line $marks {
    if {[lindex $line 1] eq $kind} {
      puts $shapes $line
    }
  }
}
close $shapes
dict for {kind cells} $count {
  puts [format "eco_image: %-6s %5d cells" $kind $cells]
}

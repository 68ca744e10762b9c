source flow/image_layout.tcl

# the release's cells in grey; the change's cells and the spare clusters drawn as marks of at least
# 2.5 um, since a cell is a fraction of a pixel at this scale
set prefix $::env(ECO_PREFIX)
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
  if {[string match ${prefix}_tap_* $name]} {
    set kind tap
  } elseif {[string match ${prefix}_* $name] || [string match *refused_q* $name]} {
    set kind eco
  } elseif {[string match spare_* $name]} {
    set kind spare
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
foreach kind {spare tap eco} {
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

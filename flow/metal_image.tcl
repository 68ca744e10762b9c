source flow/image_layout.tcl

# spare cells that the metal change wired in, and those still tied low, as marks of 2.5 um over the
# placed cells, since a cell is a fraction of a pixel at this scale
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
  if {![regexp {^spare_([0-9]+)_} $name -> cluster]} {
    puts $shapes "cell placed [microns [$inst getBBox]]"
    continue
  }
  set kind spare
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getName] ne "spare_${cluster}_low"} {
      set kind used
    }
  }
  dict incr count $kind
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  lappend marks "cell $kind [expr {$cx - $mark / 2}] [expr {$cy - $mark / 2}] [expr {$cx + $mark / 2}] [expr {$cy + $mark / 2}]"
}
foreach kind {spare used} {
  foreach line $marks {
    if {[lindex $line 1] eq $kind} {
      puts $shapes $line
    }
  }
}
close $shapes
dict for {kind cells} $count {
  puts [format "metal_image: %-5s %5d cells" $kind $cells]
}

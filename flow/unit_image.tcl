source flow/image_layout.tcl

# units by the instance names that synthesis keeps, which are those of registers, clock gates and SRAMs
set units {
  stream {^u_(uas|pcie)_(in|out)\.}
  config {^u_(cfg|bridge|regs)\.}
  xbar {^u_xbar\.}
  bank {^g_bank\W}
  bufmgr {^u_bufmgr\.}
  ring_h2b {^u_ring_h2b\.}
  ring_b2h {^u_ring_b2h\.}
  axi {^u_axi\.}
  pass {^u_pass[01]\.}
}
set seeds {}
set named [dict create]
foreach inst [$block getInsts] {
  foreach {unit pattern} $units {
    if {[regexp $pattern [$inst getName]]} {
      set unit_of($inst) $unit
      lappend seeds $inst
      dict incr named $unit
      break
    }
  }
}
foreach {unit pattern} $units {
  if {![dict exists $named $unit]} {
    error "unit_image: no instance matches $pattern"
  }
}

# a cell that synthesis named by number takes the unit of the nearest register or SRAM that it
# feeds, and failing that of the nearest one that feeds it; each net is walked once, because
# the scan enable and reset nets reach every flop
proc spread {queue direction} {
  upvar unit_of unit_of
  if {$direction eq "fanin"} {
    set from isInputSignal
    set to isOutputSignal
  } else {
    set from isOutputSignal
    set to isInputSignal
  }
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm $from]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [info exists walked($net)] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set walked($net) 1
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {[$other $to] && ![info exists unit_of($cell)]} {
            set unit_of($cell) $unit_of($inst)
            lappend next $cell
          }
        }
      }
    }
    set queue $next
  }
}
spread $seeds fanin
set reached {}
foreach inst [$block getInsts] {
  if {[info exists unit_of($inst)]} {
    lappend reached $inst
  }
}
spread $reached fanout

# shapes for the drawing, in microns
set shapes [open $::env(IMAGE_SHAPES) w]
puts $shapes "die $::env(DESIGN) [microns [$block getDieArea]]"
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $shapes "region [$region getName] [microns $box]"
  }
}

set gates [expr {[info exists ::env(IMAGE_GATES)] && $::env(IMAGE_GATES)}]

# repair, hold and clock tree buffers and the reset synchronizers stay neutral, whatever they drive
set neutral_pattern {^(rebuffer|input|output|load_slew|hold|clkbuf|clkload|scan_out_buffer|u_rst_)}
set count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $shapes "macro [$inst getName] [microns [$inst getBBox]]"
    continue
  }
  if {[$master getType] ne "CORE" || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    continue
  }
  set unit other
  if {[info exists unit_of($inst)] && ![regexp $neutral_pattern [$inst getName]]} {
    set unit $unit_of($inst)
  }
  dict incr count $unit
  puts $shapes "cell $unit [microns [$inst getBBox]]"

  # clock gates as marks 3 um across, over the units, when asked for
  if {$gates && [string match ICG* [$master getName]]} {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    puts $shapes [format "mark gate %.3f %.3f %.3f %.3f" [expr {$x - 1.5}] [expr {$y - 1.5}] [expr {$x + 1.5}] [expr {$y + 1.5}]]
    dict incr count gate
  }
}
close $shapes

dict for {unit cells} $count {
  puts [format "unit_image: %-8s %6d cells" $unit $cells]
}

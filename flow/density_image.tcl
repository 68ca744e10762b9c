source flow/image_layout.tcl
lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# standard cells with taps and end caps; fill cells would hide the placement
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getName] [microns [$inst getBBox]]
  } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
    lappend cells [microns [$inst getBBox]]
  }
}
set rows {}
foreach row [$block getRows] {
  lappend rows [microns [$row getBBox]]
}
set stages {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend stages [$region getName] [microns $box]
  }
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {$width * $height}]
}

# regions from the macros that the floorplan placed
set north_bottom $core_y1
set south_top $core_y0
set field_x0 $core_x1
set field_x1 $core_x0
set column_x0 $core_x1
set column_x1 $core_x0
foreach {name rectangle} $macros {
  lassign $rectangle x0 y0 x1 y1
  if {[regexp {^g_bank\W} $name]} {
    set field_x0 [expr {min($field_x0, $x0)}]
    set field_x1 [expr {max($field_x1, $x1)}]
    if {$y0 > ($core_y0 + $core_y1) / 2} {
      set north_bottom [expr {min($north_bottom, $y0)}]
    } else {
      set south_top [expr {max($south_top, $y1)}]
    }
  } else {
    set column_x0 [expr {min($column_x0, $x0)}]
    set column_x1 [expr {max($column_x1, $x1)}]
  }
}
set regions [list \
  "west strip" [list $core_x0 $core_y0 $field_x0 $core_y1] \
  "west strip, north end" [list $core_x0 $north_bottom $field_x0 $core_y1] \
  "west strip, middle" [list $core_x0 $south_top $field_x0 $north_bottom] \
  "west strip, south end" [list $core_x0 $core_y0 $field_x0 $south_top] \
  "central band" [list $field_x0 $south_top $field_x1 $north_bottom] \
  "north bank row" [list $field_x0 $north_bottom $field_x1 $core_y1] \
  "south bank row" [list $field_x0 $core_y0 $field_x1 $south_top] \
  "corridor" [list $field_x1 $core_y0 $column_x0 $core_y1] \
  "east column" [list $column_x1 $core_y0 $core_x1 $core_y1] \
  "east column, north corner" [list $column_x1 $north_bottom $core_x1 $core_y1] \
  "east column, south corner" [list $column_x1 $core_y0 $core_x1 $south_top] \
  "core" [list $core_x0 $core_y0 $core_x1 $core_y1] \
  {*}$stages]

# bins of cell area over row area, so that macros and their halos do not count as empty
set bin 10.0
set columns [expr {int(ceil(($core_x1 - $core_x0) / $bin))}]
set bin_rows [expr {int(ceil(($core_y1 - $core_y0) / $bin))}]
proc bin_box {i j} {
  global core_x0 core_y0 core_x1 core_y1 bin
  return [list [expr {$core_x0 + $i * $bin}] [expr {$core_y0 + $j * $bin}] \
    [expr {min($core_x1, $core_x0 + ($i + 1) * $bin)}] [expr {min($core_y1, $core_y0 + ($j + 1) * $bin)}]]
}
proc add_to_bins {name rectangle} {
  global core_x0 core_y0 bin columns bin_rows
  upvar $name area
  lassign $rectangle x0 y0 x1 y1
  for {set i [expr {max(0, int(($x0 - $core_x0) / $bin))}]} {$i < $columns && $core_x0 + $i * $bin < $x1} {incr i} {
    for {set j [expr {max(0, int(($y0 - $core_y0) / $bin))}]} {$j < $bin_rows && $core_y0 + $j * $bin < $y1} {incr j} {
      set part [overlap $rectangle [bin_box $i $j]]
      if {$part > 0} {
        set area($i,$j) [expr {[info exists area($i,$j)] ? $area($i,$j) + $part : $part}]
      }
    }
  }
}
foreach rectangle $rows {
  add_to_bins row_area $rectangle
}
foreach rectangle $cells {
  add_to_bins cell_area $rectangle
}

# a bin with less than a quarter of its area in rows lies mostly under a macro and gets no value
foreach key [array names row_area] {
  if {$row_area($key) >= 0.25 * $bin * $bin} {
    set used [expr {[info exists cell_area($key)] ? $cell_area($key) : 0.0}]
    set density($key) [expr {$used / $row_area($key)}]
  }
}

# density by region, with the densest bin whose centre lies in the region
puts [format "density: %-26s %15s %15s %10s %10s %8s %9s" region "x (um)" "y (um)" "rows um2" "cells um2" density "peak bin"]
foreach {name rectangle} $regions {
  set rows_in 0.0
  foreach row $rows {
    set rows_in [expr {$rows_in + [overlap $row $rectangle]}]
  }
  if {$rows_in <= 0} {
    error "density: region $name holds no rows"
  }
  set cells_in 0.0
  foreach cell $cells {
    set cells_in [expr {$cells_in + [overlap $cell $rectangle]}]
  }
  lassign $rectangle x0 y0 x1 y1
  set peak 0.0
  foreach key [array names density] {
    lassign [split $key ,] i j
    set centre_x [expr {$core_x0 + ($i + 0.5) * $bin}]
    set centre_y [expr {$core_y0 + ($j + 0.5) * $bin}]
    if {$centre_x > $x0 && $centre_x < $x1 && $centre_y > $y0 && $centre_y < $y1} {
      set peak [expr {max($peak, $density($key))}]
    }
  }
  puts [format "density: %-26s %7.1f-%-7.1f %7.1f-%-7.1f %10.1f %10.1f %7.1f%% %8.1f%%" $name $x0 $x1 $y0 $y1 \
    $rows_in $cells_in [expr {100.0 * $cells_in / $rows_in}] [expr {100.0 * $peak}]]
}

# shapes for the drawing, with a bin class for each tenth of density
set shapes [open $::env(IMAGE_SHAPES) w]
puts $shapes "die $::env(DESIGN) [microns [$block getDieArea]]"
foreach {name rectangle} $macros {
  puts $shapes "macro $name $rectangle"
}
foreach {name rectangle} $stages {
  puts $shapes "region $name $rectangle"
}
foreach key [array names density] {
  lassign [split $key ,] i j
  puts $shapes "bin [expr {min(9, int(10.0 * $density($key)))}] [bin_box $i $j]"
}
close $shapes

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# spare cells: clusters spread so that every free point of the core lies within 25 um of one,
# and one in each pass-through stage band; inputs tied low, outputs open
set spare_cells {INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R
  OA21x2_ASAP7_75t_R BUFx4_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set spare_reach 25.0
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - 1.5}] [expr {[$box yMin] / double($dbu) - 1.5}] \
      [expr {[$box xMax] / double($dbu) + 1.5}] [expr {[$box yMax] / double($dbu) + 1.5}]]
  }
}
proc in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# free points on a 2.5 um grid, kept 3 um inside the core
lassign $core_box core_x0 core_y0 core_x1 core_y1
set free_points {}
for {set x [expr {$core_x0 + 3.0}]} {$x <= $core_x1 - 3.0} {set x [expr {$x + 2.5}]} {
  for {set y [expr {$core_y0 + 3.0}]} {$y <= $core_y1 - 3.0} {set y [expr {$y + 2.5}]} {
    if {![in_macro $x $y]} {
      lappend free_points [list $x $y]
    }
  }
}

# one cluster in each stage band, then a 36 um lattice snapped to the nearest free point, then one
# at each point still farther than the reach from every cluster
set clusters {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend clusters [list $x $y [$region getName]]
}
proc nearest_cluster {x y} {
  set best 1e9
  foreach cluster $::clusters {
    lassign $cluster cx cy
    set best [expr {min($best, hypot($x - $cx, $y - $cy))}]
  }
  return $best
}
proc nearest_free {x y} {
  set best ""
  set best_distance 1e9
  foreach point $::free_points {
    lassign $point px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}
set lattice 36.0
set columns [expr {int(ceil(($core_x1 - $core_x0) / $lattice))}]
set lines [expr {int(ceil(($core_y1 - $core_y0) / $lattice))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $lines}]
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set point [nearest_free [expr {$core_x0 + ($column + 0.5) * $pitch_x}] [expr {$core_y0 + ($line + 0.5) * $pitch_y}]]
    lassign $point x y
    if {[nearest_cluster $x $y] > $lattice / 2} {
      lappend clusters [list $x $y ""]
    }
  }
}
while 1 {
  set farthest ""
  set farthest_distance $spare_reach
  foreach point $free_points {
    lassign $point x y
    set distance [nearest_cluster $x $y]
    if {$distance > $farthest_distance} {
      set farthest $point
      set farthest_distance $distance
    }
  }
  if {$farthest eq ""} break
  lappend clusters [concat $farthest [list ""]]
}
set spare_count 0
set spares {}
set index 0
foreach cluster $clusters {
  lassign $cluster x y region_name
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${index}_tie]
  set tie_net [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  set cell_index 0
  foreach master $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_$cell_index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $tie_net
      }
    }
    lappend members $inst
    incr cell_index
  }
  if {$region_name ne ""} {
    set group [$block findGroup $region_name]
    foreach inst $members {
      $group addInst $inst
    }
  }
  dict set spares $index [list $x $y $members]
  incr spare_count [llength $members]
  puts [format "spare cluster %d at (%.1f, %.1f) um%s: %d cells" $index $x $y \
    [expr {$region_name eq "" ? "" : " in $region_name"}] [llength $members]]
  incr index
}
puts "spares: [llength $clusters] clusters, $spare_count cells"


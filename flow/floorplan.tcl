source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
after_load

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# outline fixed at release 2.0's first synthesis (46% starting utilization, aspect 1.5)
set die_width 366.228
set die_height 245.700
set margin 2.16
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set row_height 0.27
set tap_distance 25.0
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

source flow/scan_swap.tcl
puts [format "floorplan: core %.3f x %.3f um" $core_width $core_height]

# regions from west to east
set sram_width 16.72
set channel 17.0
set pair_width [expr {2 * $sram_width + $channel}]
set bank_field [expr {4 * $pair_width}]
set macro_column $sram_width

# macro origins on the M4 and M5 track grids and whole sites
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}
proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}
proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# the host, corridor and east regions share what the bank field and macro column leave in the
# proportions 41, 40 and 33; macro origins snap to whole sites and the M4 and M5 tracks, which
# widens the bank field by 2 um, so the corridor starts where the placed field ends
proc regions {core_x0 core_width} {
  global sram_width channel bank_field macro_column
  set spare [expr {$core_width - $bank_field - $macro_column}]
  set host_width [expr {$spare * 41.0 / 114.0}]
  set bank_x0 [expr {$core_x0 + $host_width}]
  set column_x0 [expr {$bank_x0 + $bank_field + $spare * 40.0 / 114.0}]
  set pairs {}
  set west_x [snap_up $bank_x0 0.432]
  for {set pair 0} {$pair < 4} {incr pair} {
    set east_x [snap_up [expr {$west_x + $sram_width + $channel}] 0.432]
    lappend pairs $west_x $east_x
    set west_x [snap_up [expr {$east_x + $sram_width}] 0.432]
  }
  return [list $pairs $west_x [expr {$column_x0 - $west_x}] $column_x0]
}
lassign [regions $core_x0 $core_width] pairs corridor_x0 corridor_width column_x0

# bank pairs: the west bank mirrored, so both banks face the channel; pairs abut back to back
set north_y [snap_down [expr {$core_y1 - 84.0}] 0.048]
set south_y $core_y0
foreach {west_x east_x} $pairs pair {0 1 2 3} {
  foreach {row y} [list 0 $north_y 8 $south_y] {
    put_macro [find_macro "bank\\W+[expr {$row + 2 * $pair}]\\W"] $west_x $y MY
    put_macro [find_macro "bank\\W+[expr {$row + 2 * $pair + 1}]\\W"] $east_x $y R0
  }
}

# segment tables north-east, descriptor rings south-east, pins east
# stacked macros keep ten M4 tracks apart, since abutted ones break M4 spacing at their pins
set stack_gap 0.96
set column_x [snap $column_x0 0.432]
put_macro [find_macro {table_lo}] $column_x [snap_down [expr {$core_y1 - 42.0}] 0.048] MY
put_macro [find_macro {table_hi}] $column_x [snap_down [expr {$core_y1 - 84.0 - $stack_gap}] 0.048] MY
set ring_y $core_y0
foreach ring {ring_h2b.*ring_lo ring_h2b.*ring_hi ring_b2h.*ring_lo ring_b2h.*ring_hi} {
  put_macro [find_macro $ring] $column_x [snap $ring_y 0.048] MY
  set ring_y [expr {$ring_y + 21.6 + $stack_gap}]
}

# pass-through stages in two bands of the corridor, pipe 0 west and pipe 1 east
proc make_region {name x0 y0 x1 y1 pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "region $name: $count cells"
}

set band_height 14.0
set corridor_middle [expr {$corridor_x0 + $corridor_width / 2}]
foreach stage {1 2} {
  set middle [expr {$core_y0 + $core_height * $stage / 3.0}]
  set y0 [snap [expr {$middle - $band_height / 2}] $row_height]
  set y1 [snap [expr {$middle + $band_height / 2}] $row_height]
  make_region pass0_stage$stage $corridor_x0 $y0 $corridor_middle $y1 "^u_pass0\\.stage${stage}_q"
  make_region pass1_stage$stage $corridor_middle $y0 [expr {$corridor_x0 + $corridor_width}] $y1 "^u_pass1\\.stage${stage}_q"
}

# pins in release 1.2's order: each keeps its edge and layer, the west and east pins scale with
# the die's height and the north and south ones with the corridor, and each goes to the first
# track of its layer at or past its scaled place and past the pin before it on the edge
set pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
set handle [open signoff/release_1.2_pins.def]
set old_pins {}
set pin_name ""
while {[gets $handle line] >= 0} {
  if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> width height]} {
    set old_die_width [expr {$width / 1000.0}]
    set old_die_height [expr {$height / 1000.0}]
    lassign [regions $margin [expr {$old_die_width - 2 * $margin}]] old_pairs old_corridor_x0 old_corridor_width
  } elseif {[regexp {^\s+- (\S+) \+ NET \S+ (\+ SPECIAL )?} $line -> name special]} {
    set pin_name [expr {$special eq "" ? $name : ""}]
    set shape {}
  } elseif {[regexp {\+ LAYER (M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    set shape [list $layer [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}]]
  } elseif {$pin_name ne "" && [regexp {\+ PLACED \( (\d+) (\d+) \)} $line -> x y]} {
    set x [expr {$x / 1000.0}]
    set y [expr {$y / 1000.0}]
    if {$x < 0.1 || $x > $old_die_width - 0.1} {
      set edge [expr {$x < 0.1 ? "left" : "right"}]
      set along $y
      set place [expr {$y * $die_height / $old_die_height}]
    } else {
      set edge [expr {$y < 0.1 ? "bottom" : "top"}]
      set along $x
      set place [expr {$corridor_x0 + ($x - $old_corridor_x0) * $corridor_width / $old_corridor_width}]
    }
    lappend old_pins [list $edge $along $place $pin_name {*}$shape]
  }
}
close $handle
set placed 0
foreach edge {left right bottom top} {
  set edge_pins [lsort -real -index 1 [lsearch -all -inline -index 0 $old_pins $edge]]
  set last -1.0
  set layer_last [dict create M4 -1.0 M5 -1.0 M6 -1.0 M7 -1.0]
  foreach pin $edge_pins {
    lassign $pin edge old place name layer width height
    lassign [dict get $pin_tracks $layer] offset pitch
    set place [expr {max($place, $last + 0.001, [dict get $layer_last $layer] + $pitch)}]
    set place [expr {$offset + ceil(($place - $offset) / $pitch - 1e-6) * $pitch}]
    set location [expr {$edge eq "left" ? [list 0 $place] : $edge eq "right" ? [list $die_width $place] :
      $edge eq "bottom" ? [list $place 0] : [list $place $die_height]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] \
      -force_to_die_boundary
    set last $place
    dict set layer_last $layer $place
    incr placed
  }
}
if {$placed != [llength [get_ports *]]} {
  error "floorplan: $placed pins placed from release 1.2, [llength [get_ports *]] ports"
}
puts "floorplan: $placed pins in release 1.2's order"

# taps, with rows cut 1 um from the macros so that the 17 um channels keep 15 um rows
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1 -halo_width_y 1

save_stage 1_floorplan

source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
after_load

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# outline frozen at the first synthesis (46% starting utilization, aspect 1.5)
set die_width 374.382
set die_height 251.100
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
set spare [expr {$core_width - $bank_field - $macro_column}]
set host_width [expr {$spare * 41.0 / 114.0}]
set corridor_width [expr {$spare * 40.0 / 114.0}]
set bank_x0 [expr {$core_x0 + $host_width}]
set corridor_x0 [expr {$bank_x0 + $bank_field}]
set column_x0 [expr {$corridor_x0 + $corridor_width}]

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

# bank pairs: the west bank mirrored, so both banks face the channel; pairs abut back to back
set north_y [snap_down [expr {$core_y1 - 84.0}] 0.048]
set south_y $core_y0
set west_x [snap_up $bank_x0 0.432]
for {set pair 0} {$pair < 4} {incr pair} {
  set east_x [snap_up [expr {$west_x + $sram_width + $channel}] 0.432]
  foreach {row y} [list 0 $north_y 8 $south_y] {
    put_macro [find_macro "bank\\W+[expr {$row + 2 * $pair}]\\W"] $west_x $y MY
    put_macro [find_macro "bank\\W+[expr {$row + 2 * $pair + 1}]\\W"] $east_x $y R0
  }
  set west_x [snap_up [expr {$east_x + $sram_width}] 0.432]
}

# snapping widens the bank field by 2 um, so the corridor starts where the placed field ends
set corridor_x0 $west_x
set corridor_width [expr {$column_x0 - $corridor_x0}]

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

# pins by edge and interface
proc port_names {patterns} {
  set names {}
  foreach port [get_ports -quiet $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

proc pin_region {patterns edge from to} {
  set names [port_names $patterns]
  if {![llength $names]} {
    error "floorplan: no ports match $patterns"
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
}

pin_region uas_* left [expr {0.58 * $die_height}] [expr {$die_height - $margin}]
pin_region {cfg_* clk_ctl rst_ctl_n} left [expr {0.46 * $die_height}] [expr {0.58 * $die_height}]
pin_region {clk_core rst_core_n scan_* test_mode} left [expr {0.40 * $die_height}] [expr {0.46 * $die_height}]
pin_region pcie_* left $margin [expr {0.40 * $die_height}]
pin_region axi_* right $margin [expr {$die_height - $margin}]
pin_region {pass0_in* clk_flash rst_flash_n} bottom $corridor_x0 $corridor_middle
pin_region pass1_in* bottom $corridor_middle [expr {$corridor_x0 + $corridor_width}]
pin_region pass0_out* top $corridor_x0 $corridor_middle
pin_region pass1_out* top $corridor_middle [expr {$corridor_x0 + $corridor_width}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

# taps, with rows cut 1 um from the macros so that the 17 um channels keep 15 um rows
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1 -halo_width_y 1

save_stage 1_floorplan

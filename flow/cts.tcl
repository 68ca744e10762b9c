source flow/corners.tcl
load_stage 4_place 0
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# each SRAM is clocked through a clock gate of its own, whose clock input comes off clk_core, so
# that the tree builder does not put the SRAMs on a macro tree of their own, clocked well before
# the registers around them; the gates are sized up to drive the SRAM's 25 fF clock pin, on which
# the RTL's one-drive gate gave 388 ps of slew
set sram_gate_cell [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [net_driver [[$inst findITerm clk] getNet]]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: [$inst getName] is not clocked through a clock gate"
  }
  $gate swapMaster $sram_gate_cell
  set pin [$gate findITerm CLK]
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  lappend sram_gates $pin $inst
  $pin disconnect
}
puts "cts: [expr {[llength $sram_gates] / 2}] SRAM clock gates taken off the net"

# the tree builder sized most clock gates up to the DC gates, which take 2.2 times the area of an
# ICGx5 for the same input and brought 800 more clock buffers; smaller gates and buffers behind
# them drive the branches for less area
set_dont_use [get_lib_cells */ICG*DC_*]

# trees of low-Vt buffers, which take a tenth off each level's delay and a fifth off the insertion
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $clock_buffers -max_skew 30 -max_slew 55

# each SRAM's clock gate is fed from the net above the leaf buffer nearest to it, so that the SRAM
# sees the latency of the registers around it
proc clock_root {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [net_driver $net]
  if {$driver eq "" || [dict exists $leaf_buffers [$driver getName]]} continue
  if {[clock_root $net] ne "clk_core"} continue
  dict set leaf_buffers [$driver getName] $driver
}

# each SRAM's gate stands beside the SRAM's clock pin, so that the gated clock has no long wire
set dbu [$block getDbUnitsPerMicron]
set sram_feeds {}
foreach {pin macro} $sram_gates {
  set gate [$pin getInst]
  lassign [[$macro findITerm clk] getAvgXY] found x y
  set outline [$macro getBBox]
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set x [expr {[$outline xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$outline xMax] + $dbu}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set best ""
  dict for {name driver} $leaf_buffers {
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  $pin connect [[$best findITerm A] getNet]
  dict set sram_feeds $pin [list $best $macro]
}
source flow/scan_order.tcl
detailed_placement

# a gate that comes late moves up the tree a level at a time, and stays at the level nearest the
# registers' latency
proc pin_arrival {inst pin} {
  set name [$inst getName]/$pin
  with_output_to_variable text [list report_arrival -scene slow [get_pins $name]]
  if {![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "cts: no rising clk_core arrival at $name"
  }
  return $late
}

proc sample_register {leaf} {
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
}

estimate_parasitics -placement
dict for {input found} $sram_feeds {
  lassign $found leaf macro
  set target [pin_arrival [sample_register $leaf] CLK]
  set best_net [$input getNet]
  set best_late [expr {[pin_arrival $macro clk] - $target}]
  set best_level 0
  set late $best_late
  for {set level 1} {$level <= 6 && $late >= 12.0} {incr level} {
    set source [net_driver [$input getNet]]
    if {$source eq "" || ![regexp {^BUF} [[$source getMaster] getName]]} break
    $input disconnect
    $input connect [[$source findITerm A] getNet]
    estimate_parasitics -placement
    set late [expr {[pin_arrival $macro clk] - $target}]
    if {abs($late) < abs($best_late)} {
      set best_net [$input getNet]
      set best_late $late
      set best_level $level
    }
  }
  if {[$input getNet] ne $best_net} {
    $input disconnect
    $input connect $best_net
    estimate_parasitics -placement
  }
  puts [format "cts: %s clocked %.1f ps after its registers, %d levels up" [$macro getName] $best_late $best_level]
}

# clk_ctl starts at its own port, so its tree is delayed at the root until its mean latency
# meets that of clk_core at the slow corner; the bridge paths are timed as synchronous
set ::clock_tree_built 1
estimate_parasitics -placement
set ctl_port_net [[$block findBTerm clk_ctl] getNet]
set core_latency [mean_clock_arrival clk_core slow]
set step 0
for {set count 0} {$count < 20} {incr count} {
  set gap [expr {$core_latency - [mean_clock_arrival clk_ctl slow]}]
  puts [format "cts: clk_ctl %.1f ps ahead of clk_core" $gap]
  if {$gap < $step / 2.0 + 1.0} break
  set before [mean_clock_arrival clk_ctl slow]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$ctl_port_net getName] -buffer_name clkbuf_ctl_delay \
    -net_name clknet_ctl_delay
  estimate_parasitics -placement
  set step [expr {[mean_clock_arrival clk_ctl slow] - $before}]
}
detailed_placement

# timing behind the tree; the SDC is read again so that the port budgets count from the tree's latency
read_constraints 1
estimate_parasitics -placement
report_corners 5_cts_tree
repair_limits
repair_timing -setup -skip_pin_swap
repair_hold
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corners 5_cts
save_stage 5_cts

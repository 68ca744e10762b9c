source flow/corners.tcl
load_stage 8_start
read_guides $::env(ECO_GUIDES)
global_route -start_incremental

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $reports/9_change.txt w]
proc note {text} {
  puts "eco: $text"
  puts $::report $text
}

# cells of the start and their places, which must not change
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getLocation]
}

# the patch from the netlist comparison, in these commands
set added {}
set touched {}
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL" && [string match $::env(ECO_PREFIX)_* $name]} {
    set net [odb::dbNet_create $block $name]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}
proc eco_cell {name master} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  lappend ::added [odb::dbInst_create [ord::get_db_block] $cell $name]
}
proc eco_pin {name pin net_name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  set net [eco_net $net_name]
  $iterm connect $net
  dict set ::touched [$net getName] 1
}
proc eco_register {name master sibling} {
  eco_cell $name $master
  set model [[ord::get_db_block] findInst $sibling]
  foreach pin {CLK SE} {
    eco_pin $name $pin [[[$model findITerm $pin] getNet] getName]
  }
  lappend ::registers $name
}
proc eco_remove {name} {
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::touched [$net getName] 1
    }
  }
  lappend ::removed $name
  odb::dbInst_destroy $inst
}
set registers {}
set removed {}
source $::env(ECO_PATCH)
note "patch: [llength $added] cells added ([llength $registers] registers), [llength $removed] removed"

source flow/spare_cells.tcl

# each new cell aims at the middle of the placed pins it connects to
proc placed_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} continue
      lassign [$peer getLocation] px py
      lappend xs $px
      lappend ys $py
    }
  }
  if {$xs eq ""} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set targets {}
set pending {}
foreach inst $added {
  if {[$inst isPlaced]} {
    lappend targets [$inst getLocation]
  } else {
    lappend pending $inst
  }
}
for {set round 0} {$round < 16 && $pending ne ""} {incr round} {
  set waiting {}
  foreach inst $pending {
    set centre [placed_centre $inst]
    if {$centre eq ""} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    lappend targets $centre
  }
  set pending $waiting
}
if {$pending ne ""} {
  error "eco: [llength $pending] new cells have no placed neighbour"
}
dict for {index cluster} $spares {
  lassign $cluster x y members
  foreach inst $members {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  lappend targets [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}

# fill comes out only in a window around each target; every other cell is held in place while the
# legalizer puts the new ones into the freed sites
set fill_pattern {^(DECAP|FILLER)}
proc open_windows {targets half_x half_y} {
  set dbu $::dbu
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $::fill_pattern [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] fx fy
    foreach target $targets {
      lassign $target tx ty
      if {abs($fx - $tx) < $half_x * $dbu && abs($fy - $ty) < $half_y * $dbu} {
        if {[dict exists $::start_cells [$inst getName]]} {
          lappend ::start_fill_removed [$inst getName]
        }
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}
proc legalize {movable} {
  set free {}
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $free [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [dict get $::start_cells $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  if {$moved} {
    error "eco: $moved start cells moved"
  }
}
set start_fill_removed {}
set fill_removed [open_windows $targets 4.0 0.9]
note "fill: $fill_removed fill cells taken out around [llength $targets] targets"
legalize [concat $added {*}[lmap {index cluster} $spares {lindex $cluster 2}]]

# the new flop joins the chain of its leaf: after the nearest flop on that leaf whose scan output
# feeds the next scan input directly
foreach name $registers {
  set flop [$block findInst $name]
  set clock [[$flop findITerm CLK] getNet]
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 1e18
  foreach iterm [$clock getITerms] {
    set peer [$iterm getInst]
    if {$peer eq $flop || ![regexp {^SDFH} [[$peer getMaster] getName]]} continue
    set output [[$peer findITerm QN] getNet]
    set next ""
    foreach load [$output getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        set next $load
      }
    }
    if {$next eq ""} continue
    lassign [$peer getLocation] px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $peer $next]
    }
  }
  if {$best eq ""} {
    error "eco: no chain on the leaf of $name"
  }
  lassign $best previous next
  eco_pin $name SI [[[$previous findITerm QN] getNet] getName]
  eco_pin [[$next getInst] getName] SI [[[$flop findITerm QN] getNet] getName]
  note [format "scan: %s joins the chain after %s, before %s, %.1f um away" $name [$previous getName] \
    [[$next getInst] getName] [expr {$best_distance / double($dbu)}]]
}

# fill back only the freed sites that the new cells left
set fillers {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach flavour {R L SL} {
    lappend fillers ${size}_ASAP7_75t_$flavour
  }
}
proc refill {} {
  set before [llength [[ord::get_db_block] getInsts]]
  filler_placement $::fillers
  note "fill: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] fill cells put back"
  global_connect
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
refill

# only the touched nets lose their wires and are routed again
proc touch_cells {insts} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] 1
      }
    }
  }
}
proc reroute {stage} {
  set block [ord::get_db_block]
  set rerouted 0
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    incr rerouted
  }
  note "routing: $rerouted nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::reports/${stage}_drc.rpt -verbose 1
  set ::touched {}
}
touch_cells $added
dict for {index cluster} $spares {
  dict set touched spare_${index}_low 1
}
reroute 9_change

# the last misses, mended on the extracted routes with every cell of the start held as it is
proc extract_and_report {stage} {
  global platform results
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/9_change_routed.spef
  read_spef $results/9_change_routed.spef
  report_corners $stage
}
proc masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
proc changed_since {masters} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}
proc place_and_route {changed stage} {
  note "$stage: [llength $changed] cells new or sized"
  if {$changed eq ""} {
    global_route -end_incremental
    return
  }
  set targets [lmap inst $changed {$inst getLocation}]
  note "$stage: [open_windows $targets 3.0 0.6] fill cells taken out"
  legalize $changed
  refill
  touch_cells $changed
  reroute $stage
}
extract_and_report 9_change_routed

# setup by sizing the new cells and by buffers; the release's slowest path has 43 ps at the slow
# corner in this flow, so a 40 ps margin reaches only the paths that the change slowed
set kept_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![regexp $fill_pattern [[$inst getMaster] getName]]} {
    lappend kept_cells [$inst getName]
  }
}
set before [masters]
global_route -start_incremental
set_dont_touch [get_cells $kept_cells]
repair_timing -setup -skip_pin_swap -sequence "sizeup,buffer" -setup_margin 40
unset_dont_touch [get_cells $kept_cells]
place_and_route [changed_since $before] 9_setup
extract_and_report 9_setup

# hold by a buffer in front of each endpoint that the change left under the margin
set before [masters]
global_route -start_incremental
set hold_margin 8.0
set hold_index 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $::env(ECO_PREFIX)_hold_$hold_index]
  set hold_net [odb::dbNet_create $block $::env(ECO_PREFIX)_hold_net_$hold_index]
  $iterm disconnect
  $iterm connect $hold_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $hold_net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  note [format "hold: %s at %.1f ps gets %s" $pin [get_property $path slack] [$buffer getName]]
  incr hold_index
}
place_and_route [changed_since $before] 9_hold
file delete $results/9_change_routed.spef

# the same checks and outputs as the release's last stage
check_placement -verbose
check_antennas -report_file $reports/9_antennas.rpt
drt::check_drc -output_file $reports/9_drc.rpt
save_stage 8_final
write_def $results/$design.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $results/${design}_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$design.spef
read_spef $results/$design.spef
note "fill: [llength $start_fill_removed] fill cells of the start taken out"
report_corners 9_change
close $report

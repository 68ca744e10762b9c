# stitch the scan flops into chains by location, one clock each, pass-through stages on their own
source constraints/scan_chains.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set chain_limit 350

proc clock_port {net} {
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
    if {$driver eq ""} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by $master"
    }
  }
}

proc location {inst} {
  return [$inst getLocation]
}

# flops of each clock; the pass-through stages form groups of their own
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {[regexp {^u_pass(\d)\.stage(\d)_q} [$inst getName] -> pipe stage]} {
    dict lappend groups "$clock pass$pipe.stage$stage" $inst
  } else {
    dict lappend groups "$clock rest" $inst
  }
}

# chains of one clock split its flops into strips of equal count, west to east, each run south to north
proc split_by_location {insts count} {
  set sorted [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[location $inst] }]]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  set chains {}
  for {set start 0} {$start < [llength $sorted]} {incr start $size} {
    set strip [lrange $sorted $start [expr {$start + $size - 1}]]
    lappend chains [lmap entry [lsort -integer -index 2 $strip] { lindex $entry 0 }]
  }
  return $chains
}

set chains {}
foreach clock [lsort -unique $scan_chain_clocks] {
  set planned [llength [lsearch -all -exact $scan_chain_clocks $clock]]
  set own {}
  foreach key [lsort [dict keys $groups]] {
    if {[lindex $key 0] eq $clock && [lindex $key 1] ne "rest"} {
      lappend own [lsort -integer -index 1 [lmap inst [dict get $groups $key] { list $inst {*}[location $inst] }]]
    }
  }
  set own [lmap group $own { lmap entry $group { lindex $entry 0 } }]
  set rest_count [expr {$planned - [llength $own]}]
  if {[dict exists $groups "$clock rest"]} {
    if {$rest_count < 1} {
      error "scan_stitch: $clock has no chain left for its other flops"
    }
    set own [concat $own [split_by_location [dict get $groups "$clock rest"] $rest_count]]
  }
  if {[llength $own] != $planned} {
    error "scan_stitch: $clock has [llength $own] chains, the plan gives $planned"
  }
  dict set chains $clock $own
}

# a chain never ends on the first stage of a synchronizer
proc move_synchronizer_head {chain} {
  set last [lindex $chain end]
  if {[regexp {^u_rst_\w+\.stage1_q} [$last getName]]} {
    return [linsert [lrange $chain 0 end-1] 0 $last]
  }
  return $chain
}

proc output_net {inst name} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set index 0
set counters {}
foreach clock $scan_chain_clocks {
  set position [expr {[dict exists $counters $clock] ? [dict get $counters $clock] : 0}]
  dict set counters $clock [expr {$position + 1}]
  set chain [move_synchronizer_head [lindex [dict get $chains $clock] $position]]
  if {[llength $chain] > $chain_limit} {
    error "scan_stitch: chain $index has [llength $chain] flops"
  }

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set serial 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst "scan_chain_${index}_$serial"]
    incr serial
  }

  # the scan output was tied off in the RTL: its old driver goes, and a buffer from the last flop drives it
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set old [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$old getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        incr used
      }
    }
    if {!$used} {
      odb::dbInst_destroy $old
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[location [lindex $chain end]]
  $buffer setPlacementStatus PLACED

  puts "scan chain $index: $clock, [llength $chain] flops"
  incr index
}

# the output buffers came after the grid connected its supplies
add_global_connection -net VDD -inst_pattern {scan_out_buffer_.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {scan_out_buffer_.*} -pin_pattern {^VSS$} -ground
global_connect

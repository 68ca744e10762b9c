# restitch the scan chains in the order of the clock trees' leaves, so that neighbours on a chain
# share a leaf net and the scan inputs see little skew
source constraints/scan_chains.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set chain_limit 350

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# depth-first walk from the root; among the flops of one leaf and among the branches of one net,
# the nearest to the last flop placed comes next
proc visit_clock_net {net clock} {
  global scan_order scan_cursor scan_leaf visited_clock_nets
  if {[dict exists $visited_clock_nets [$net getName]]} return
  dict set visited_clock_nets [$net getName] 1

  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lappend flops [list $inst {*}[$inst getLocation]]
      continue
    }
    if {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$output ne "NULL"} {
      lappend branches [list $output {*}[$inst getLocation]]
    }
  }

  while {[llength $flops]} {
    set index [nearest $flops $scan_cursor]
    set entry [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    dict lappend scan_order $clock [lindex $entry 0]
    dict set scan_leaf [lindex $entry 0] [$net getName]
    set scan_cursor [lrange $entry 1 2]
  }
  while {[llength $branches]} {
    set index [nearest $branches $scan_cursor]
    set entry [lindex $branches $index]
    set branches [lreplace $branches $index $index]
    visit_clock_net [lindex $entry 0] $clock
  }
}

proc nearest {entries point} {
  lassign $point x y
  set best 0
  set best_distance ""
  set index 0
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# flops of each clock in tree order
set scan_order {}
set scan_leaf {}
set visited_clock_nets {}
foreach clock [lsort -unique $scan_chain_clocks] {
  set port [$block findBTerm $clock]
  set scan_cursor [lrange [$port getFirstPinLocation] 1 2]
  visit_clock_net [$port getNet] $clock
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    # spare flops have their clock tied low and stay off the chains
    set driver [output_iterm [[$inst findITerm CLK] getNet]]
    if {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
    incr flop_count
    if {![dict exists $scan_leaf $inst]} {
      error "scan_order: [$inst getName] is reached from no scan clock"
    }
  }
}

# old order, for the report
set old_shared 0
dict for {inst leaf} $scan_leaf {
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver [output_iterm $net]
    if {$driver eq ""} break
    set source [$driver getInst]
    if {[string match SDFH* [[$source getMaster] getName]]} {
      if {[dict get $scan_leaf $source] eq $leaf} {
        incr old_shared
      }
      break
    }
    if {![is_buffer $source]} break
    set net [[$source findITerm A] getNet]
  }
}

# chains of each clock: the pass-through stages whole, the rest cut into near-equal parts
proc avoid_synchronizer_tail {chain} {
  if {![regexp {^u_rst_\w+\.stage1_q} [[lindex $chain end] getName]]} {
    return $chain
  }
  # reversed rather than rotated, so that every link stays where it was
  set chain [lreverse $chain]
  if {[regexp {^u_rst_\w+\.stage1_q} [[lindex $chain end] getName]]} {
    error "scan_order: a chain of [llength $chain] flops has synchronizer first stages at both ends"
  }
  return $chain
}

set chains {}
foreach clock [lsort -unique $scan_chain_clocks] {
  set planned [llength [lsearch -all -exact $scan_chain_clocks $clock]]
  if {![dict exists $scan_order $clock]} {
    error "scan_order: $clock reaches no scan flop"
  }
  set groups {}
  set rest {}
  foreach inst [dict get $scan_order $clock] {
    if {[regexp {^u_pass(\d)\.stage(\d)_q} [$inst getName] -> pipe stage]} {
      dict lappend groups pass$pipe.stage$stage $inst
    } else {
      lappend rest $inst
    }
  }
  set own [lmap key [lsort [dict keys $groups]] { dict get $groups $key }]
  set rest_count [expr {$planned - [llength $own]}]
  if {[llength $rest] && $rest_count < 1} {
    error "scan_order: $clock has no chain left for its other flops"
  }
  set start 0
  for {set part 0} {$part < $rest_count} {incr part} {
    set size [expr {[llength $rest] / $rest_count + ($part < [llength $rest] % $rest_count)}]
    lappend own [lrange $rest $start [expr {$start + $size - 1}]]
    incr start $size
  }
  dict set chains $clock [lmap chain $own { avoid_synchronizer_tail $chain }]
}

proc scan_output_net {inst name} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set ordered {}
set counters {}
foreach clock $scan_chain_clocks {
  set position [expr {[dict exists $counters $clock] ? [dict get $counters $clock] : 0}]
  dict set counters $clock [expr {$position + 1}]
  lappend ordered [lindex [dict get $chains $clock] $position]
}

# the scan input's port buffer stays, and so does the scan output's, which the scan output buffer
# drives
set head_nets {}
set tail_pins {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set chain [lindex $ordered $index]
  if {[llength $chain] == 0 || [llength $chain] > $chain_limit} {
    error "scan_order: chain $index has [llength $chain] flops"
  }

  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  lappend head_nets [$net getName]

  set driver [output_iterm [[$block findBTerm "scan_out\[$index\]"] getNet]]
  if {$driver eq "" || ![is_buffer [$driver getInst]] || [string match scan_out_buffer_* [[$driver getInst] getName]]} {
    error "scan_order: scan_out\[$index\] has no port buffer"
  }
  lappend tail_pins [[$driver getInst] findITerm A]
}

# nets with one pin or none, listed before and after
proc dangling_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    if {[llength [$net getITerms]] < 2} {
      dict set names [$net getName] 1
    }
  }
  return $names
}
set dangling_before [dangling_nets]

# buffers and nets of the old links that drive nothing now; a net can also carry logic, and then
# only its scan load goes
set removed_buffers 0
set removed_nets 0
proc sweep {names} {
  global block head_nets removed_buffers removed_nets
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || $name in $head_nets} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} continue
    if {$driver ne ""} {
      if {[string match scan_out_buffer_* [$driver getName]]} continue
      if {[is_buffer $driver]} {
        set input [[$driver findITerm A] getNet]
        if {$input ne "NULL"} {
          lappend names [$input getName]
        }
        odb::dbInst_destroy $driver
        incr removed_buffers
      } elseif {![string match SDFH* [[$driver getMaster] getName]]} {
        continue
      }
    }
    odb::dbNet_destroy $net
    incr removed_nets
  }
}

# old links off
set candidates {}
foreach inst [dict keys $scan_leaf] {
  set iterm [$inst findITerm SI]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend candidates [$net getName]
    $iterm disconnect
  }
}
foreach iterm $tail_pins {
  lappend candidates [[$iterm getNet] getName]
  $iterm disconnect
}
sweep $candidates

# scan output buffers, kept where the repairs left them on the scan path alone; one that the
# repairs gave logic loads keeps them under another name
set candidates {}
set scan_out_buffers {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set buffer [$block findInst scan_out_buffer_$index]
  if {$buffer ne "NULL" && [[$buffer findITerm Y] getNet] ne "NULL"
      && [llength [[[$buffer findITerm Y] getNet] getITerms]] > 1} {
    if {![$buffer rename reused_scan_out_buffer_$index]} {
      error "scan_order: scan_out_buffer_$index drives logic and cannot be renamed"
    }
    set buffer NULL
  }
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    lappend candidates [[$input getNet] getName]
    $input disconnect
  }
  set output [$buffer findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_chain_${index}_out]
    $output connect $net
  }
  [lindex $tail_pins $index] connect $net
  lappend scan_out_buffers $buffer
}

# new links
set links 0
set shared 0
set index 0
foreach chain $ordered {
  set previous [$block findNet [lindex $head_nets $index]]
  set serial 0
  set leaves {}
  set last ""
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set leaf [dict get $scan_leaf $inst]
    dict set leaves $leaf 1
    if {$last ne ""} {
      incr links
      if {[dict get $scan_leaf $last] eq $leaf} {
        incr shared
      }
    }
    set previous [scan_output_net $inst scan_chain_${index}_$serial]
    set last $inst
    incr serial
  }
  set buffer [lindex $scan_out_buffers $index]
  [$buffer findITerm A] connect $previous
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan chain $index: [lindex $scan_chain_clocks $index], [llength $chain] flops on [dict size $leaves] leaf nets"
  incr index
}
sweep $candidates
global_connect

# each chain traced again from its port, through buffers and inverters
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {$pin eq "A" && [is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

for {set index 0} {$index < $scan_chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst [lindex $ordered $index] {
    set found [scan_loads $net]
    if {$found ne [list $inst]} {
      error "scan_order: chain $index reaches [llength $found] scan loads where [$inst getName] was expected"
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {[scan_loads $net] ne [list "scan_out\[$index\]"]} {
    error "scan_order: chain $index does not end at scan_out\[$index\]"
  }
}

set dangling [lmap name [dict keys [dangling_nets]] {
  if {[dict exists $dangling_before $name]} continue
  set name
}]
if {[llength $dangling]} {
  foreach name $dangling {
    puts "scan order: [lmap iterm [[$block findNet $name] getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] on $name"
  }
  error "scan_order: [llength $dangling] nets left with one pin or none, such as [lindex $dangling 0]"
}

puts [format "scan order: %d flops, %d of %d links within one leaf net (%d before)" \
  $flop_count $shared $links $old_shared]
puts "scan order: $removed_buffers buffers and $removed_nets nets of the old links removed"

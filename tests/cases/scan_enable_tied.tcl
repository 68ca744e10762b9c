# the sixth flop of chain 9 gets its scan enable from a tie cell, so the chain traces but cannot shift
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[9\]"] getNet]
set position 0
while {$position < 6} {
  set next ""
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SI"} {
      set flop [$iterm getInst]
      set next [[$flop findITerm QN] getNet]
      incr position
    } elseif {$pin eq "A" && [string match BUF* $master]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$next eq ""} {
    error "scan_enable_tied: chain 9 ends at position $position"
  }
  set net $next
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_enable_tie]
set low [odb::dbNet_create $block scan_enable_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "scan_enable_tied: [$flop getName] SE tied low"

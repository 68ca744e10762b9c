# four macro faults on a good database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

# odb moves only unfixed instances, so each is freed, moved and fixed again
proc move {inst x y {orientation ""}} {
  $inst setPlacementStatus PLACED
  if {$orientation ne ""} {
    $inst setOrient $orientation
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# bank 1 half a track south
set bank [macro {bank\W+1\W}]
lassign [$bank getLocation] x y
move $bank $x [expr {$y - 24}]

# bank 3 flipped about the x axis in its place
set bank [macro {bank\W+3\W}]
lassign [$bank getLocation] x y
move $bank $x $y MX

# bank 9 four sites onto bank 8
set west [macro {bank\W+8\W}]
set bank [macro {bank\W+9\W}]
lassign [$west getLocation] x y
move $bank [expr {$x + round(4 * 0.054 * $dbu)}] $y

# the high segment table 150 sites past the east edge of the core
set table [macro {table_hi}]
lassign [$table getLocation] x y
move $table [expr {[[$block getCoreArea] xMax] - round(150 * 0.054 * $dbu)}] $y

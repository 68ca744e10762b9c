source flow/setup.tcl

set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "sdc endpoints macros supply"}]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# design: a stage database, or a small netlist for the test cases
if {[info exists ::env(CHECK_NETLIST)]} {
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
} else {
  read_db $::env(CHECK_DB)
}
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints of the mode
# a name that matches nothing gives only a warning, so the read is captured and any warning fails the check
foreach sdc $::env(CHECK_SDC) {
  redirect_string_begin
  set status [catch {read_sdc $sdc} message]
  set text [redirect_string_end]
  puts -nonewline $text
  if {$status} {
    fail "$sdc: $message"
  }
  if {[lsearch $checks sdc] < 0} continue
  foreach line [split $text "\n"] {
    if {[regexp -nocase {warning} $line]} {
      fail "$sdc: $line"
    }
  }
}

# unclocked registers, and endpoints that no path reaches
# the first stage of each reset synchronizer is bound by a maximum delay alone, and counts as constrained
proc escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

if {[lsearch $checks endpoints] >= 0} {
  with_output_to_variable report { check_setup -verbose -no_clock }
  puts -nonewline $report
  if {[string trim $report] ne ""} {
    fail "endpoints: [lindex [split [string trim $report] "\n"] 0]"
  }
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  puts -nonewline $report
  foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set object [get_pins -quiet [escape $name]]
    if {![llength $object]} {
      set object [get_ports -quiet [escape $name]]
    }
    if {![llength $object] || ![llength [find_timing_paths -to $object -path_delay max]]} {
      fail "endpoints: $name is unconstrained"
    }
  }
}

# macros: inside the core, apart, on the grid, R0 or MY
proc on_pitch {value origin pitch} {
  return [expr {($value - $origin) % $pitch == 0}]
}

if {[lsearch $checks macros] >= 0} {
  set core [$block getCoreArea]
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set m4_tracks [$block findTrackGrid [$tech findLayer M4]]
  set m4_rows [lsort -integer -unique [$m4_tracks getGridY]]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  puts "macros: [llength $macros]"
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {![$inst isFixed]} {
      fail "macro $name is not fixed"
    }
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    if {![on_pitch $x [$core xMin] $site_width]} {
      fail "macro $name is off the site grid at x [expr {double($x) / $dbu}]"
    }

    # a flip about the x axis or a turn puts the M4 pins between the tracks, since the pins sit
    # 12 nm above the track pitch from the bottom edge
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
      fail "macro $name is $orientation"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$iterm getBBox]
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {[lsearch -sorted -integer $m4_rows $centre] < 0} {
        fail "macro $name pin [[$iterm getMTerm] getName] is off the M4 tracks at y [expr {double($centre) / $dbu}]"
        break
      }
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [lindex $macros $i]
    set a [$first getBBox]
    foreach second [lrange $macros [expr {$i + 1}] end] {
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "macro [$first getName] overlaps [$second getName]"
      }
    }
  }
}

# supply: both grids joined, and every supply pin on its net
# the cells are not yet on the rows, so the grid is checked with the macros alone and the cells by their pins
if {[lsearch $checks supply] >= 0} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      fail "supply $net: $message"
    }
  }
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {[incr open] <= 20} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$open > 20} {
    fail "supply: $open pins off their nets in all"
  }
}

if {[llength $failures]} {
  puts "check_flow: [llength $failures] failures"
  exit 1
}
puts "check_flow: $checks passed"

lassign $argv constraints netlist output
set arrival_files [lrange $argv 3 end]

# ports of the routed netlist, bit by bit
set directions {}
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      dict set directions $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set directions "$name\[$bit\]" $direction
      }
    }
  }
}
close $handle
if {![dict size $directions]} {
  error "$netlist declares no port"
}

# mean clock arrival at the registers, by corner
if {![llength $arrival_files]} {
  error "no clock arrival figures given"
}
set arrivals {}
foreach file $arrival_files {
  regexp {_([a-z]+)\.txt$} $file -> corner
  set handle [open $file]
  dict set arrivals $corner [string trim [read $handle]]
  close $handle
}

# the constraints run in an interpreter of their own, in which every object is a name with its
# kind in front and every constraint is recorded
set records {}
set clocks {}
set sdc [interp create]
$sdc eval {set ::clock_tree_built 1}

proc record {command args} {
  global records clocks
  if {$command in {create_clock create_generated_clock}} {
    lappend clocks [lindex $args [expr {[lsearch $args -name] + 1}]]
  }
  lappend records [list $command $args]
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
  set_case_analysis set_timing_derate set_driving_cell set_load set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups} {
  interp alias $sdc $command {} record $command
}

proc matches {pattern name} {
  string match [string map {\[ \\\[ \] \\\]} $pattern] $name
}

proc get_ports {args} {
  global directions
  set wanted {}
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-filter"} {
      incr index
      if {![regexp {^direction\s*==\s*(input|output)$} [lindex $args $index] -> wanted]} {
        error "get_ports: unknown filter [lindex $args $index]"
      }
    } elseif {$word ne "-quiet"} {
      lappend patterns {*}$word
    }
  }
  set found {}
  foreach pattern $patterns {
    set hits [dict keys [dict filter $directions script {name direction} {
      expr {[matches $pattern $name] && ($wanted eq "" || $direction eq $wanted)}
    }]]
    if {![llength $hits] && "-quiet" ni $args} {
      error "get_ports: $pattern matches no port"
    }
    lappend found {*}[lmap name $hits {string cat port: $name}]
  }
  return $found
}

proc by_direction {wanted} {
  global directions
  lmap {name direction} $directions {expr {$direction eq $wanted ? "port:$name" : [continue]}}
}

proc get_clocks {patterns} {
  global clocks
  set found {}
  foreach pattern $patterns {
    set hits [lmap clock $clocks {expr {[matches $pattern $clock] ? "clock:$clock" : [continue]}}]
    if {![llength $hits]} {
      error "get_clocks: no clock $pattern"
    }
    lappend found {*}$hits
  }
  return $found
}

proc inner_objects {kind args} {
  lmap name [lindex $args end] {string cat $kind: $name}
}

proc source_constraints {file} {
  global sdc
  if {[file pathtype $file] ne "relative"} {
    # the sign-off command's port procedures, whose at_mean_arrival is replaced below
    if {[file tail $file] ne "sdc.tcl"} {
      error "the constraints source $file, which is not the project's"
    }
    return
  }
  $sdc invokehidden source $file
}

interp alias $sdc get_ports {} get_ports
interp alias $sdc all_inputs {} by_direction input
interp alias $sdc all_outputs {} by_direction output
interp alias $sdc get_clocks {} get_clocks
interp alias $sdc all_clocks {} get_clocks *
interp alias $sdc get_lib_cells {} string cat lib_cell:
foreach kind {pin cell net} {
  interp alias $sdc get_${kind}s {} inner_objects $kind
}
$sdc hide source
interp alias $sdc source {} source_constraints
$sdc eval {proc at_mean_arrival {clock} {list -clock $clock}}
$sdc invokehidden source $constraints

# objects back into SDC, whole buses by their name
proc objects {words} {
  set kinds [lsort -unique [lmap word $words {lindex [split $word :] 0}]]
  if {[llength $kinds] != 1} {
    error "mixed objects: $words"
  }
  set names [lmap word $words {string range $word [string first : $word]+1 end}]
  switch $kinds {
    port {
      return "\[get_ports [wrapped [buses $names]]\]"
    }
    clock {
      return "\[get_clocks [wrapped $names]\]"
    }
  }
  error "an object of kind $kinds ($words) has no place in the SoC's constraints"
}

proc wrapped {names} {
  if {[llength $names] == 1 && ![string match {*\[*} $names]} {
    return $names
  }
  set lines {}
  set line ""
  foreach name $names {
    if {[string length $line] + [string length $name] > 90} {
      lappend lines $line
      set line ""
    }
    append line [expr {$line eq "" ? "" : " "}] $name
  }
  lappend lines $line
  return "{[join $lines " \\\n    "]}"
}

proc buses {names} {
  global directions
  set bits {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend bits $bus $name
    } else {
      dict set bits $name {}
    }
  }
  set words {}
  dict for {bus members} $bits {
    set width [llength [dict keys $directions "$bus\\\[*\\\]"]]
    if {![llength $members]} {
      lappend words $bus
    } elseif {[llength [lsort -unique $members]] == $width} {
      lappend words "$bus\[*\]"
    } else {
      lappend words {*}$members
    }
  }
  return $words
}

proc is_object {word} {
  expr {[llength $word] > 0 && [regexp {^(port|clock|lib_cell|pin|cell|net):} [lindex $word 0]]}
}

# port delays count from the clock edge at the clock port: the mean clock arrival at the
# registers is added to an input's budget and taken from an output's
proc delay_words {command words} {
  global arrivals
  set clock [lindex $words [expr {[lsearch $words -clock] + 1}]]
  dict for {corner figures} $arrivals {
    if {![dict exists $figures $clock]} {
      error "no arrival of $clock at the $corner corner"
    }
  }
  set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
  set result {}
  set value_done 0
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-clock -reference_pin}} {
      lappend result $word [lindex $words [incr index]]
    } elseif {!$value_done && [string is double -strict $word]} {
      lappend result "\[expr {$word $sign \[dict get \$::vailima_bdm_arrival $clock\]}\]"
      set value_done 1
    } else {
      lappend result $word
    }
  }
  return $result
}

# the derates are the analysis's and are dropped; the clock ports get no driving cell, since
# their delays count from the edge at the port; equal port delays are joined
set clock_ports {}
foreach record $records {
  lassign $record command words
  if {$command in {create_clock create_generated_clock}} {
    foreach word $words {
      if {[is_object $word]} {
        lappend clock_ports {*}[lsearch -all -inline -glob $word port:*]
      }
    }
  }
}
set lines {}
set joined {}
set seen {}
foreach record $records {
  lassign $record command words
  switch $command {
    set_timing_derate {
      continue
    }
    set_case_analysis {
      if {![string match port:* [lindex $words end 0]]} {
        error "set_case_analysis on [join [lindex $words end]]: the SoC's constraints name ports only"
      }
    }
    set_driving_cell {
      lset words end [lmap port [lindex $words end] {expr {$port in $clock_ports ? [continue] : $port}}]
    }
    set_input_delay - set_output_delay {
      set options [delay_words $command [lrange $words 0 end-1]]
      set ports [lindex $words end]
      set side [expr {"-min" in $options ? "min" : "max"}]
      foreach port $ports {
        if {[dict exists $seen $command $side $port]} {
          error "$port has two $side delays"
        }
        dict set seen $command $side $port 1
      }
      set key [list $command $options]
      if {[dict exists $joined $key]} {
        set index [dict get $joined $key]
        lset lines $index 1 end [concat [lindex $lines $index 1 end] $ports]
        continue
      }
      dict set joined $key [llength $lines]
      set words [concat $options [list $ports]]
    }
  }
  lappend lines [list $command $words]
}

set handle [open $output w]
puts $handle "# generated by flow/views_sdc.tcl from $constraints and the routed layout; times in ps, loads in fF"
puts $handle "# port delays count from the clock edge at the clock port: the block's budgets with the mean clock arrival"
puts $handle "# at its registers, which depends on the corner, added to inputs and taken from outputs; set"
puts $handle "# ::vailima_bdm_corner to one of [dict keys $arrivals] before reading; the first is the default"
puts $handle "if {!\[info exists ::vailima_bdm_corner\]} {\n  set ::vailima_bdm_corner [lindex [dict keys $arrivals] 0]\n}"
puts $handle "set ::vailima_bdm_arrival \[dict get {"
dict for {corner figures} $arrivals {
  puts $handle "  $corner {[join [split $figures \n] { }]}"
}
puts $handle "} \$::vailima_bdm_corner\]"
foreach line $lines {
  lassign $line command words
  set text $command
  foreach word $words {
    if {[string match {\[expr *} $word]} {
      append text " " $word
    } elseif {[is_object $word]} {
      append text " " [objects $word]
    } else {
      append text " " [list $word]
    }
  }
  puts $handle $text
}
close $handle

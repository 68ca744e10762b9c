source flow/corners.tcl
set corner [lindex $corners 0]
set views $::env(VIEWS_DIR)
read_db $results/8_final.odb
source $platform/setRC.tcl
read_spef $views/${design}_$corner.spef

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# one table of the view at the given index values; the late delays of an output stand in its
# timing groups without sdf_cond, the early ones in those with it
proc model_value {library pin related type table early values} {
  set start [string first "pin(\"$pin\")" $library]
  if {$start < 0} {
    error "the view has no pin $pin"
  }
  set end [string first "\n    pin(" $library [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $library]
  }
  set body [string range $library $start $end]
  foreach group [lrange [split [string map [list "timing() \{" "\x01"] $body] "\x01"] 1 end] {
    if {![string match [format {*related_pin : "%s";*} $related] $group]
        || ![string match "*timing_type : $type;*" $group]
        || [string match "*sdf_cond*" $group] != $early} {
      continue
    }
    if {![regexp [format {%s\((\w+)\) \{\s*values\(([^;]*)\);} $table] $group -> template rows]} {
      continue
    }
    set rows [lmap row [regexp -all -inline {"[^"]*"} $rows] {split [string trim $row \"] ,}]
    regexp [format {lu_table_template\(%s\) \{([^\}]*)\}} $template] $library -> layout
    regexp {variable_1 : (\w+);} $layout -> first
    regexp {variable_2 : (\w+);} $layout -> second
    regexp {index_1\("([^"]*)"\)} $layout -> first_index
    regexp {index_2\("([^"]*)"\)} $layout -> second_index
    return [interpolate [split $first_index ,] [split $second_index ,] $rows \
      [dict get $values $first] [dict get $values $second]]
  }
  error "the view has no $type $table arc from $related to $pin"
}

proc bracket {index value} {
  set last [expr {[llength $index] - 2}]
  for {set low 0} {$low < $last && [lindex $index $low+1] < $value} {incr low} {}
  set left [lindex $index $low]
  set right [lindex $index $low+1]
  return [list $low [expr {($value - $left) / double($right - $left)}]]
}

proc interpolate {first_index second_index rows first second} {
  lassign [bracket $first_index $first] row row_share
  lassign [bracket $second_index $second] column column_share
  set ends {}
  foreach line [list $row [expr {$row + 1}]] {
    set near [lindex $rows $line $column]
    set far [lindex $rows $line [expr {$column + 1}]]
    lappend ends [expr {$near + $column_share * ($far - $near)}]
  }
  lassign $ends low high
  return [expr {$low + $row_share * ($high - $low)}]
}

# the figures of one path report: the port's edge and time, the arrival, and on the capture
# side the clock's latency, the reconvergence credit and the register's own check
proc path_figures {start end side} {
  with_output_to_variable text {report_checks -path_delay $side -from $start -to $end -format full -digits 3}
  set figures {capture 0}
  foreach line [split $text \n] {
    if {![regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\^|v)?\s*(.*?)\s*$} $line -> delay time edge what]} {
      if {![regexp {^\s*(-?\d+\.\d+)\s+(\^|v)?\s*(.*?)\s*$} $line -> time edge what]} {
        continue
      }
      set delay ""
    }
    if {[regexp {^(\S+) \((in|out)\)$} $what -> port]} {
      dict set figures port $port
      dict set figures edge [expr {$edge eq "^" ? "rise" : "fall"}]
      dict set figures port_time $time
    } elseif {$what eq "data arrival time" && ![dict get $figures capture]} {
      dict set figures arrival $time
      dict set figures capture 1
    } elseif {[regexp {^clock (\S+) \((rise|fall) edge\)$} $what -> clock]} {
      dict set figures [expr {[dict get $figures capture] ? "capture_edge" : "launch_edge"}] $delay
      dict set figures clock $clock
    } elseif {[dict get $figures capture] && $what eq "clock network delay (propagated)"} {
      dict set figures latency $delay
    } elseif {[dict get $figures capture] && $what eq "clock reconvergence pessimism"} {
      dict set figures credit $delay
    } elseif {[regexp {^library (setup|hold) time$} $what]} {
      dict set figures check $delay
    }
  }
  foreach key {port edge port_time arrival launch_edge clock} {
    if {![dict exists $figures $key]} {
      error "no $key in the report of the path from [get_full_name $start] to [get_full_name $end]:\n$text"
    }
  }
  return $figures
}

# the same port's arc as the block times it, for the view's table: a check counts from the port
# and from the clock edge at the clock port, a delay from that edge to the port
proc block_value {kind figures} {
  if {$kind in {setup hold}} {
    foreach key {latency credit check} {
      if {![dict exists $figures $key]} {
        error "no capture $key in the $kind path of [dict get $figures port]"
      }
    }
  }
  dict with figures {
    switch $kind {
      setup {
        return [expr {$arrival - $port_time - ($latency + $credit + $check)}]
      }
      hold {
        return [expr {$latency + $credit + $check - ($arrival - $port_time)}]
      }
      default {
        return [expr {$arrival - $launch_edge}]
      }
    }
  }
}

proc worst_path {kind ports} {
  set side [expr {$kind in {setup max} ? "max" : "min"}]
  set direction [expr {$kind in {setup hold} ? "-from" : "-to"}]
  set path [lindex [find_timing_paths -path_delay $side $direction $ports] 0]
  if {$path eq ""} {
    error "no $side path [string range $direction 1 end] [llength $ports] ports"
  }
  return [list [get_property $path startpoint] [get_property $path endpoint]]
}

# worst slack of each interface's ports
proc report_port_slacks {report title} {
  puts $report "\n$title"
  puts $report [format "%-8s %-8s %10s %10s" ports way setup hold]
  foreach prefix {uas_ pcie_ cfg_ axi_ pass} {
    foreach direction {input output} {
      set ports [get_ports -filter "direction == $direction" ${prefix}*]
      set way [expr {$direction eq "input" ? "-from" : "-to"}]
      set slacks {}
      foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side $way $ports] 0]
        lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      }
      puts $report [format "%-8s %-8s %10s %10s" $prefix [string range $way 1 end] {*}$slacks]
    }
  }
}

# the SoC's constraints alone, which set no derates
if {[info exists ::env(VIEWS_MODE)]} {
  set mode $::env(VIEWS_MODE)
  set ::vailima_bdm_corner $corner
  read_sdc $views/${design}_$mode.sdc
  set report [open $reports/views_check_${mode}_$corner.rpt w]
  report_port_slacks $report "port slack with the SoC's $mode constraints at $corner, no derates"
  with_output_to_variable checks {check_setup -verbose}
  puts $report "\n$checks"
  close $report
  exit
}

# the SoC's clock tree drives the clock ports, and a driving cell there would be counted into
# every arc of the view, so the func constraints are read with it on the data inputs only
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
  set data [all_inputs -no_clocks]
  set ports {}
  foreach port [lindex $args end] {
    if {$port in $data} {
      lappend ports $port
    }
  }
  set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_driving_cell ""
rename set_driving_cell_on_ports set_driving_cell

write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# mean clock arrival at the registers, from which the SoC's constraints count the port budgets
set handle [open $reports/views_arrival_$corner.txt w]
foreach clock [all_clocks] {
  puts $handle "[get_name $clock] [format %.1f [mean_clock_arrival [get_name $clock]]]"
}
close $handle

# model arcs against the block's own paths, at the slew and load that the paths see: checks
# with the derates of the constraints, which the view holds, and delays without them, since
# the view leaves those to the SoC's own derates
set library [read_text $views/${design}_$corner.lib]
set arcs {
  setup uas_* hold uas_*
  setup pcie_* hold pcie_*
  setup cfg_* hold cfg_*
  max axi_* min axi_*
  max {pass0_* pass1_*} min {pass0_* pass1_*}
}
set rows {}
foreach {kind patterns} $arcs {
  set direction [expr {$kind in {setup hold} ? "input" : "output"}]
  lassign [worst_path $kind [get_ports -filter "direction == $direction" $patterns]] start end
  set side [expr {$kind in {setup max} ? "max" : "min"}]
  set figures [path_figures $start $end $side]
  set port [get_ports [dict get $figures port]]
  set clock_slew [get_property [get_ports [dict get $figures clock]] slew_$side]
  if {$kind in {setup hold}} {
    set model [model_value $library [dict get $figures port] [dict get $figures clock] ${kind}_rising \
      [dict get $figures edge]_constraint 0 [list related_pin_transition $clock_slew \
      constrained_pin_transition [get_property $port slew_${side}_[dict get $figures edge]]]]
  } else {
    set model [model_value $library [dict get $figures port] [dict get $figures clock] rising_edge \
      cell_[dict get $figures edge] [expr {$kind eq "min"}] [list input_net_transition $clock_slew \
      total_output_net_capacitance [expr {[sta::port_ext_pin_cap $port $side] * 1e15}]]]
  }
  lappend rows [list $kind $start $end $side $figures $model]
}

set derated {}
foreach row $rows {
  lassign $row kind start end side figures
  lappend derated [block_value $kind $figures]
}
set report [open $reports/views_timing_$corner.rpt w]
report_port_slacks $report "port slack with the func constraints at $corner"
with_output_to_variable checks {check_setup -verbose}
puts $report "\n$checks"
unset_timing_derate
report_port_slacks $report "port slack with the func constraints at $corner, no derates"

puts $report "\nview arcs against the block's paths at $corner, in ps"
puts $report [format "%-6s %-22s %-10s %10s %10s %10s %10s" check port clock model block difference derated]
foreach row $rows final $derated {
  lassign $row kind start end side figures model
  if {$kind in {max min}} {
    set figures [path_figures $start $end $side]
  }
  set block [block_value $kind $figures]
  puts $report [format "%-6s %-22s %-10s %10.1f %10.1f %10.1f %10.1f" $kind \
    "[dict get $figures port] [dict get $figures edge]" [dict get $figures clock] $model $block \
    [expr {$model - $block}] $final]
}
close $report

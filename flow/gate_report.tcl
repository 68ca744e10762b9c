source flow/corners.tcl
read_db $results/8_final.odb
source $platform/setRC.tcl
read_spef $results/$design.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# the clock gates' enables, and the data and scan inputs of the flops behind the gates, reached
# through the gated clock trees' buffers
set enables {}
set gated_inputs {}
set gated_flops 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend enables [get_pins [$inst getName]/ENA]
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master]} {
        incr gated_flops
        foreach pin {D SI} {
          lappend gated_inputs [get_pins [$load getName]/$pin]
        }
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
}

set report $::env(GATE_REPORT)
set handle [open $report w]
puts $handle "[llength $enables] clock gates, $gated_flops flops behind them"
close $handle
report_checks -path_delay max -to $enables -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -to $gated_inputs -group_path_count 3 >> $report
puts "gate_report: [llength $enables] clock gates, $gated_flops flops behind them"

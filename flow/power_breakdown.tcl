# power of every instance on the workload, at the sign-off command's typical corner, with the
# clock network and the flops' clock pins told apart; reads the layout, parasitics, port
# constraints, macro views and activity that the sign-off run left in its folder

set signoff_dir $::env(POWER_SIGNOFF_DIR)
set out_file $::env(POWER_TABLE)
set platform $::env(PLATFORM_DIR)

# typical libraries: every flavour of the kit, then the macro views the sign-off run wrote
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] {
    read_liberty $lib
  }
}
foreach lib [lsort [glob $signoff_dir/power/macro*.lib]] {
  read_liberty $lib
}
read_db $signoff_dir/layout/final.odb

set spef $signoff_dir/parasitics/TT.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc
namespace eval ::so {}
source $signoff_dir/activity/activity.tcl

# the instances that drive a clock net
set block [ord::get_db_block]
set clock_drivers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_drivers [[$iterm getInst] getName] 1
    }
  }
}

puts "power_breakdown: [dict size $clock_drivers] clock drivers"

# every instance with the activity of the workload
set scene [sta::cmd_scene]
set rows [dict create]
set flops {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set sequential 0
  if {[regexp {^(DFF|SDF)} $cell]} {
    set sequential 1
    lappend flops $inst
  }
  set clock [dict exists $clock_drivers [string map {\\ {}} $name]]
  dict set rows $name [list $cell $sequential $clock {*}[sta::instance_power $inst $scene]]
}

puts "power_breakdown: [dict size $rows] instances"

# the flops again with their data, scan and output pins held still: what is left is the clock pin's;
# every duty is read before any is set, since a set activity is propagated again at the next read
set still {}
foreach inst $flops {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend still $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $still {
  sta::set_power_pin_activity $pin 0 $duty
}
set clock_only [dict create]
foreach inst $flops {
  dict set clock_only [get_full_name $inst] [lindex [sta::instance_power $inst $scene] 3]
}

set handle [open $out_file w]
puts $handle "instance\tcell\tsequential\tclock_driver\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w"
dict for {name row} $rows {
  set clock_pin 0.0
  if {[dict exists $clock_only $name]} {
    set clock_pin [dict get $clock_only $name]
  }
  puts $handle [join [list [string map {\\ {}} $name] {*}$row $clock_pin] \t]
}
close $handle
puts "power_breakdown: [dict size $rows] instances, [llength $flops] flops"

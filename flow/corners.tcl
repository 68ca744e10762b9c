set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(THREADS)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set sram_cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
foreach sram $sram_cells {
  read_lef $platform/lef/$sram.lef
}

# corners by name; the SRAM views are typical only and serve every corner
set corners [expr {[info exists ::env(PNR_CORNERS)] ? $::env(PNR_CORNERS) : "slow fast"}]
set corner_libraries {slow SS typical TT fast FF}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_libraries $corner]
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    foreach flavour {LVT RVT SLVT} {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${tag}_nldm_*.lib*] 0]
    }
  }
  foreach sram $sram_cells {
    read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
  }
}

proc read_list {path} {
  set handle [open $path]
  set words [split [string trim [read $handle]] "\n"]
  close $handle
  return $words
}

# the port budgets are read from the tree, so parasitics come first
proc read_constraints {built} {
  set ::clock_tree_built $built
  estimate_parasitics -placement
  read_sdc $::env(SDC_FILE)
}

# limits are repaired with scan_en free, so that its tree is mended too; its setup would be timed
# against clk_flash and clk_ctl at the functional periods, so it stays held for setup; slews keep a
# 20% margin, since some rose by more than 10% from the global routes to the extracted layout
proc repair_limits {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -case_ports -slew_margin 20 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
}

# hold is repaired in each mode with scan_en held as sign-off holds it, functional and then shift;
# with scan_en free, its own paths to the scan enables took hold buffers that no mode times
proc repair_hold {} {
  repair_timing -hold -hold_margin 10
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin 10
  set_case_analysis 0 [get_ports scan_en]
}

proc load_stage {stage {built 1}} {
  global results platform
  read_db $results/$stage.odb
  set_dont_use [read_list $::env(CELLS_DIR)/dont_use.txt]
  source $platform/setRC.tcl
  # clock wires run on M5, at a third of the platform's clock resistance
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
  read_constraints $built
}

proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
}

proc report_corners {stage} {
  global reports corners
  set report $reports/$stage.rpt
  file delete $report
  foreach corner $corners {
    report_check_types -scenes $corner -max_delay -min_delay -format slack_only >> $report
  }
  report_tns -max >> $report
  report_tns -min >> $report
  report_clock_latency >> $report
  report_clock_skew >> $report
  report_clock_skew -hold >> $report
  report_design_area >> $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $reports/${stage}_paths.rpt

  # hold of shift mode, and limits as the repair sees them, with scan_en free
  set_case_analysis 1 [get_ports scan_en]
  foreach corner $corners {
    report_check_types -scenes $corner -min_delay -format slack_only >> $report
  }
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set_case_analysis 0 [get_ports scan_en]
}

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

# slow corner; the SRAM views are typical only
foreach family {SEQ INVBUF SIMPLE AO OA} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*] 0]
  }
}
foreach sram $sram_cells {
  read_liberty $platform/lib/NLDM/$sram.lib
}

proc read_list {path} {
  set handle [open $path]
  set words [split [string trim [read $handle]] "\n"]
  close $handle
  return $words
}

proc load_stage {stage} {
  global results
  read_db $results/$stage.odb
  read_sdc $::env(SDC_FILE)
  after_load
}

proc after_load {} {
  global platform
  set_dont_use [read_list $::env(CELLS_DIR)/dont_use.txt]
  source $platform/setRC.tcl
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal M2-M7 -clock M4-M7
  }
}

proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
}

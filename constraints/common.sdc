# common to both modes, sourced after the clocks and case analysis

source constraints/scan_chains.tcl

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the SRAM views are typical only, so their arcs take 10% either way and their setup and hold 10% more
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$sram]
}

# board side of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# asynchronous resets
# each reset enters a two-flop synchronizer, so only a bound on the wire to the first stage is kept
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_core_n rst_ctl_n rst_flash_n}]
# the synchronizer samples the raw level, so no hold relation exists at its first stage
set_false_path -hold -from [get_ports {rst_core_n rst_ctl_n rst_flash_n}]

# port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

proc set_port_budget {clock budget patterns} {
  set reference [at_mean_arrival $clock]
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $budget $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

proc set_scan_budget {budget} {
  global scan_chain_clocks
  set index 0
  foreach clock $scan_chain_clocks {
    set_port_budget $clock $budget [list "scan_in\[$index\]" "scan_out\[$index\]"]
    incr index
  }
}

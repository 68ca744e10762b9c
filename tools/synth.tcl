# gatesyn script: gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS DONT_USE_FILE LIB.. -- LEF.. -- RTL..
lassign $argv top out_dir sdc threads dont_use_file
set rest [lrange $argv 5 end]
set split [lsearch -exact $rest --]
set libs [lrange $rest 0 [expr {$split - 1}]]
set rest [lrange $rest [expr {$split + 1}] end]
set split [lsearch -exact $rest --]
set lefs [lrange $rest 0 [expr {$split - 1}]]
set sources [lrange $rest [expr {$split + 1}] end]

set_thread_count $threads

# standard cells first, since the first library sets the units; the SRAM views last
foreach lib $libs {
  read_liberty $lib
}
foreach lef $lefs {
  read_lef $lef
}

# approved list, and flops that scan replacement cannot swap
set handle [open $dont_use_file]
set removed [split [string trim [read $handle]] "\n"]
close $handle
set_dont_use [concat $removed {SDF* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}]

# registers keep their names and polarity for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium -stages $out_dir/stages

report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
write_netlist -flat $out_dir/$top.v

source flow/corners.tcl
load_stage 7_eco

# fill with the widest cells first, decaps before fillers, in each flavour for the implant layers;
# the decaps keep their first-metal shapes inside the cell, clear of the routed wires
set fillers {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach flavour {R L SL} {
    lappend fillers ${size}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# final checks
check_placement -verbose
check_antennas -report_file $reports/8_antennas.rpt
drt::check_drc -output_file $reports/8_drc.rpt

# the database and DEF go out before extraction, which drops the router's patches
save_stage 8_final
write_def $results/$design.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $results/${design}_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$design.spef
read_spef $results/$design.spef
report_corners 8_final

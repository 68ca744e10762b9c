source flow/corners.tcl
set corner [lindex $corners 0]
set abstracts $::env(ABSTRACT_DIR)
file mkdir $abstracts
read_db $results/8_final.odb
source $platform/setRC.tcl
read_spef $results/$design.spef

# the top drives these ports itself, and a driving cell from the SDC would be counted into every arc
# of the view, so the SDC is read with set_driving_cell taken out
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

write_timing_model -corner $corner -library_name ${design}_$corner $abstracts/${design}_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $abstracts/$design.lef
}

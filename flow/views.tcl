source flow/corners.tcl
set views $::env(VIEWS_DIR)
file mkdir $views
read_db $results/8_final.odb

# netlists: without the physical-only cells for simulation and timing, with every cell and the
# supplies for LVS
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_lvs.v

# abstract: pins as placed, the M9 supply straps, and every layer in use blocked over the die
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# parasitics with the kit's one set of extraction rules and the via resistances of setRC.tcl
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_slow.spef

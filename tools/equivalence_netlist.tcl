# the netlist of a stage for the equivalence checker, without the scan outputs that the RTL ties off
read_db $::env(EQUIV_DB)

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL*} $::env(EQUIV_NETLIST)

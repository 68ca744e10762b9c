# one cell and one macro lose a supply pin
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists cell] && [string match NAND2* [$master getName]]} {
    set cell $inst
  }
  if {![info exists macro] && [$master isBlock]} {
    set macro $inst
  }
}
[$cell findITerm VDD] disconnect
[$macro findITerm VSS] disconnect
puts "supply_open: [$cell getName]/VDD and [$macro getName]/VSS disconnected"

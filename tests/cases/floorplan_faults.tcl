# five faults on a good placed database, each of which the floorplan check must name
set block [ord::get_db_block]

# every AO, OA, AND, OR, NAND, NOR, XOR and XNOR cell removed, which takes the utilization well
# below the 46% that sized the core
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(AO\d|OA\d|AND|OR|NAND|NOR|XOR|XNOR)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "floorplan_faults: $removed AO, OA, AND, OR, NAND, NOR, XOR and XNOR cells removed"

# bank 3 flipped about the x axis in its place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {bank\W+3\W} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}

# chain 20 cut at its first flop, behind the port's input buffer
set net [[$block findBTerm "scan_in\[20\]"] getNet]
set cut 0
while {!$cut} {
  set next ""
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      $iterm disconnect
      puts "floorplan_faults: [[$iterm getInst] getName] SI cut from chain 20"
      set cut 1
    } elseif {$pin eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {!$cut && $next eq ""} {
    error "floorplan_faults: no scan input behind scan_in\[20\]"
  }
  set net $next
}

# a spare flop whose output drives an inverter of the design
set spare [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] spare_fault_11]
$spare setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
$spare setPlacementStatus PLACED
set spare_out [odb::dbNet_create $block spare_fault_out]
[$spare findITerm QN] connect $spare_out
foreach inst [$block getInsts] {
  if {[string match INVx1_* [[$inst getMaster] getName]]} {
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $spare_out
    puts "floorplan_faults: [$inst getName] driven by spare_fault_11"
    break
  }
}

# die grown by one site to the east
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]]

source flow/setup.tcl
load_stage 1_floorplan

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails on M1 and M2, M9 straps, via stacks from M9 down to the rails
# an SRAM is 16.72 um wide, so with a strap of each net every 7.5 um it lies under at least two
# straps of each net, wherever it stands, and gets stacks of both nets in proportion to its current
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -pitch 7.5 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
# the deck wants wider cut spacing than the default via arrays on V6 and V8, so one pitch serves the stack;
# four cuts a row keep each landing pad on M5 (366 nm) and M7 (396 nm) within those layers' maximum
# widths (480 and 640 nm) and off the even multiples of their minimum widths, which a pad under the
# whole 1.2 um strap broke
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4

# over the SRAMs: M8 straps across M9, and stacks from M9 to the M4 supply pins
# a horizontal M8 strap over the rows would shadow the rails beneath it, whose stacks could then not
# pass, so the M8 half of the mesh lies over the macros, where no rails run
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo 1.0
add_pdn_stripe -grid sram -layer M8 -width 1.6 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 4

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# every SRAM must get stacks of both nets on its M4 pins
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set stacks {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M4"} {
        lappend stacks [$box getBox]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    set found 0
    foreach stack $stacks {
      if {[$stack xMin] >= [$outline xMin] && [$stack xMax] <= [$outline xMax] &&
          [$stack yMin] >= [$outline yMin] && [$stack yMax] <= [$outline yMax]} {
        incr found
      }
    }
    if {!$found} {
      error "pdn: [$inst getName] has no $net stack on its M4 pins"
    }
  }
}

save_stage 2_pdn

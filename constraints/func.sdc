# clk_core
create_clock -name clk_core -period 943 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ctl, divided by two outside the block with rising edges aligned to clk_core
create_generated_clock -name clk_ctl -source [get_ports clk_core] -divide_by 2 [get_ports clk_ctl]
set_clock_uncertainty -setup 28 [get_clocks clk_ctl]
set_clock_uncertainty -hold 8 [get_clocks clk_ctl]

# the bridge is timed synchronously across the two ports, and the divider outside can shift clk_ctl
# against clk_core by up to 40 ps, so that skew is added in both directions
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_ctl] -setup 68
set_clock_uncertainty -from [get_clocks clk_ctl] -to [get_clocks clk_core] -setup 68
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_ctl] -hold 48
set_clock_uncertainty -from [get_clocks clk_ctl] -to [get_clocks clk_core] -hold 48

# clk_flash is asynchronous to the other two, but no functional path joins them: it clocks only the
# pass-through stages and their reset synchronizer. No exception is declared, so a path that
# appeared would be timed as synchronous and show as a violation.
create_clock -name clk_flash -period 1250 [get_ports clk_flash]
set_clock_uncertainty -setup 38 [get_clocks clk_flash]
set_clock_uncertainty -hold 8 [get_clocks clk_flash]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: scan shift off, synchronized resets live
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc

# host stream ports
set_port_budget clk_core 380 uas_*
set_port_budget clk_core 470 pcie_*

# configuration slave
set_port_budget clk_ctl 1040 cfg_*

# AXI4 master
set_port_budget clk_core 425 axi_*

# pass-through buses
set_port_budget clk_flash 500 {pass0_* pass1_*}

# test ports
set_port_budget clk_core 470 {scan_en test_mode}
set_scan_budget 470

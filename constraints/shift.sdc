# every clock runs at 10 ns from its own port in scan shift; the SoC bypasses the clk_ctl divider
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ctl -period 10000 [get_ports clk_ctl]
create_clock -name clk_flash -period 10000 [get_ports clk_flash]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clk_ctl can still lag clk_core by the 40 ps of port skew, in both directions
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_ctl] -setup 78
set_clock_uncertainty -from [get_clocks clk_ctl] -to [get_clocks clk_core] -setup 78
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_ctl] -hold 48
set_clock_uncertainty -from [get_clocks clk_ctl] -to [get_clocks clk_core] -hold 48

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode: scan enable and test mode held, synchronized resets forced inactive
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc

# every port has 3 ns of the 10 ns shift period
set_port_budget clk_core 3000 {uas_* pcie_* axi_* scan_en test_mode}
set_port_budget clk_ctl 3000 cfg_*
set_port_budget clk_flash 3000 {pass0_* pass1_*}
set_scan_budget 3000

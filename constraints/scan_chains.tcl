# clock of each scan chain, by chain index; the stitching uses the same order
# four pass-through stage chains and the flash reset synchronizer, one control chain, the core
set scan_chain_count [llength [get_ports {scan_in[*]}]]
set scan_chain_clocks [concat [lrepeat 5 clk_flash] [lrepeat 1 clk_ctl] [lrepeat [expr {$scan_chain_count - 6}] clk_core]]

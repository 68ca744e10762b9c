# spare_clk gets no clock, so the second flop is unclocked
create_clock -name clk -period 943 [get_ports clk]
set_input_delay -clock clk 100 [get_ports d]
set_output_delay -clock clk 100 [get_ports {q r}]

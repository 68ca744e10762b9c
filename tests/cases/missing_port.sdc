create_clock -name clk -period 943 [get_ports clk]
create_clock -name spare_clk -period 943 [get_ports spare_clk]
set_input_delay -clock clk 100 [get_ports d]
set_output_delay -clock clk 100 [get_ports {q r}]

# no such port
set_output_delay -clock clk 100 [get_ports q_late]

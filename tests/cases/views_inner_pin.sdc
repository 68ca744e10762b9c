# a case value on a flop's input, which the SoC's constraints must not carry
create_clock -name clk -period 943 [get_ports clk]
set_case_analysis 0 [get_pins first/D]
set_input_delay -clock clk 100 [get_ports d]
set_output_delay -clock clk 100 [get_ports {q r}]

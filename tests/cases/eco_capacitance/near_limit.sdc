# Clock of the capacitance case
create_clock -name clk -period 10 [get_ports clk]
set_input_delay -clock clk 1 [get_ports {d rst_n}]
set_output_delay -clock clk 1 [all_outputs]

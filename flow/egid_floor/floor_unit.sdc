# floor unit of the 1.1 ECO, synthesized alone

create_clock -name clk -period 960 [get_ports clk]
set_input_delay -clock clk 300 [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay -clock clk 300 [all_outputs]

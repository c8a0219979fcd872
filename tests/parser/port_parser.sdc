# ponrx_port_parser alone: core_clk, ports at registers close by
create_clock -name core_clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

set_input_delay 0.6 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 0.6 -clock core_clk [all_outputs]
set_false_path -from [get_ports rst_n]

# Lane front end alone
create_clock -name rx_clk -period 8.0 [get_ports clk]
set_clock_uncertainty 0.24 [get_clocks rx_clk]

# SerDes data against rx_clk at the pins
set_input_delay 3.2 -clock rx_clk [get_ports code_in*]

# reset release is timed in the top level, signal detect is asynchronous
set_false_path -from [get_ports {rst_n sigdet_async}]

# buffer write inside the same lane slice
set_output_delay 2.0 -clock rx_clk [all_outputs]

# Elastic buffer alone
create_clock -name rx_clk -period 8.0 [get_ports wr_clk]
create_clock -name core_clk -period 8.0 [get_ports rd_clk]
set_clock_uncertainty 0.24 [all_clocks]

# The Gray pointer and the array read cross between the two clocks. Their
# bounds are set in the top level, so the unit run leaves them out.
set_clock_groups -asynchronous -group rx_clk -group core_clk

set_input_delay 1.0 -clock rx_clk [get_ports {wr_valid wr_entry*}]
set_input_delay 1.0 -clock core_clk [get_ports lane_up]
set_false_path -from [get_ports {wr_rst_n rd_rst_n}]
set_output_delay 2.0 -clock core_clk [all_outputs]

# Statistics unit alone, for its trial synthesis
create_clock -name core_clk -period 8.0 [get_ports clk]
# 3% of the period, and 0.6 ns kept for layout
set_clock_uncertainty -setup 0.84 [get_clocks core_clk]

# events and register requests come from registers of the neighbouring units
set_input_delay 1.5 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk rst_n test_enable}]]
set_output_delay 1.0 -clock core_clk [all_outputs]

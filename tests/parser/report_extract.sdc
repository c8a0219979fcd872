# ponrx_report_extract alone: core_clk, the REPORT port at its budget
create_clock -name core_clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# packer outputs are registers in the lane band
set_input_delay 0.6 -clock core_clk [get_ports {pk_*}]
set_output_delay 0.6 -clock core_clk [get_ports {ev_*}]

# REPORT port
set_input_delay 4.0 -clock core_clk [get_ports rpt_ready]
set_output_delay 4.0 -clock core_clk [get_ports {rpt_valid rpt_data* rpt_last}]

set_false_path -from [get_ports {rst_n test_enable}]

# Register bridge alone, for its trial synthesis
create_clock -name core_clk -period 8.0 [get_ports clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
# 3% of the period, and 0.6 ns kept for layout
set_clock_uncertainty -setup 0.84 [get_clocks core_clk]
set_clock_uncertainty -setup 0.90 [get_clocks hclk]

# The two sides meet only through synchronizers and the qualified request
# and response registers.
set_clock_groups -asynchronous -group core_clk -group hclk

# AHB-Lite
set_input_delay 5.0 -clock hclk [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set_output_delay 5.0 -clock hclk [get_ports {ahb_readyout ahb_rdata* ahb_resp}]

# core units
set_input_delay 1.5 -clock core_clk [get_ports {ctx_done ctx_rdata* reg_done reg_rdata*}]
set_output_delay 3.0 -clock core_clk [get_ports {core_* ctx_req reg_req}]

# ponrx_queue_mgr alone: core_clk, neighbours' ports at registers close by
create_clock -name core_clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# packers, register bridge and statistics
set_input_delay 0.6 -clock core_clk [get_ports {pk_* ctx_req ctx_write ctx_addr* ctx_wdata*}]
set_output_delay 0.6 -clock core_clk [get_ports {ctx_done ctx_rdata* init_done ev_*}]

# stream port at its budget
set_input_delay 3.6 -clock core_clk [get_ports m_axis_tready]
set_output_delay 3.6 -clock core_clk [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser*}]

set_false_path -from [get_ports {rst_n test_enable}]

# ponrx scan capture mode

# clock
# scan_clk reaches every domain through the clock muxes at the domain roots,
# so the paths between the functional domains are paths of this one clock.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# mode
# Test mode selects scan_clk at every clock mux and bypasses the reset
# synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its functional input and every clock gate follows
# its functional enable.
set_case_analysis 0 [get_ports scan_en]
# The tester holds both reset pins inactive through the capture pulse, as in
# shift, so the bypassed synchronizers hold every domain out of reset.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports hrst_n]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# tester ports
# The tester forces the data pins and strobes the outputs on scan_clk with
# the budgets of shift mode. The tester and the chip outside the block take
# a fifth of the period.
set scan_outside [at_mean_arrival scan_clk]

set tester_inputs [get_ports {scan_in[*] rx_code[*] mpcp_time[*] m_axis_tready rpt_ready ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set_input_delay {*}$scan_outside -max 8.0 $tester_inputs
set_input_delay {*}$scan_outside -min 0.0 $tester_inputs
set_output_delay {*}$scan_outside -max 8.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]

# asynchronous inputs
set serdes_status [get_ports {rx_sigdet[*] rx_lock[*]}]
# Signal detect and lock stay with the SerDes during test. Signal detect
# enters a two-flop synchronizer and test mode masks lock at the lane resets,
# so only the wire is bounded, to a fifth of the period as for the tester's
# pins.
set_max_delay 8.0 -ignore_clock_latency -from $serdes_status
# Hold is meaningless into a synchronizer.
set_false_path -hold -from $serdes_status

# ponrx scan shift mode

# clock
# scan_clk reaches every domain through the clock muxes at the domain roots.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# mode
# Test mode selects scan_clk at every clock mux and bypasses the reset
# synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# functional inputs of the scan flops
# The kit's scan flop checks hold on D whatever SCE is, so without this the
# flow pads the functional paths between domains for shift mode, about 3,300
# delay cells in run route-7. With scan_en high every scan flop loads SCD and
# never samples D, which the scan shift simulation (check-scan) shows on the
# routed netlist. Only paths from registers are cut, so that the ports keep
# their hold check, and setup on D stays timed.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbp*"]
set_false_path -hold -from [all_registers] -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
# The tester holds both reset pins inactive while it shifts.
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
# The tester drives and samples every data pin on scan_clk. The tester and
# the chip outside the block take a fifth of the period.
set scan_outside [at_mean_arrival scan_clk]

set tester_inputs [get_ports {scan_in[*] rx_code[*] mpcp_time[*] m_axis_tready rpt_ready ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set_input_delay {*}$scan_outside -max 8.0 $tester_inputs
set_input_delay {*}$scan_outside -min 0.0 $tester_inputs
set_output_delay {*}$scan_outside -max 8.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]

# asynchronous inputs
set serdes_status [get_ports {rx_sigdet[*] rx_lock[*]}]
# Signal detect and lock stay with the SerDes during test. Signal detect
# enters a two-flop synchronizer and lock reaches the lane clears through
# the bypassed reset synchronizers, so only the wire is bounded, to a fifth
# of the period as for the tester's pins.
set_max_delay 8.0 -ignore_clock_latency -from $serdes_status
# Hold is meaningless into a synchronizer or an asynchronous clear.
set_false_path -hold -from $serdes_status

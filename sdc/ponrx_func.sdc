# ponrx functional mode

# clocks
create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name rx_clk0 -period 8.0 [get_ports {rx_clk[0]}]
create_clock -name rx_clk1 -period 8.0 [get_ports {rx_clk[1]}]
create_clock -name rx_clk2 -period 8.0 [get_ports {rx_clk[2]}]
create_clock -name rx_clk3 -period 8.0 [get_ports {rx_clk[3]}]
create_clock -name hclk -period 10.0 [get_ports hclk]

set_clock_uncertainty -setup 0.24 [get_clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# Test mode is off, so every clock mux passes its functional clock and every
# reset synchronizer drives its own output.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every scan flop takes D and every clock gate follows
# its functional enable.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# lanes
# The SerDes sends each lane's clock and data together, so the budget counts
# from rx_clk at the pin and not from the registers.
set_input_delay -clock rx_clk0 -max 3.2 [get_ports {rx_code[9:0]}]
set_input_delay -clock rx_clk0 -min 0.0 [get_ports {rx_code[9:0]}]
set_input_delay -clock rx_clk1 -max 3.2 [get_ports {rx_code[19:10]}]
set_input_delay -clock rx_clk1 -min 0.0 [get_ports {rx_code[19:10]}]
set_input_delay -clock rx_clk2 -max 3.2 [get_ports {rx_code[29:20]}]
set_input_delay -clock rx_clk2 -min 0.0 [get_ports {rx_code[29:20]}]
set_input_delay -clock rx_clk3 -max 3.2 [get_ports {rx_code[39:30]}]
set_input_delay -clock rx_clk3 -min 0.0 [get_ports {rx_code[39:30]}]

# stream, REPORT and time base
set core_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_outside -max 3.6 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 3.6 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]

set_input_delay {*}$core_outside -max 4.0 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core_outside -max 4.0 [get_ports {rpt_valid rpt_data[*] rpt_last}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rpt_valid rpt_data[*] rpt_last}]

set_input_delay {*}$core_outside -max 4.4 [get_ports {mpcp_time[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {mpcp_time[*]}]

# AHB-Lite
set ahb_outside [at_mean_arrival hclk]

set ahb_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set ahb_outputs [get_ports {ahb_readyout ahb_rdata[*] ahb_resp}]
set_input_delay {*}$ahb_outside -max 5.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
# The AHB fabric releases hrst_n on an hclk edge and the slave's flops take it
# without a synchronizer, so it is timed like the bus inputs.
set_input_delay {*}$ahb_outside -max 5.0 [get_ports hrst_n]
set_input_delay {*}$ahb_outside -min 0.0 [get_ports hrst_n]
set_output_delay {*}$ahb_outside -max 5.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# scan ports
# The chains shift only in shift mode, so here the test controller holds
# scan_in low.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Nothing samples scan_out in this mode, so each chain tail is timed to its
# own clock with half the period outside (chains 0 to 3 are the lanes, 4 is
# hclk and 5 to 7 are core_clk).
foreach lane {0 1 2 3} {
    set lane_outside [at_mean_arrival rx_clk$lane]
    set_output_delay {*}$lane_outside -max 4.0 [get_ports "scan_out\[$lane\]"]
    set_output_delay {*}$lane_outside -min 0.0 [get_ports "scan_out\[$lane\]"]
}
set_output_delay {*}$ahb_outside -max 4.0 [get_ports {scan_out[4]}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {scan_out[4]}]
set_output_delay {*}$core_outside -max 4.0 [get_ports {scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[5] scan_out[6] scan_out[7]}]

# asynchronous inputs
set serdes_status [get_ports {rx_sigdet[*] rx_lock[*]}]
# Signal detect and lock come from the SerDes with no timing relation to any
# clock. Signal detect enters a two-flop synchronizer and lock a reset
# synchronizer, so only the wire to the first flop is bounded, to one rx_clk
# period.
set_max_delay 8.0 -ignore_clock_latency -from $serdes_status
# Hold and removal are meaningless into a synchronizer.
set_false_path -hold -from $serdes_status

# The core reset asserts asynchronously and is released through a reset
# synchronizer in every domain it reaches. The bound keeps the assertion
# within one core period across the block.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports core_rst_n]
# Release is retimed by the synchronizers, so removal at their flops is not a
# real check.
set_false_path -hold -from [get_ports core_rst_n]

# lane crossings into core_clk
foreach lane {0 1 2 3} {
    set gray_pointer [get_cells "g_lane\[$lane\].u_elastic_buf.wr_gray*"]
    set gray_sync [get_pins "g_lane\[$lane\].u_elastic_buf.u_wr_gray_sync.stage1*/D"]
    # The Gray write pointer changes one bit per write, so each bit is only
    # bounded into the first synchronizer stage. The specification limits
    # its arrival to 6.0 ns.
    set_max_delay 6.0 -ignore_clock_latency -from $gray_pointer -to $gray_sync
    # The synchronizer, not hold, protects the pointer.
    set_false_path -hold -from $gray_pointer -to $gray_sync

    set slots [get_cells "g_lane\[$lane\].u_elastic_buf.slots*"]
    # An entry is read two or more core cycles after it is written, because
    # the read side waits for the Gray pointer that shows it. One core period
    # bounds the array read with a cycle to spare.
    set_max_delay 8.0 -ignore_clock_latency -from $slots -to [get_clocks core_clk]
    # The read is qualified by the synchronized pointer, so hold is not a check.
    set_false_path -hold -from $slots -to [get_clocks core_clk]

    set rx_clock [get_clocks rx_clk$lane]
    set level_sync [get_pins "g_lane\[$lane\].u_lane_up_sync.stage1*/D g_lane\[$lane\].u_in_sync_sync.stage1*/D"]
    # lane_up and in_sync are levels into two-flop synchronizers, bounded to
    # one core period.
    set_max_delay 8.0 -ignore_clock_latency -from $rx_clock -to $level_sync
    # Hold is meaningless into a synchronizer.
    set_false_path -hold -from $rx_clock -to $level_sync
}

# register bridge
set request_sync [get_pins u_ahb_regs.u_core_sync.stage1*/D]
# The request is a level into a two-flop synchronizer, bounded to one core
# period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
# Hold is meaningless into a synchronizer.
set_false_path -hold -from [get_clocks hclk] -to $request_sync

set status_sync [get_pins u_ahb_regs.u_host_sync.stage1*/D]
# The core's ack, busy and reset are levels into a two-flop synchronizer,
# bounded to one hclk period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to $status_sync
# Hold is meaningless into a synchronizer.
set_false_path -hold -from [get_clocks core_clk] -to $status_sync

set request_payload [get_cells {u_ahb_regs.request_write* u_ahb_regs.request_addr* u_ahb_regs.request_wdata*}]
# Write, address and data are held from the hclk edge that raises request
# until ack returns, and the core copies them two or more core cycles after
# request reaches its synchronizer. One core period bounds them.
set_max_delay 8.0 -ignore_clock_latency -from $request_payload -to [get_clocks core_clk]
# The copy is qualified by the synchronized request, so hold is not a check.
set_false_path -hold -from $request_payload -to [get_clocks core_clk]

set response_payload [get_cells u_ahb_regs.response_data*]
# The core holds its read data while ack is high, and the hclk side copies it
# two or more hclk cycles after ack reaches its synchronizer. One hclk period
# bounds it.
set_max_delay 10.0 -ignore_clock_latency -from $response_payload -to [get_clocks hclk]
# The copy is qualified by the synchronized ack, so hold is not a check.
set_false_path -hold -from $response_payload -to [get_clocks hclk]

# lockup latches
# Where a chain changes domain (release 2.0 on), a lockup latch feeds the
# next flop's scan input only. This mode never selects that input, but the
# flop's scan-input checks carry no condition on scan_en, so each latch is
# bounded like the crossings above. Earlier layouts have no latch, so the
# cells are searched without a pattern that could match nothing.
set lockup_latches {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "sg13g2_dllrq_1"} {
        lappend lockup_latches $cell
    }
}
if {[llength $lockup_latches] > 0} {
    set_max_delay 8.0 -ignore_clock_latency -from $lockup_latches
    # No flop takes the latch's output in this mode, so hold is not a check.
    set_false_path -hold -from $lockup_latches
}

# Comma search and select of a synthesized lane front end, slow corner, no wires
read_liberty $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $env(LANE_NETLIST)
link_design ponrx_lane_rx
read_sdc tests/lane/synth/lane_rx.sdc

set window [get_cells {code_q* code_prev* offset* hunt* sigdet_prev* u_sigdet_sync.stage2*}]
set selected [get_cells {group\[* group_valid* group_first* offset* hunt*}]
report_checks -from $window -to $selected -path_delay max -digits 3

# 8 ns less the 0.6 ns kept for wires and clock skew
set slack [get_property [lindex [find_timing_paths -from $window -to $selected -path_delay max] 0] slack]
puts "FIGURE comma_select_slack_ns [format %.3f $slack]"
if {$slack < 0.6} {
    puts "CHECK FAIL comma search and select leaves [format %.3f $slack] ns, under 0.6 ns"
    exit 1
}
puts "CHECK PASS comma search and select"

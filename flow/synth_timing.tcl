# Slow-corner timing of the synthesized netlist with ideal clocks and no wires
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set netlist build/synth/ponrx.v
if {[info exists ::env(NETLIST)]} { set netlist $::env(NETLIST) }

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $netlist
link_design ponrx
read_sdc sdc/ponrx_func.sdc

# Synthesis leaves wide nets such as resets and selects to layout, which
# buffers them. Each is given the load of one buffer tree's first stage
# (20 fF), or its unbuffered load would hide every other path.
set wide 0
foreach net [get_nets *] {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 16} {
        set_load -subtract_pin_load 0.020 $net
        incr wide
    }
}
puts "wide nets: $wide"

check_setup -verbose

# worst slack by clock
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
    report_checks -path_delay max -path_group $clock -format end
}
report_checks -path_delay max -path_group asynchronous -format end
report_tns
report_wns

# Endpoints with under 0.4 ns of slack, about 5% of the period, leave no room
# for wires and the clock tree.
report_checks -path_delay max -slack_max 0.4 -group_path_count 1000 -endpoint_path_count 1 -format end
report_checks -path_delay max -slack_max 0.4 -group_path_count 20 -endpoint_path_count 1 -fields {fanout}

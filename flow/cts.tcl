# Clock trees, then setup and hold repair in both modes at the slow and fast corners
source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $build_dir/place/ponrx.odb

# modes
# Both modes are loaded, so that the tree builder sees scan_clk reach every
# domain root through the clock muxes and balances it there, and repair
# mends hold in shift as well as in functional mode.
read_sdc -mode func $func_sdc
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
read_sdc -mode shift $shift_sdc
set_mode func

source $platform_dir/setRC.tcl
source $root/flow/wire_rc.tcl
set_scene_wire_rc {slow fast shift_slow shift_fast}
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

set reports $build_dir/cts/reports
file mkdir $reports

# trees
# core_clk, hclk and each rx clock get a tree of their own behind their
# clock mux, and the scan_clk tree ends at the muxes with its branches
# delayed so that every domain sees it at about the same time. The skew
# bound keeps the builder from trading skew for slack, since the
# specification limits both insertion and skew.
source $root/flow/clock_root.tcl
detailed_placement
source $root/tools/cts_hook.tcl
report_cts -out_file $reports/cts.txt

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
set_propagated_clock [all_clocks]
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement

# port buffers
# They are put in after the tree. Before it, the builder keeps the whole
# tree to the family of the port buffers' cell, which made core_clk 0.6 ns
# later (run route-2).
buffer_ports

# inputs left unbuffered
# buffer_ports leaves out the asynchronous inputs, which have no input
# delay, and later repair may take out a buffer that it finds of no use to
# timing: rx_lock[3] met its logic directly in run route-8 and rx_lock[1]
# in route-11, and rx_code[10] lost its port buffer to a hold cell. Every
# input other than a clock that does not reach only a port buffer gets one
# of its own, and all input port buffers are then kept as they are, since
# sign-off wants a buffer at every port.
set clock_ports {}
foreach mode {shift func} {
    set_mode $mode
    foreach clock [all_clocks] {
        lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
    }
}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
        continue
    }
    set buffered 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![string match input* [get_full_name [get_cells -of_objects $load]]]} {
            set buffered 0
        }
    }
    if {!$buffered} {
        puts "port buffer: [get_full_name $port]"
        insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_1 -buffer_name input_async
    }
}
set_dont_touch [get_cells input*]

# drivers and limits
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# setup and hold
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

detailed_placement
check_placement -verbose -report_file_name $reports/placement.txt
estimate_parasitics -placement

write_db $build_dir/cts/ponrx.odb
write_def $build_dir/cts/ponrx.def
write_verilog $build_dir/cts/ponrx.v

proc worst_slack_at {corner delay} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1]
    return [lindex [lsort -real [lmap path $paths {get_property $path slack}]] 0]
}

# figures
set summary [open $reports/summary.txt w]
foreach corner {slow fast shift_slow shift_fast} {
    puts $summary [format "setup_wns_ns_%s %.3f" $corner [worst_slack_at $corner max]]
    puts $summary [format "hold_wns_ns_%s %.3f" $corner [worst_slack_at $corner min]]
}
puts $summary [format "tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]
close $summary
foreach corner {slow fast shift_slow shift_fast} {
    report_clock_latency -scenes $corner -digits 3 > $reports/latency_$corner.txt
}
report_clock_skew -scenes slow -digits 3 > $reports/skew_slow.txt
report_clock_skew -hold -scenes fast -digits 3 > $reports/skew_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $reports/hold_ends.txt


# Release 2.0 global routing with the capture mode, repair on the routed estimate and antenna repair
source [file dirname [info script]]/settings.tcl
set_thread_count $route_thread_count

set layout $build_dir/cts/ponrx.odb
set ::clock_tree_built 1
source $root/flow/r2/load.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

set reports $build_dir/groute/reports
file mkdir $reports

# global route
# Without -allow_congestion the router stops on any overflow that it
# cannot clear, which is where this stage is meant to stop.
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
puts [format "global route: setup %.3f ns, hold %.3f ns before repair" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# repair on routed wires
set held [hold_tree_places]
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
release_tree_places $held
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose -report_file_name $reports/placement.txt

# gate for detailed routing
# Detailed routing is the longest step, so it starts only on a design that
# meets setup within a tenth of a nanosecond and meets hold.
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set summary [open $reports/summary.txt w]
puts $summary [format "setup_wns_ns %.3f" $setup_slack]
puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.3f" $hold_slack]
foreach scene $layout_scenes {
    puts $summary [format "setup_wns_ns_%s %.3f" $scene [sta::worst_slack -max -scene $scene]]
    puts $summary [format "hold_wns_ns_%s %.3f" $scene [sta::worst_slack -min -scene $scene]]
}
report_clock_latency -clocks core_clk -scenes slow -digits 3 > $reports/latency_core_clk_slow.txt
set latency [open $reports/latency_core_clk_slow.txt]
if {![regexp {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+)\s+latency} [read $latency] - earliest latest]} {
    error "global route: cannot read core_clk's latency at slow"
}
close $latency
puts $summary [format "core_clk_insertion_ns_slow %.3f" $latest]
close $summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $reports/hold_ends.txt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/worst_paths_full.txt

write_db $build_dir/groute/ponrx.odb
write_def $build_dir/groute/ponrx.def

if {$setup_slack < -0.1 || $hold_slack < 0.0} {
    error [format "global route: setup %.3f ns, hold %.3f ns, not ready for detailed routing" $setup_slack $hold_slack]
}

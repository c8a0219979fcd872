# Capture hold at hclk's tester outputs of release 4.0, on the global route

# The own clock check reads the tester output budgets of capture mode from
# a register that arrives about 0.1 ns later than the one that the flow
# picks, so hclk's output to ahb_readyout kept 0.119 ns of capture hold at
# the fast corner in the flow and only 0.024 ns in the own check, which
# left hclk no test clock window there (run r4-8). hclk's outputs (the AHB
# ones) are given port_hold_extra more: in this session only, their
# minimum delay in capture mode becomes that figure below zero, and hold
# repair adds delay where a path falls short. The constraints themselves
# are unchanged.
source [file dirname [info script]]/../r2/settings.tcl
set_thread_count $route_thread_count

set layout $build_dir/groute/ponrx.odb
set ::clock_tree_built 1
source $root/flow/r2/load.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

set reports $build_dir/groute/reports
estimate_parasitics -global_routing

proc output_hold {label} {
    set report [open $::reports/port_hold.txt a]
    foreach scene {capture_slow capture_fast} {
        set paths [find_timing_paths -path_delay min -to $::hclk_outputs -scenes $scene -sort_by_slack \
            -group_path_count 1 -endpoint_path_count 1]
        set worst [lindex [lsort -real [lmap path $paths {get_property $path slack}]] 0]
        puts $report [format "%s %s worst AHB output hold %.3f ns" $label $scene $worst]
    }
    close $report
}

file delete $reports/port_hold.txt
set hclk_outputs [get_ports -filter "direction == output" ahb_*]
set_mode capture
output_hold "budget 0:"
set_output_delay {*}[at_mean_arrival scan_clk] -min [expr {-$port_hold_extra}] $hclk_outputs
set_mode func
output_hold [format "budget -%.2f:" $port_hold_extra]

set held [hold_tree_places]
global_route -start_incremental
repair_timing -hold -hold_margin 0.0
detailed_placement
release_tree_places $held
global_route -end_incremental
estimate_parasitics -global_routing
set_mode capture
output_hold [format "after repair, budget -%.2f:" $port_hold_extra]
set_mode func
check_placement -verbose -report_file_name $reports/placement_port_hold.txt

write_db $build_dir/groute/ponrx.odb
write_def $build_dir/groute/ponrx.def

# Release 2.0 detailed routing with the capture mode, fill and the final database
source [file dirname [info script]]/settings.tcl
set_thread_count $route_thread_count

set layout $build_dir/groute/ponrx.odb
set ::clock_tree_built 1
source $root/flow/r2/load.tcl

set reports $build_dir/route/reports
file mkdir $reports

# detailed route
# Metal1 is opened only to reach the cells' pins, and nothing goes above
# Metal5 because TopMetal2 belongs to the chip.
detailed_route -output_drc $reports/drc_first.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $top_signal_layer -verbose 1

# repair on extracted wires
# Detailed routing costs the long write data nets into the banks about a
# quarter of a nanosecond against the global route's estimate, so one round
# of repair runs on the extracted wires and the touched nets are routed
# again.
set_lef_via_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/detailed_route.spef
read_scene_spef $reports/detailed_route.spef $layout_scenes
puts [format "detailed route: setup %.3f ns, hold %.3f ns before repair" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
set held [hold_tree_places]
global_route -start_incremental
repair_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin
detailed_placement
release_tree_places $held
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $top_signal_layer -verbose 1

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/placement.txt

write_db $build_dir/route/ponrx.odb
write_def $build_dir/route/ponrx.def
write_verilog -remove_cells $fill_cells $build_dir/route/ponrx.v

# routed checks
# The router's report is empty when no violation is left. The stage fails
# on any, after the database is written for a look at it.
if {[file exists $reports/drc.rpt] && [file size $reports/drc.rpt] > 0} {
    error "detailed route left violations, see $reports/drc.rpt"
}
check_antennas -report_file $reports/antenna.txt

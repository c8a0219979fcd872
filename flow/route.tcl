# Detailed routing, fill and the final database
source [file dirname [info script]]/settings.tcl
set_thread_count $route_thread_count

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
read_db $build_dir/groute/ponrx.odb
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
set_propagated_clock [all_clocks]
# The shift scenes come before the shift SDC, whose port budgets are taken
# from the mean scan_clk arrival in them.
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
read_sdc -mode shift $shift_sdc
set_propagated_clock [all_clocks]
set_mode func
source $platform_dir/setRC.tcl
source $root/flow/wire_rc.tcl
set_scene_wire_rc {slow fast shift_slow shift_fast}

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
read_scene_spef $reports/detailed_route.spef {slow fast shift_slow shift_fast}
puts [format "detailed route: setup %.3f ns, hold %.3f ns before repair" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
global_route -start_incremental
repair_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin
detailed_placement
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

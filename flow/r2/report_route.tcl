# Release 2.0 routed report: extracted setup and hold in every mode and corner, clock insertion and skew by clock
source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

define_corners slow typical fast
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
foreach corner {slow typical fast} {
    foreach lib [set ${corner}_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/route/ponrx.odb
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
set_propagated_clock [all_clocks]
# Each test mode's scenes come before its SDC, whose port budgets are taken
# from the mean scan_clk arrival in them.
foreach mode {shift capture} {
    set_mode $mode
    foreach corner {slow typical fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs]
    }
    read_sdc -mode $mode [set ${mode}_sdc]
    set_propagated_clock [all_clocks]
}
set_mode func
source $platform_dir/setRC.tcl
source $root/flow/wire_rc.tcl
set report_scenes {}
foreach mode {"" shift_ capture_} {
    foreach corner {slow typical fast} {
        lappend report_scenes $mode$corner
    }
}
set_scene_wire_rc $report_scenes

set reports $build_dir/route/reports
file mkdir $reports
set_lef_via_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/ponrx.spef
read_scene_spef $reports/ponrx.spef $report_scenes
set summary [open $reports/summary.txt w]

# cells by origin
source $root/flow/cell_origins.tcl
write_cell_origins $reports/cells.txt

proc worst_slack_at {corner delay} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1]
    return [lindex [lsort -real [lmap path $paths {get_property $path slack}]] 0]
}

# slack by mode and corner
foreach corner $report_scenes {
    puts $summary [format "setup_wns_ns_%s %.3f" $corner [worst_slack_at $corner max]]
    puts $summary [format "hold_wns_ns_%s %.3f" $corner [worst_slack_at $corner min]]
}
puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]

# setup by clock at the slow corner
foreach clock [concat [lsort [lmap clock_object [all_clocks] {get_name $clock_object}]] asynchronous] {
    set paths [find_timing_paths -path_group $clock -path_delay max -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $summary "setup_wns_ns_$clock none"
        continue
    }
    puts $summary [format "setup_wns_ns_%s %.3f" $clock [get_property [lindex $paths 0] slack]]
}

# area and utilization
# Fill is left out. The specification's utilization leaves the macros out
# of both terms.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[lsearch -exact $fill_cells [$master getName]] < 0} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $summary "cells $cell_count"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
close $summary

# clocks
foreach corner $report_scenes {
    report_clock_latency -scenes $corner -digits 3 > $reports/latency_$corner.txt
}
report_clock_skew -digits 3 > $reports/skew_setup.txt
report_clock_skew -hold -digits 3 > $reports/skew_hold.txt

# worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $reports/hold_ends.txt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/worst_paths_full.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt

set summary [open $reports/summary.txt]
puts [read $summary]
close $summary

# Placement report: slow-corner setup with estimated wires, area and utilization
source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build_dir/place/ponrx.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement

set reports $build_dir/place/reports
file mkdir $reports
set summary [open $reports/summary.txt w]

# cells by origin
source $root/flow/cell_origins.tcl
write_cell_origins $reports/cells.txt

# setup by clock, and the reset and bounded crossings
foreach clock [concat [lsort [lmap clock_object [all_clocks] {get_name $clock_object}]] asynchronous] {
    set paths [find_timing_paths -path_group $clock -path_delay max -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $summary "wns_ns_$clock none"
        continue
    }
    puts $summary [format "wns_ns_%s %.3f" $clock [get_property [lindex $paths 0] slack]]
}
puts $summary [format "wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "tns_ns %.3f" [sta::total_negative_slack -max]]

# worst paths
set worst [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1]
set worst [lrange [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $worst] 0 19]
set table [open $reports/worst_paths.txt w]
puts $table [format "%-9s %-10s %-60s %s" slack clock startpoint endpoint]
foreach path $worst {
    set clock [get_property [get_property $path endpoint_clock] name]
    puts $table [format "%9.3f %-10s %-60s %s" [get_property $path slack] $clock \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $table
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/worst_paths_full.txt

# area and utilization
# The specification's utilization leaves the macros out of both terms;
# sign-off's counts them as cells.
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
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $summary "cells $cell_count"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "core_area_um2 %.0f" $core_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
puts $summary [format "utilisation_with_macros_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# congestion
# The global route is only looked at here; placement keeps no wires. Each
# entry of the congestion report is one crowded gcell edge with its overflow
# in tracks, and the map sums them over tiles of 250 x 100 um.
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
set overflow 0
set tiles [dict create]
set congestion [open $reports/congestion.rpt]
while {[gets $congestion line] >= 0} {
    if {[regexp {congestion:(\d+)} $line - tracks]} {
        set pending $tracks
    } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line - x y]} {
        incr overflow $pending
        dict incr tiles "[expr {int($y / 100)}] [expr {int($x / 250)}]" $pending
    }
}
close $congestion
puts $summary "overflow $overflow"
close $summary

set map [open $reports/congestion_map.txt w]
puts $map "overflow in tracks by tile of 250 x 100 um, north at the top"
set die [$block getDieArea]
for {set row [expr {int([$die yMax] / double($dbu) / 100)}]} {$row >= 0} {incr row -1} {
    set line [format "%5d" [expr {$row * 100}]]
    for {set column 0} {$column <= int([$die xMax] / double($dbu) / 250)} {incr column} {
        append line [format " %5d" [expr {[dict exists $tiles "$row $column"] ? [dict get $tiles "$row $column"] : 0}]]
    }
    puts $map $line
}
close $map

set summary [open $reports/summary.txt]
puts [read $summary]
close $summary
set table [open $reports/worst_paths.txt]
puts [read $table]
close $table

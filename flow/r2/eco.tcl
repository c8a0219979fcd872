# Release 2.0 ECO on the routed database: the last timing and electrical misses in all three modes
source [file dirname [info script]]/settings.tcl
set_thread_count $route_thread_count

set layout $build_dir/route/ponrx.odb
set ::clock_tree_built 1
source $root/flow/r2/load.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells

# The extraction of the final database is kept as reports/ponrx.spef for
# the checks that time it.
set reports $build_dir/eco/reports
file mkdir $reports
set scenes $layout_scenes

proc extracted_timing {name} {
    set_lef_via_resistance
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::reports/$name.spef
    read_scene_spef $::reports/$name.spef $::scenes
}

proc limit_misses {} {
    set misses 0
    foreach kind {-max_slew -max_capacitance -max_fanout} {
        set text [report_check_types $kind -violators]
        incr misses [regexp -all -line {\(VIOLATED\)} $text]
    }
    return $misses
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set pins [$net getName] [lsort [lmap term [$net getITerms] {
            list [[$term getInst] getName] [[$term getMTerm] getName] {*}[[$term getInst] getLocation]
        }]]
    }
    return $pins
}

# misses on the routed database
extracted_timing routed
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set limits_before [limit_misses]
set summary [open $reports/summary.txt w]
puts $summary [format "before setup_wns_ns %.3f hold_wns_ns %.3f limit_misses %d" \
    $setup_before $hold_before $limits_before]

if {$setup_before >= 0.0 && $hold_before >= 0.0 && $limits_before == 0} {
    # Nothing to mend, so the database goes on as it was routed.
    puts $summary "eco: no miss, nothing changed"
    close $summary
    file copy -force $build_dir/route/ponrx.odb $build_dir/eco/ponrx.odb
    file copy -force $build_dir/route/ponrx.def $build_dir/eco/ponrx.def
    file copy -force $build_dir/route/ponrx.v $build_dir/eco/ponrx.v
    file copy -force $reports/routed.spef $reports/ponrx.spef
    exit
}

# repair
# Fill comes out so that new and resized cells find room, and only the nets
# whose pins changed or moved lose their wires and are routed again.
set pins_before [net_pins]
remove_fillers
set held [hold_tree_places]
global_route -start_incremental
repair_design
repair_timing -setup_margin 0.0 -hold_margin $routed_hold_margin
detailed_placement
release_tree_places $held
global_route -end_incremental
set pins_after [net_pins]
set rerouted 0
dict for {name pins} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
        continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $top_signal_layer -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/placement.txt

extracted_timing eco
puts $summary [format "eco: %d nets routed again" $rerouted]
puts $summary [format "after setup_wns_ns %.3f hold_wns_ns %.3f limit_misses %d" \
    [sta::worst_slack -max] [sta::worst_slack -min] [limit_misses]]
close $summary

write_db $build_dir/eco/ponrx.odb
write_def $build_dir/eco/ponrx.def
write_verilog -remove_cells $fill_cells $build_dir/eco/ponrx.v
file copy -force $reports/eco.spef $reports/ponrx.spef

if {[file exists $reports/drc.rpt] && [file size $reports/drc.rpt] > 0} {
    error "the ECO's detailed route left violations, see $reports/drc.rpt"
}
check_antennas -report_file $reports/antenna.txt

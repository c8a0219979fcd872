# Release 3.0 ECO on the routed database: the last timing and electrical misses in all three modes
source [file dirname [info script]]/../r2/settings.tcl
set_thread_count $route_thread_count

set layout $build_dir/route/ponrx.odb
set ::clock_tree_built 1
source $root/flow/r2/load.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells

set reports $build_dir/eco/reports
file mkdir $reports
set scenes $layout_scenes

proc extracted_timing {name} {
    set_lef_via_resistance
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::reports/$name.spef
    read_scene_spef $::reports/$name.spef $::scenes
}

# limit misses
# report_check_types prints its tables and returns nothing, so its printed
# text is read. Every violating row counts under the table above it, and a
# line of any other form stops the stage rather than be skipped.
proc limit_misses {} {
    sta::with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set misses [dict create slew {} capacitance {} fanout {}]
    set kind ""
    foreach line [split $text "\n"] {
        set line [string trimright $line]
        if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s} $line]} {
            continue
        }
        if {[regexp {^max (slew|capacitance|fanout)$} $line - kind]} {
            continue
        }
        if {$kind ne "" && [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)$} $line - pin limit value slack]} {
            dict lappend misses $kind [list $pin $limit $value $slack]
            continue
        }
        error "eco: cannot read this line of the limit report: $line"
    }
    return $misses
}

proc miss_count {misses} {
    return [tcl::mathop::+ {*}[lmap kind {slew capacitance fanout} {llength [dict get $misses $kind]}]]
}

proc miss_summary {misses} {
    return [join [lmap kind {slew capacitance fanout} {format "%s %d" $kind [llength [dict get $misses $kind]]}] {, }]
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
puts $summary [format "before setup_wns_ns %.3f hold_wns_ns %.3f limit_misses %d (%s)" \
    $setup_before $hold_before [miss_count $limits_before] [miss_summary $limits_before]]
dict for {kind rows} $limits_before {
    foreach row $rows {
        puts $summary "before miss $kind [join $row { }]"
    }
}

if {$setup_before >= 0.0 && $hold_before >= 0.0 && [miss_count $limits_before] == 0} {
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
if {[info exists eco_clock_script] && $eco_clock_script ne ""} {
    source $eco_clock_script
}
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

# Nets of cells that the clock step gave another size keep their pins in
# place but not their shapes, so they are routed again too.
if {[info exists ::eco_rerouted_nets]} {
    foreach name $::eco_rerouted_nets {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] ne [dict get $pins_after $name]} {
            continue
        }
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $top_signal_layer -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/placement.txt

extracted_timing eco
set limits_after [limit_misses]
puts $summary [format "eco: %d nets routed again" $rerouted]
puts $summary [format "after setup_wns_ns %.3f hold_wns_ns %.3f limit_misses %d (%s)" \
    [sta::worst_slack -max] [sta::worst_slack -min] [miss_count $limits_after] [miss_summary $limits_after]]
dict for {kind rows} $limits_after {
    foreach row $rows {
        puts $summary "after miss $kind [join $row { }]"
    }
}
close $summary

write_db $build_dir/eco/ponrx.odb
write_def $build_dir/eco/ponrx.def
write_verilog -remove_cells $fill_cells $build_dir/eco/ponrx.v
file copy -force $reports/eco.spef $reports/ponrx.spef

if {[file exists $reports/drc.rpt] && [file size $reports/drc.rpt] > 0} {
    error "the ECO's detailed route left violations, see $reports/drc.rpt"
}
check_antennas -report_file $reports/antenna.txt
if {[miss_count $limits_after] > 0} {
    error "eco: limit misses remain after repair ([miss_summary $limits_after]), see $reports/summary.txt"
}

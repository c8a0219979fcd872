# Release 1.2: scan_clk balance for the capture mode on the routed 1.1 database
#
# In test mode every domain takes scan_clk through its root mux, and the
# paths between domains become paths of one clock. Run capture-1 found lane 3
# receiving scan_clk 0.043 ns before core_clk's registers at the fast corner,
# which left its Gray pointer 16 ps of hold into its synchronizer. One buffer
# goes on scan_clk's leaf net into lane 3's mux at A1, which no functional
# clock passes, on the nearest fill site. No start cell moves, and only the
# leaf net and the new net are routed.
source [file dirname [info script]]/../../flow/settings.tcl
source $root/signoff/scripts/clock_domains.tcl
set_thread_count $route_thread_count

set start_db $root/build/eco1/eco/ponrx.odb
if {[info exists ::env(ECO2_START)]} {
    set start_db [file normalize $::env(ECO2_START)]
}
set capture_sdc $root/sdc/ponrx_capture.sdc
set out_dir $build_dir/eco
set reports $out_dir/reports
file mkdir $reports

# Buffers on each branch. One sg13g2_buf_1 with its wire moves the domain
# by about 39 ps at the fast corner and 95 ps at the slow one (run eco-2).
set branch_cells {
    lane3 {sg13g2_buf_1}
}
if {[info exists ::env(ECO2_BRANCH_CELLS)]} {
    set branch_cells $::env(ECO2_BRANCH_CELLS)
}

# func, shift and capture at the slow and fast corners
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
read_db $start_db
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
set_propagated_clock [all_clocks]
foreach mode {shift capture} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    read_sdc -mode $mode [set ${mode}_sdc]
    set_propagated_clock [all_clocks]
}
set_mode func
source $platform_dir/setRC.tcl
source $root/flow/wire_rc.tcl
set scenes {slow fast shift_slow shift_fast capture_slow capture_fast}
set_scene_wire_rc $scenes
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

proc extracted_timing {name} {
    set_lef_via_resistance
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::reports/$name.spef
    read_scene_spef $::reports/$name.spef $::scenes
}

# Worst setup and hold of every scene, one line each
proc report_scenes {channel label} {
    set worst {}
    foreach scene $::scenes {
        set setup [sta::worst_slack -max -scene $scene]
        set hold [sta::worst_slack -min -scene $scene]
        puts $channel [format "%s %-13s setup %.3f ns hold %.3f ns" $label $scene $setup $hold]
        lappend worst $setup $hold
    }
    return [tcl::mathfunc::min {*}$worst]
}

# Worst capture hold by launch and capture domain at one scene
proc report_crossings {channel label scene} {
    lassign [instance_domains $::block] domains
    set pairs [dict create]
    foreach path [find_timing_paths -path_delay min -scene $scene -slack_max 0.6 -group_path_count 200000 -endpoint_path_count 1] {
        set from [pin_domain $domains [get_property $path startpoint]]
        set to [pin_domain $domains [get_property $path endpoint]]
        if {$from eq $to && $from ne "port"} {
            continue
        }
        set slack [get_property $path slack]
        if {![dict exists $pairs "$from -> $to"] || $slack < [dict get $pairs "$from -> $to"]} {
            dict set pairs "$from -> $to" $slack
        }
    }
    foreach pair [lsort [dict keys $pairs]] {
        puts $channel [format "%s %-13s hold %-14s %.3f ns" $label $scene $pair [dict get $pairs $pair]]
    }
}

extracted_timing start
set summary [open $reports/summary.txt w]
report_scenes $summary start
foreach scene {capture_fast capture_slow shift_fast} {
    report_crossings $summary start $scene
}

# Fill cells by place, so that each buffer takes the nearest one wide enough.
set fillers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lappend fillers $inst
    }
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_cell {name master_name near} {
    set master [$::db findMaster $master_name]
    lassign [inst_centre $near] x y
    set best ""
    set best_distance 0
    foreach filler $::fillers {
        if {[[$filler getMaster] getWidth] < [$master getWidth]} {
            continue
        }
        lassign [$filler getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $filler
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco2: no fill site wide enough for $name"
    }
    set ::fillers [lsearch -all -inline -not -exact $::fillers $best]
    lassign [$best getLocation] gx gy
    set orient [$best getOrient]
    puts $::summary [format "%s: %s at (%.2f, %.2f) um, %.2f um from %s, in place of %s" $name $master_name \
        [expr {$gx / 1000.0}] [expr {$gy / 1000.0}] [expr {$best_distance / 1000.0}] [$near getName] [$best getName]]
    odb::dbInst_destroy $best

    set cell [odb::dbInst_create $::block $master $name]
    $cell setOrient $orient
    $cell setLocation $gx $gy
    $cell setPlacementStatus PLACED
    return $cell
}

# the branch buffers
# The router's incremental mode is started ahead of the edits, so that it
# sees which nets they touch.
global_route -start_incremental
set mux_names {lane0 {g_lane\[0\].u_rx_clk_mux.u_mux} lane1 {g_lane\[1\].u_rx_clk_mux.u_mux}
    lane2 {g_lane\[2\].u_rx_clk_mux.u_mux} lane3 {g_lane\[3\].u_rx_clk_mux.u_mux}
    hclk u_hclk_mux.u_mux core u_core_clk_mux.u_mux}
set cells {}
set touched_nets {}
foreach {domain masters} $branch_cells {
    set mux [$block findInst [dict get $mux_names $domain]]
    if {$mux eq "NULL"} {
        error "eco2: no clock mux for $domain"
    }
    set scan_pin [$mux findITerm A1]
    set leaf_net [$scan_pin getNet]
    set sinks [llength [$leaf_net getITerms]]
    if {$sinks != 2 || [$leaf_net getBTerms] ne ""} {
        error "eco2: scan_clk net [$leaf_net getName] of $domain has $sinks pins, expected its leaf buffer and the mux"
    }
    lappend touched_nets $leaf_net

    # leaf buffer -> cell 0 -> ... -> last cell -> mux A1
    set input_net $leaf_net
    set index 0
    foreach master $masters {
        set cell [place_cell "eco2_scan_delay_${domain}_$index" $master $mux]
        set output_net [odb::dbNet_create $block "eco2_scan_clk_${domain}_$index"]
        $output_net setSigType CLOCK
        [$cell findITerm A] connect $input_net
        [$cell findITerm X] connect $output_net
        lappend cells $cell
        lappend touched_nets $output_net
        set input_net $output_net
        incr index
    }
    $scan_pin disconnect
    $scan_pin connect $input_net
}
global_connect

# routing
# The leaf nets lose their wires and are routed again with the new ones.
# Every other wire keeps its place.
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $top_signal_layer -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/placement.txt

# timing of the result
extracted_timing eco2
puts $summary [format "eco2: %d cells added, %d nets routed again" [llength $cells] [llength $touched_nets]]
set worst [report_scenes $summary after]
foreach scene {capture_fast capture_slow shift_fast} {
    report_crossings $summary after $scene
}

# No repair runs, so that no start cell is sized or moved. A miss in any
# mode stops the stage.
if {$worst < 0.0} {
    close $summary
    error "eco2: a path misses, see $reports/summary.txt"
}
puts $summary "repair: none needed"
close $summary

write_db $out_dir/ponrx.odb
write_def $out_dir/ponrx.def
write_verilog -remove_cells $fill_cells $out_dir/ponrx.v
# The copy keeps the extraction's date, so it is dated a second after the
# database, for the checks that refuse parasitics older than their layout.
file copy -force $reports/eco2.spef $reports/ponrx.spef
file mtime $reports/ponrx.spef [expr {[file mtime $out_dir/ponrx.odb] + 1}]

if {[file exists $reports/drc.rpt] && [file size $reports/drc.rpt] > 0} {
    error "eco2: detailed routing left violations, see $reports/drc.rpt"
}
check_antennas -report_file $reports/antenna.txt

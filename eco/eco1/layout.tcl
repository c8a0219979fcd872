# Release 1.1: the underflow-slip change on the routed 1.0 database
#
# In each lane, rd_slip's D input loses the underflow case when the code
# error bit of the last entry read (rd_entry[9]) is set:
#     D = D_1.0 & ~(rd_entry[9] & empty)
# Synthesis merged `empty` into other gates, so find_empty.py names the net
# that carries it (build/eco1/eco/empty_nets.txt). A NAND2 and an AND2 per
# lane go on free sites next to the rd_slip flop. No start cell moves, and
# only the nets that gain or lose a pin are routed again.
source [file dirname [info script]]/../../flow/settings.tcl
set_thread_count $route_thread_count

set start_db $root/build/eco/ponrx.odb
if {[info exists ::env(ECO1_START)]} {
    set start_db [file normalize $::env(ECO1_START)]
}
set out_dir $build_dir/eco
set reports $out_dir/reports
file mkdir $reports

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
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
read_sdc -mode shift $shift_sdc
set_propagated_clock [all_clocks]
set_mode func
source $platform_dir/setRC.tcl
source $root/flow/wire_rc.tcl
set_scene_wire_rc {slow fast shift_slow shift_fast}
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set scenes {slow fast shift_slow shift_fast}

proc extracted_timing {name} {
    set_lef_via_resistance
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::reports/$name.spef
    read_scene_spef $::reports/$name.spef $::scenes
}

# Names hold escaped brackets, so they are compared without the escapes:
# the instance whose name starts with prefix and whose rest matches rest.
proc find_inst {prefix rest} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first $prefix $name] == 0 && [string match $rest [string range $name [string length $prefix] end]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco1: [llength $found] instances named $prefix$rest"
    }
    return [lindex $found 0]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the 1.0 slack of the changed endpoints
extracted_timing start
set summary [open $reports/summary.txt w]
puts $summary [format "start setup_wns_ns %.3f hold_wns_ns %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]

# empty per lane, as find_empty.py found it
set empty_nets [dict create]
set empty_file [open $out_dir/empty_nets.txt]
foreach line [split [string trim [read $empty_file]] \n] {
    dict set empty_nets [lindex $line 0] [lindex $line 1]
}
close $empty_file

# Fill cells by place, so that each gate takes the nearest one wide enough.
set fillers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lappend fillers $inst
    }
}

proc place_gate {name master_name near} {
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
    set ::fillers [lsearch -all -inline -not -exact $::fillers $best]
    lassign [$best getLocation] gx gy
    set orient [$best getOrient]
    puts $::summary [format "%s: %s at (%.2f, %.2f) um, %.2f um from %s, in place of %s" $name $master_name \
        [expr {$gx / 1000.0}] [expr {$gy / 1000.0}] [expr {$best_distance / 1000.0}] [$near getName] [$best getName]]
    odb::dbInst_destroy $best

    set gate [odb::dbInst_create $::block $master $name]
    $gate setOrient $orient
    $gate setLocation $gx $gy
    $gate setPlacementStatus PLACED
    return $gate
}

# the gates
# The router's incremental mode is started ahead of the edits, so that it
# sees which nets they touch.
global_route -start_incremental
set gates {}
set slip_flops {}
set touched_nets {}
foreach lane {0 1 2 3} {
    set prefix "g_lane\[$lane\].u_elastic_buf."
    set slip_flop [find_inst $prefix {rd_slip$_*}]
    set entry_flop [find_inst $prefix {rd_entry\[9\]$_*}]
    set slip_d [$slip_flop findITerm D]
    set slip_net [$slip_d getNet]
    set entry_net [[$entry_flop findITerm Q] getNet]
    set empty_net [$block findNet [dict get $empty_nets $lane]]
    if {$empty_net eq "NULL"} {
        error "eco1: no net [dict get $empty_nets $lane] for lane $lane"
    }

    # mask = ~(rd_entry[9] & empty), D = D_1.0 & mask
    set mask_gate [place_gate "eco1_mask_$lane" sg13g2_nand2_1 $slip_flop]
    set and_gate [place_gate "eco1_and_$lane" sg13g2_and2_1 $slip_flop]
    set mask_net [odb::dbNet_create $block "eco1_slip_mask_$lane"]
    set gate_net [odb::dbNet_create $block "eco1_slip_d_$lane"]
    [$mask_gate findITerm A] connect $entry_net
    [$mask_gate findITerm B] connect $empty_net
    [$mask_gate findITerm Y] connect $mask_net
    $slip_d disconnect
    $slip_d connect $gate_net
    [$and_gate findITerm A] connect $slip_net
    [$and_gate findITerm B] connect $mask_net
    [$and_gate findITerm X] connect $gate_net

    lappend gates $mask_gate $and_gate
    lappend slip_flops $slip_flop
    lappend touched_nets $slip_net $entry_net $empty_net $mask_net $gate_net
}
global_connect

# routing
# The nets that gained or lost a pin lose their wires and are routed again
# with the two new ones. Every other wire keeps its place.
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
extracted_timing eco1
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
puts $summary [format "eco1: %d gates added, %d nets routed again" [llength $gates] [llength $touched_nets]]
puts $summary [format "after setup_wns_ns %.3f hold_wns_ns %.3f" $setup_after $hold_after]
foreach lane {0 1 2 3} {
    set pin [get_pins -of_objects [get_cells [list [[lindex $slip_flops $lane] getName]]] -filter "name == D"]
    set setup [lmap path [find_timing_paths -to $pin -path_delay max] { get_property $path slack }]
    set hold [lmap path [find_timing_paths -to $pin -path_delay min] { get_property $path slack }]
    puts $summary [format "lane %d rd_slip D: setup slack %.3f ns, hold slack %.3f ns" $lane \
        [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

# Every path through a net that the change touched. The new gates are the
# only cells the change may size, and no repair has been needed, so a miss
# stops the stage rather than letting repair move start cells.
set worst_setup 1e9
set worst_hold 1e9
foreach net $touched_nets {
    set sta_net [get_nets [list [$net getName]]]
    foreach path [find_timing_paths -through $sta_net -path_delay max] {
        set worst_setup [expr {min($worst_setup, [get_property $path slack])}]
    }
    foreach path [find_timing_paths -through $sta_net -path_delay min] {
        set worst_hold [expr {min($worst_hold, [get_property $path slack])}]
    }
}
puts $summary [format "through the changed nets: setup slack %.3f ns, hold slack %.3f ns" $worst_setup $worst_hold]
if {$worst_setup < 0.0 || $worst_hold < 0.0} {
    close $summary
    error "eco1: a path through the change misses, see $reports/summary.txt"
}
puts $summary "repair: none needed"
close $summary

write_db $out_dir/ponrx.odb
write_def $out_dir/ponrx.def
write_verilog -remove_cells $fill_cells $out_dir/ponrx.v
# The copy keeps the extraction's date, so it is dated now, after the
# database, for the checks that refuse parasitics older than their layout.
file copy -force $reports/eco1.spef $reports/ponrx.spef
file mtime $reports/ponrx.spef [clock seconds]

if {[file exists $reports/drc.rpt] && [file size $reports/drc.rpt] > 0} {
    error "eco1: detailed routing left violations, see $reports/drc.rpt"
}
check_antennas -report_file $reports/antenna.txt

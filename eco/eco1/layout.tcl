# Release 1.1: the underflow-slip and aligner changes on the routed 1.0 database
#
# Elastic buffer, per lane: rd_slip's D input loses the underflow case when
# the code error bit of the last entry read (rd_entry[9]) is set.
#     D = D_1.0 & ~(rd_entry[9] & empty)
# Aligner, per lane: a comma is taken only while sigdet is high and not just
# after its rise.
#     comma_take = comma_take_1.0 & sigdet_sync & sigdet_age[1]
# Synthesis merged `empty` and `comma_take` into other gates, so
# find_nets.py names the nets that carry them (build/eco1/eco/nets.txt). A
# NAND2 and an AND2 next to rd_slip and a NAND3B next to the comma net's
# driver go on free sites. No start cell moves, and only the nets that gain
# or lose a pin are routed again.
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
# the flip-flop whose name starts with prefix and whose rest matches rest.
# Tie cells take their flop's name with a number added, so only flops count.
proc find_inst {prefix rest} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
            continue
        }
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

# nets per signal and lane, as find_nets.py found them
set found_nets [dict create]
set nets_file [open $out_dir/nets.txt]
foreach line [split [string trim [read $nets_file]] \n] {
    lassign $line signal lane name polarity
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco1: no net $name for $signal of lane $lane"
    }
    dict set found_nets $signal $lane [list $net $polarity]
}
close $nets_file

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
    lassign [dict get $found_nets empty $lane] empty_net polarity
    if {$polarity ne "true"} {
        error "eco1: empty of lane $lane is found inverted"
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

    # comma_take = comma_take_1.0 & sigdet_sync & sigdet_age[1], on the
    # inverted net that synthesis left: NAND3B(A_N = ~comma_take_1.0)
    set prefix "g_lane\[$lane\].u_lane_rx."
    set sigdet_net [[[find_inst $prefix {u_sigdet_sync.stage2$_*}] findITerm Q] getNet]
    set age_net [[[find_inst $prefix {sigdet_age\[1\]$_*}] findITerm Q] getNet]
    lassign [dict get $found_nets comma_take $lane] take_net polarity
    if {$polarity ne "inverted"} {
        error "eco1: comma_take of lane $lane is not found inverted"
    }
    set take_driver ""
    set take_loads {}
    foreach iterm [$take_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set take_driver [$iterm getInst]
        } else {
            lappend take_loads $iterm
        }
    }
    set take_gate [place_gate "eco1_comma_$lane" sg13g2_nand3b_1 $take_driver]
    set allowed_net [odb::dbNet_create $block "eco1_comma_take_n_$lane"]
    foreach iterm $take_loads {
        $iterm disconnect
        $iterm connect $allowed_net
    }
    [$take_gate findITerm A_N] connect $take_net
    [$take_gate findITerm B] connect $sigdet_net
    [$take_gate findITerm C] connect $age_net
    [$take_gate findITerm Y] connect $allowed_net

    lappend gates $take_gate
    lappend touched_nets $take_net $sigdet_net $age_net $allowed_net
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

# Placement of release 2.0: spares, global placement, balanced chains, repair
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
read_db $build_dir/pdn/ponrx.odb
read_sdc $func_sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# constraint coverage
file mkdir $build_dir/place/reports
check_setup -unconstrained_endpoints -verbose > $build_dir/place/reports/unconstrained.txt
set unconstrained [open $build_dir/place/reports/unconstrained.txt]
set text [read $unconstrained]
close $unconstrained
# check_setup also lists the first flops of synchronizers on asynchronous
# inputs, whose only path is bounded by set_max_delay. Such an endpoint
# counts as constrained when the timer finds that bound; any other listed
# endpoint, or any line not understood, stops the flow.
set unbounded {}
foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {There are \d+ unconstrained endpoints} $line]} {
        continue
    }
    if {![regexp {^\s+(\S+)$} $line - endpoint]} {
        error "check_setup printed what this script cannot read: $line"
    }
    set bounded 0
    foreach path_end [find_timing_paths -to [get_pins $endpoint] -path_delay max] {
        set slack [get_property $path_end slack]
        if {[string is double -strict $slack] && ![string match -nocase *inf* $slack]} {
            set bounded 1
        }
    }
    if {!$bounded} {
        lappend unbounded $endpoint
    }
}
if {[llength $unbounded] > 0} {
    error "[llength $unbounded] unconstrained endpoints: [join $unbounded { }]"
}

# tie cells
# Every flop without a reset has its RESET_B tied high, about 6,800 pins on
# 408 shared tie cells. Repair then grows buffer trees of sg13g2_buf_1 on
# these constant nets whose slew reached 3.25 ns at sign-off (run route-3),
# so each tied pin first gets a tie cell of its own, and nearby pins share
# one again once they are placed.
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO

# spare cells
# Their gates, ties and tie nets carry dont_touch, which repair, the tie
# repair and tie sharing all leave alone.
source [file dirname [info script]]/spares.tcl

# first placement
global_placement -timing_driven -density $place_density

# chains
source [file dirname [info script]]/scan_stitch.tcl
global_placement -timing_driven -incremental -density $place_density

# shared tie cells
source [file dirname [info script]]/../tie_share.tcl

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup

# lockup latches
# Global placement pulls each latch towards the next domain's flop. It goes
# back beside the flop that feeds it, so that the tree builder puts it on
# that flop's leaf.
foreach {chain latch last next} $junctions {
    lassign [$last getLocation] x y
    $latch setOrient [$last getOrient]
    $latch setLocation [expr {$x + [[$last getMaster] getWidth]}] $y
}

# legalization
detailed_placement
check_placement -verbose -report_file_name $build_dir/place/reports/placement.txt

# chain report
# Distances are Manhattan, between cell origins and to the pin's centre.
proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set report [open $build_dir/place/reports/scan_chains.txt w]
set longest 0
foreach {chain order domains} $chain_order {
    set length [llength $order]
    set longest [expr {max($longest, $length)}]
    set segments {}
    set first 0
    for {set position 1} {$position <= $length} {incr position} {
        if {$position == $length || [lindex $domains $position] ne [lindex $domains $first]} {
            lappend segments [format "%s %d (%s .. %s)" [lindex $domains $first] [expr {$position - $first}] \
                [[lindex $order $first] getName] [[lindex $order [expr {$position - 1}]] getName]]
            set first $position
        }
    }
    puts $report [format "chain %d: %d flops, scan_in\[%d\] to scan_out\[%d\]" $chain $length $chain $chain]
    foreach segment $segments {
        puts $report "  segment $segment"
    }
    foreach {junction latch last next} $junctions {
        if {$junction != $chain} {
            continue
        }
        set clock [[$last findITerm CLK] getNet]
        puts $report [format "  latch %s after %s, clock net %s with %d pins, %.1f um to %s" \
            [$latch getName] [$last getName] [$clock getName] [llength [$clock getITerms]] \
            [distance [$latch getLocation] [$next getLocation]] [$next getName]]
    }
    set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    puts $report [format "  scan_out wire %.1f um from %s" \
        [distance [[lindex $order end] getLocation] [list [$pin_box xCenter] [$pin_box yCenter]]] \
        [[lindex $order end] getName]]
}
puts $report "latches [expr {[llength $junctions] / 4}]"
puts $report "shift_cycles $longest"
close $report

write_db $build_dir/place/ponrx.odb
write_def $build_dir/place/ponrx.def
write_verilog $build_dir/place/ponrx.v

# Release 2.0 clock trees with the capture mode, scan_clk branch delays, then
# setup and hold repair in all three modes at the slow and fast corners
source [file dirname [info script]]/settings.tcl
source $root/flow/r2/capture_timing.tcl
set_thread_count $thread_count

set layout $build_dir/place/ponrx.odb
source $root/flow/r2/load.tcl
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

set reports $build_dir/cts/reports
file mkdir $reports
set summary [open $reports/summary.txt w]
set block [ord::get_db_block]
set capture_scenes {capture_slow capture_fast}

# trees
# As in release 1.0: core_clk's mux at the centre of the spine, a tree of
# its own for every domain behind its mux, and scan_clk's tree ending at
# the muxes. Lockup latches and spare flip-flops are sinks like any
# register, on the leaf nearest them.
source $root/flow/clock_root.tcl
detailed_placement
source $root/tools/cts_hook.tcl
report_cts -out_file $reports/cts.txt

set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

# Every clocked instance must reach a root mux through the tree.
set domains [clocked_domains $block]
set stray {}
foreach cell [all_registers -cells] {
    if {![dict exists $domains [string map {\\ {}} [get_full_name $cell]]]} {
        lappend stray [get_full_name $cell]
    }
}
if {[llength $stray] > 0} {
    error "[llength $stray] registers reach no clock root: [lrange $stray 0 9]"
}
set latch_count [llength [get_cells -quiet -filter "ref_name == sg13g2_dllrq_1" *]]
puts $summary "tree: [dict size $domains] clocked instances on the six roots, $latch_count lockup latches among them"

# scan_clk branches
# The branch buffers are set from the capture timing of the bare tree,
# before hold repair, which would otherwise mend the same crossings with
# delay cells on functional paths. A buffer on a domain's branch makes all
# of its registers later, so a crossing out of the domain gains hold by the
# buffer's delay, a crossing into it loses as much, and the tester's pins,
# whose budgets count from the mean arrival over every register, move by
# the weighted mean of all branches.
proc branch_arrival {domain scene} {
    set pin [get_pins "[dict get $::branch_muxes $domain]/A1"]
    sta::with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    set number {(-?[0-9]+\.[0-9]+)}
    if {![regexp "\\(scan_clk \\^\\) r $number:$number" $text - early late]} {
        error "no scan_clk arrival at the $domain mux in $scene: $text"
    }
    return [expr {($early + $late) / 2}]
}

# Crossings that a branch can move: two domains, or a domain and the output
# pins. Before repair the tester's inputs have none of the hold delay that
# shift mode needs at them in any case, so their hold says nothing of the
# window here. Repair mends them after the branches are set, and the stop
# check holds them to the bound.
proc branch_pairs {holds} {
    set pairs {}
    dict for {key slack} $holds {
        lassign [split [string map {" -> " " "} $key]] from to
        if {[is_pin_group $from]} {
            continue
        }
        if {[is_pin_group $to]} {
            set to pins
        }
        if {$from eq $to || "other" in [list $from $to]} {
            continue
        }
        lappend pairs [list $key $from $to $slack]
    }
    return $pairs
}

proc score_before {score other} {
    foreach value $score reference $other {
        if {$value < $reference} {
            return 1
        }
        if {$value > $reference} {
            return 0
        }
    }
    return 0
}

# Buffer counts against every capture scene at once. No crossing that keeps
# the target may fall under it and none under it may lose more, and the
# counts that leave the least shortfall under the target win, then the
# fewest buffers. Counts are searched from the present ones, whose timing
# is the measured one.
proc search_branches {holds counts steps sizes target} {
    set names $::domain_names
    set total_size [tcl::mathop::+ {*}[dict values $sizes]]
    set pairs [dict create]
    foreach scene $::capture_scenes {
        dict set pairs $scene [branch_pairs [dict get $holds $scene]]
    }
    set best {}
    set range [expr {$::branch_max_cells + 1}]
    set combinations [expr {int(pow($range, [llength $names]))}]
    for {set code 0} {$code < $combinations} {incr code} {
        set candidate [dict create]
        set rest $code
        foreach name $names {
            dict set candidate $name [expr {$rest % $range}]
            set rest [expr {$rest / $range}]
        }
        set shortfall 0.0
        set allowed 1
        set worst 1e9
        foreach scene $::capture_scenes {
            set shift(pins) 0.0
            foreach name $names {
                set shift($name) [expr {([dict get $candidate $name] - [dict get $counts $name]) \
                    * [dict get $steps $name $scene]}]
                set shift(pins) [expr {$shift(pins) + $shift($name) * [dict get $sizes $name] / $total_size}]
            }
            foreach pair [dict get $pairs $scene] {
                lassign $pair key from to slack
                set moved [expr {$slack + $shift($from) - $shift($to)}]
                if {($slack >= $target && $moved < $target) || ($slack < $target && $moved < $slack - 1e-6)} {
                    set allowed 0
                    break
                }
                set shortfall [expr {$shortfall + max(0.0, $target - $moved)}]
                set worst [expr {min($worst, $moved)}]
            }
            if {!$allowed} {
                break
            }
        }
        if {!$allowed} {
            continue
        }
        set score [list [format %.4f $shortfall] [tcl::mathop::+ {*}[dict values $candidate]] [expr {-$worst}]]
        if {$best eq "" || [score_before $score [lindex $best 0]]} {
            set best [list $score $candidate]
        }
    }
    return [lindex $best 1]
}

# Each branch's buffers go between scan_clk's leaf net and the mux's A1, in
# a chain from the leaf net, placed on the mux for the legalizer to move.
set branch_leaf [dict create]
set branch_cells [dict create]
foreach domain $domain_names {
    set mux [$block findInst [dict get $branch_muxes $domain]]
    dict set branch_leaf $domain [[$mux findITerm A1] getNet]
    dict set branch_cells $domain {}
}

proc set_branch {domain count} {
    set mux [$::block findInst [dict get $::branch_muxes $domain]]
    set scan_pin [$mux findITerm A1]
    foreach cell [dict get $::branch_cells $domain] {
        set output [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
    }
    $scan_pin connect [dict get $::branch_leaf $domain]
    set cells {}
    set input [dict get $::branch_leaf $domain]
    set master [[ord::get_db] findMaster $::branch_cell]
    lassign [$mux getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set cell [odb::dbInst_create $::block $master "scan_branch_${domain}_$index"]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set output [odb::dbNet_create $::block "scan_clk_branch_${domain}_$index"]
        $output setSigType CLOCK
        [$cell findITerm A] connect $input
        [$cell findITerm X] connect $output
        lappend cells $cell
        set input $output
    }
    $scan_pin disconnect
    $scan_pin connect $input
    dict set ::branch_cells $domain $cells
}

proc capture_figures {channel label} {
    set holds [dict create]
    foreach scene $::capture_scenes {
        set arrivals [scan_clk_arrivals $::domains $scene]
        foreach name $::domain_names {
            lassign [dict get $arrivals $name] count least mean most
            puts $channel [format "%s %-12s scan_clk %-5s %5d sinks least %.3f mean %.3f most %.3f ns, gap to core %+.3f ns" \
                $label $scene $name $count $least $mean $most [expr {$mean - [lindex [dict get $arrivals core] 2]}]]
        }
        dict set holds $scene [capture_holds $::domains $scene]
        dict for {key slack} [dict get $holds $scene] {
            puts $channel [format "%s %-12s hold %-26s %.3f ns" $label $scene $key $slack]
        }
    }
    set_mode func
    return [list $holds $arrivals]
}

set target [expr {$capture_hold_bound + $branch_margin}]
set sizes [dict create]
foreach name $domain_names {
    dict set sizes $name 0
}
dict for {name domain} $domains {
    dict incr sizes $domain
}
set counts [dict create]
set steps [dict create]
foreach name $domain_names {
    dict set counts $name 0
    foreach scene $capture_scenes {
        dict set steps $name $scene [dict get $branch_first_step [lindex [split $scene _] end]]
    }
}
lassign [capture_figures $summary "tree"] holds

# Up to three rounds: counts from the present steps, then each branch's
# step measured at its mux and the counts searched again.
for {set round 1} {$round <= 3} {incr round} {
    set chosen [search_branches $holds $counts $steps $sizes $target]
    if {$chosen eq ""} {
        error "branch: no buffer count keeps every crossing where it is"
    }
    if {$chosen eq $counts} {
        break
    }
    foreach scene $capture_scenes {
        foreach name $domain_names {
            set before($name,$scene) [branch_arrival $name $scene]
        }
    }
    foreach name $domain_names {
        if {[dict get $chosen $name] != [dict get $counts $name]} {
            set_branch $name [dict get $chosen $name]
        }
    }
    detailed_placement
    estimate_parasitics -placement
    foreach scene $capture_scenes {
        foreach name $domain_names {
            set change [expr {[dict get $chosen $name] - [dict get $counts $name]}]
            if {$change != 0} {
                dict set steps $name $scene [expr {([branch_arrival $name $scene] - $before($name,$scene)) / $change}]
            }
        }
    }
    set counts $chosen
    puts $summary "branch round $round: [join [lmap name $domain_names {format "%s %d" $name [dict get $counts $name]}] {, }]"
    foreach name $domain_names {
        if {[dict get $counts $name] > 0} {
            puts $summary [format "branch round %d: %s step %.3f ns at slow, %.3f ns at fast" $round $name \
                [dict get $steps $name capture_slow] [dict get $steps $name capture_fast]]
        }
    }
    lassign [capture_figures $summary "branch$round"] holds
}
set branch_total [tcl::mathop::+ {*}[dict values $counts]]
puts $summary "branch: $branch_total buffers, [join [lmap name $domain_names {format "%s %d" $name [dict get $counts $name]}] {, }]"

# Crossings that no count brings to the bound are left to hold repair, and
# stop the stage below if they are still short after it.
set unfit {}
foreach scene $capture_scenes {
    foreach pair [branch_pairs [dict get $holds $scene]] {
        lassign $pair key from to slack
        if {$slack < $capture_hold_bound} {
            lappend unfit [list $scene $key]
            puts $summary [format "branch: no count brings %s at %s to %.3f ns (%.3f ns), left to hold repair" \
                $key $scene $capture_hold_bound $slack]
        }
    }
}
if {$branch_total > 0} {
    set_dont_touch [get_cells scan_branch_*]
}

# port buffers
# They are put in after the tree. Before it, the builder keeps the whole
# tree to the family of the port buffers' cell, which made core_clk 0.6 ns
# later (run route-2).
buffer_ports

# inputs left unbuffered
# buffer_ports leaves out the asynchronous inputs, and repair may take out
# a port buffer that it finds of no use to timing (runs route-8 and
# route-11). Every input other than a clock that does not reach only a port
# buffer gets one of its own, and all input port buffers are then kept.
set clock_ports {}
foreach mode $layout_modes {
    set_mode $mode
    foreach clock [all_clocks] {
        lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
    }
}
set_mode func
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
        continue
    }
    set buffered 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![string match input* [get_full_name [get_cells -of_objects $load]]]} {
            set buffered 0
        }
    }
    if {!$buffered} {
        puts "port buffer: [get_full_name $port]"
        insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_1 -buffer_name input_async
    }
}
set_dont_touch [get_cells input*]

# drivers and limits
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# setup and hold in all six scenes
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

detailed_placement
check_placement -verbose -report_file_name $reports/placement.txt
estimate_parasitics -placement

proc worst_slack_at {scene delay} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1]
    return [lindex [lsort -real [lmap path $paths {get_property $path slack}]] 0]
}

# figures
lassign [capture_figures $summary "repaired"] holds
foreach scene $layout_scenes {
    puts $summary [format "setup_wns_ns_%s %.3f" $scene [worst_slack_at $scene max]]
    puts $summary [format "hold_wns_ns_%s %.3f" $scene [worst_slack_at $scene min]]
}
puts $summary [format "tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]
foreach scene $layout_scenes {
    report_clock_latency -scenes $scene -digits 3 > $reports/latency_$scene.txt
}
report_clock_skew -scenes slow -digits 3 > $reports/skew_slow.txt
report_clock_skew -hold -scenes fast -digits 3 > $reports/skew_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $reports/hold_ends.txt

set short {}
foreach entry $unfit {
    lassign $entry scene key
    foreach pair [branch_pairs [dict get $holds $scene]] {
        lassign $pair pair_key from to slack
        if {$pair_key eq $key && $slack < $capture_hold_bound} {
            lappend short [format "%s at %s %.3f ns" $key $scene $slack]
        }
    }
}
close $summary
if {[llength $short] > 0} {
    error "branch: no buffer count and no repair brought these crossings to $capture_hold_bound ns: [join $short {; }]"
}

write_db $build_dir/cts/ponrx.odb
write_def $build_dir/cts/ponrx.def
write_verilog $build_dir/cts/ponrx.v

# Balanced scan chains with lockup latches, stitched by location
source [file dirname [info script]]/../clock_domains.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict values [dict create {*}$scan_twins]]
set root_net [clock_root_nets $block]

# Spare flip-flops are scan cells too, but stay out of every chain.
set flops [dict map {domain members} [scan_flop_domains $block $scan_masters] {
    set kept {}
    foreach inst $members {
        if {![string match spare_* [$inst getName]]} {
            lappend kept [list $inst {*}[$inst getLocation]]
        }
    }
    set kept
}]

# serpentine order
# Columns 40 um wide are walked north and south in turn, west to east, so
# neighbours in a chain lie close together.
proc serpentine {entries column_width} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set column [expr {int($x / $column_width)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc synchronizer_stage {inst} {
    set name [$inst getName]
    return [expr {[string match {*.stage1*} $name] || [string match {*.stage2*} $name]}]
}

# A segment may end only on a flop that passes the test; where the order
# puts another flop last, the nearest one before it that passes moves to
# the end.
proc end_on {order test} {
    for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
        if {[{*}$test [lindex $order $position]]} {
            break
        }
    }
    if {$position < 0} {
        error "no flop of the segment may end it"
    }
    set last [lindex $order $position]
    return [concat [lreplace $order $position $position] [list $last]]
}

# Flops named in segment_end_excluded stay inside their segment.
proc end_excluded {inst} {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $::segment_end_excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc core_segment_end {inst} {
    global root_net
    set clock [[$inst findITerm CLK] getNet]
    return [expr {![synchronizer_stage $inst] && ![end_excluded $inst] && $clock eq [dict get $root_net core]}]
}

proc core_segment_start {inst} {
    return [expr {![end_excluded $inst]}]
}

proc tail_segment_end {inst} {
    return [expr {![synchronizer_stage $inst] && ![end_excluded $inst]}]
}

# lengths
set column_width [expr {40 * [$block getDbUnitsPerMicron]}]
set total 0
dict for {domain members} $flops {
    incr total [llength $members]
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}

# core order, cut west to east
set core_order [serpentine [dict get $flops core] $column_width]
set core_lengths [dict create]
foreach chain $core_segment_order {
    set tail_domain [lindex $chain_tail_domains $chain]
    set length [lindex $lengths $chain]
    if {$tail_domain ne "core"} {
        set length [expr {$length - [llength [dict get $flops $tail_domain]]}]
    }
    if {$length < 2} {
        error "chain $chain has no room for a core segment"
    }
    dict set core_lengths $chain $length
}

# A stretch of gated registers can fill a whole core segment, which then
# has no flop on the core_clk root to end on. The root-clocked flop nearest
# to it in the order then trades places with the segment's flop on that
# side.
set start 0
foreach chain $core_segment_order {
    set last [expr {$start + [dict get $core_lengths $chain] - 1}]
    set found 0
    for {set position $start} {$position <= $last && !$found} {incr position} {
        set found [core_segment_end [lindex $core_order $position]]
    }
    for {set step 1} {!$found && ($start - $step >= 0 || $last + $step < [llength $core_order])} {incr step} {
        foreach {outside inside} [list [expr {$start - $step}] $start [expr {$last + $step}] $last] {
            if {!$found && $outside >= 0 && $outside < [llength $core_order]
                    && [core_segment_end [lindex $core_order $outside]]} {
                set flop [lindex $core_order $outside]
                lset core_order $outside [lindex $core_order $inside]
                lset core_order $inside $flop
                puts "chain $chain: [$flop getName] moved into the core segment, which held no root-clocked flop"
                set found 1
            }
        }
    }
    set start [expr {$last + 1}]
}

set core_segments [dict create]
set start 0
foreach chain $core_segment_order {
    set length [dict get $core_lengths $chain]
    set segment [lrange $core_order $start [expr {$start + $length - 1}]]
    set segment [lreverse [end_on [lreverse $segment] core_segment_start]]
    dict set core_segments $chain [end_on $segment core_segment_end]
    incr start $length
}
if {$start != [llength $core_order]} {
    error "the core segments take $start of [llength $core_order] core flops"
}

# tail segments
# A lane or hclk segment is walked east to west, from near the end of its
# core segment towards the test pins on the west edge. It neither starts
# nor ends on a synchronizer stage.
set tail_segments [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set tail_domain [lindex $chain_tail_domains $chain]
    if {$tail_domain eq "core"} {
        continue
    }
    set segment [lreverse [serpentine [dict get $flops $tail_domain] $column_width]]
    set segment [lreverse [end_on [lreverse $segment] tail_segment_end]]
    dict set tail_segments $chain [end_on $segment tail_segment_end]
}

# stitching
set latch_master [$db findMaster $lockup_latch]
set tie_high_master [$db findMaster sg13g2_tiehi]
set chain_report {}
set chain_order {}
set junctions {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set core_segment [dict get $core_segments $chain]
    set order $core_segment
    set domains [lrepeat [llength $core_segment] core]
    if {[dict exists $tail_segments $chain]} {
        set tail_segment [dict get $tail_segments $chain]
        lappend order {*}$tail_segment
        lappend domains {*}[lrepeat [llength $tail_segment] [lindex $chain_tail_domains $chain]]
    }

    # scan input
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    # links
    foreach inst $order {
        if {$inst eq [lindex $order [llength $core_segment]]} {
            # Lockup latch at the change of domain. It is open while the
            # last core flop's clock is low, so the next domain's flop
            # takes the value half a cycle later whatever the skew between
            # the two trees.
            set last [lindex $core_segment end]
            set latch [odb::dbInst_create $block $latch_master scan_lockup$chain]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
            set tie [odb::dbInst_create $block $tie_high_master scan_lockup${chain}_tie]
            set tie_net [odb::dbNet_create $block scan_lockup${chain}_reset_b]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            set net [odb::dbNet_create $block scan_lockup${chain}_q]
            [$latch findITerm Q] connect $net
            lassign [$last getLocation] x y
            set x [expr {$x + [[$last getMaster] getWidth]}]
            foreach cell [list $latch $tie] {
                $cell setOrient [$last getOrient]
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                incr x [[$cell getMaster] getWidth]
            }
            lappend junctions $chain $latch $last $inst
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [[$inst findITerm Q] getNet]
    }

    # scan output
    # The port's tie driver is removed and a buffer at the pin takes the
    # chain's last output.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL"} {
        set dead [list $old_net]
        while {[llength $dead] > 0} {
            set dead_net [lindex $dead 0]
            set dead [lrange $dead 1 end]
            set loads 0
            foreach iterm [$dead_net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads > 0 || [llength [$dead_net getBTerms]] > 0} {
                continue
            }
            foreach iterm [$dead_net getITerms] {
                set driver [$iterm getInst]
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend dead [$input getNet]
                    }
                }
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $dead_net
        }
    }
    set out_net [odb::dbNet_create $block "scan_out_chain$chain"]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    set pin_box [$scan_out getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED

    lappend chain_order $chain $order $domains
}

# flop order for the shift simulation, scan input first, latches left out
file mkdir $build_dir/place
set order_file [open $build_dir/place/scan_chains.txt w]
foreach {chain order domains} $chain_order {
    foreach inst $order domain $domains {
        puts $order_file "$chain $domain [$inst getName]"
    }
}
close $order_file

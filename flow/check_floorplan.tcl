# Floorplan and scan check on a placed DEF; exits 1 on any miss
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_domains.tcl

# Release 2.0 mixes domains in its chains and adds spare cells. Its build
# sets LAYOUT_RELEASE, and the check then takes its own settings and rules.
set release_2 [expr {[info exists ::env(LAYOUT_RELEASE)] && $::env(LAYOUT_RELEASE) eq "2.0"}]
if {$release_2} {
    source [file dirname [info script]]/r2/settings.tcl
}

set def_file $build_dir/place/ponrx.def
if {[info exists ::env(CHECK_DEF)]} {
    set def_file [file normalize $::env(CHECK_DEF)]
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc verdict {name passed figure} {
    global misses
    puts [format "%-4s %-34s %s" [expr {$passed ? "ok" : "MISS"}] $name $figure]
    if {!$passed} {
        incr misses
    }
}

# A metal fix checks its routed DEF (CHECK_ROUTED=1). Fill then counts as
# cells, and clock pins hang on the tree's leaves, not on the roots, so the
# rules that read those are left out there and said so.
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
proc placed_verdict {name passed figure} {
    global routed
    if {$routed} {
        puts [format "%-4s %-34s %s" "" $name "not judged on a routed database"]
        return
    }
    verdict $name $passed $figure
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set core [box_microns [$block getCoreArea]]
set die [box_microns [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
puts [format "core %.2f x %.2f um, aspect %.2f, from %s" $width $height [expr {$width / $height}] $def_file]
verdict aspect [expr {abs($width / $height - $aspect_ratio) <= 0.3}] \
    [format "%.2f (target %.1f within 0.3)" [expr {$width / $height}] $aspect_ratio]

# utilization
# The placed figure may sit five points either side of the 52% target: under
# that the core is larger than the logic needs, over it repair has grown the
# netlist past the room that was planned.
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {$width * $height}]
set utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]
set with_macros [expr {100 * ($cell_area + $macro_area) / $core_area}]
placed_verdict utilization [expr {abs($utilization - 100 * $target_utilization) <= 5}] \
    [format "%.1f%% of the core less macros (target %.0f%% within 5)" $utilization [expr {100 * $target_utilization}]]
puts [format "     %-34s %.1f%% (cells and macros over the core, as sign-off counts)" utilisation_pct $with_macros]

# macros
set macro_box [dict create]
set row_y [dict create]
foreach {role master pattern row side} $macro_roles {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        verdict "macro $role" 0 "[llength $found] instances match $pattern"
        continue
    }
    set inst [lindex $found 0]
    set box [box_microns [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    dict set macro_box $role $box
    dict lappend row_y $row $y0
    set orientation [$inst getOrient]
    set expected [dict get $row_orientation $row]
    set status [$inst getPlacementStatus]
    verdict "macro $role orientation" [expr {$orientation eq $expected}] "$orientation (wants $expected)"
    verdict "macro $role fixed" [expr {$status in {FIRM LOCKED COVER}}] $status
    set on_grid [expr {[lindex [$inst getLocation] 0] % 5 == 0 && [lindex [$inst getLocation] 1] % 5 == 0}]
    set inside [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}]
    verdict "macro $role in core, on grid" [expr {$on_grid && $inside}] [format "%.3f %.3f .. %.3f %.3f" {*}$box]
    switch $side {
        west   { set offset [expr {$x0 - $core_x0}] }
        east   { set offset [expr {$core_x1 - $x1}] }
        centre { set offset [expr {(($x0 + $x1) - ($core_x0 + $core_x1)) / 2}] }
    }
    verdict "macro $role at $side" [expr {abs($offset) <= $site_width}] [format "%.3f um off" $offset]
    switch $row {
        N { set offset [expr {$core_y1 - $y1}] }
        L { set offset [expr {$y0 - $core_y0}] }
        S { set offset [expr {$y0 - $core_y0 - ceil($lane_band_height / $row_height) * $row_height}] }
    }
    verdict "macro $role in row $row" [expr {abs($offset) <= 0.01}] [format "%.3f um off" $offset]
}
set roles [dict keys $macro_box]
for {set i 0} {$i < [llength $roles]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $roles]} {incr j} {
        lassign [dict get $macro_box [lindex $roles $i]] ax0 ay0 ax1 ay1
        lassign [dict get $macro_box [lindex $roles $j]] bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            verdict "macros apart" 0 "[lindex $roles $i] overlaps [lindex $roles $j]"
        }
    }
}

# gaps
foreach {row west centre east} {S bank0 counters bank3 N bank1 context bank2} {
    if {![dict exists $macro_box $west] || ![dict exists $macro_box $centre] || ![dict exists $macro_box $east]} {
        verdict "row $row gaps" 0 "a macro of the row is missing"
        continue
    }
    set gap_west [expr {[lindex [dict get $macro_box $centre] 0] - [lindex [dict get $macro_box $west] 2]}]
    set gap_east [expr {[lindex [dict get $macro_box $east] 0] - [lindex [dict get $macro_box $centre] 2]}]
    verdict "row $row gaps" [expr {min($gap_west, $gap_east) >= $min_gap_width && abs($gap_west - $gap_east) <= 1}] \
        [format "%.2f and %.2f um (at least %.0f, equal within 1)" $gap_west $gap_east $min_gap_width]
}

# halos and keep-outs
set row_intrusions 0
foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] rx0 ry0 rx1 ry1
    foreach {role box} $macro_box {
        lassign $box x0 y0 x1 y1
        if {$rx0 < $x1 + $halo_width - 0.01 && $x0 - $halo_width + 0.01 < $rx1 && \
                $ry0 < $y1 + $halo_width - 0.01 && $y0 - $halo_width + 0.01 < $ry1} {
            incr row_intrusions
        }
    }
}
verdict "rows clear of macro halos" [expr {$row_intrusions == 0}] "$row_intrusions rows within $halo_width um"
set cell_intrusions 0
foreach inst $cells {
    lassign [box_microns [$inst getBBox]] cx0 cy0 cx1 cy1
    foreach {role box} $macro_box {
        lassign $box x0 y0 x1 y1
        if {$cx0 < $x1 + $halo_width - 0.01 && $x0 - $halo_width + 0.01 < $cx1 && \
                $cy0 < $y1 + $halo_width - 0.01 && $y0 - $halo_width + 0.01 < $cy1} {
            incr cell_intrusions
        }
    }
}
verdict "cells clear of macro halos" [expr {$cell_intrusions == 0}] "$cell_intrusions cells within $halo_width um"
foreach {role box} $macro_box {
    lassign $box x0 y0 x1 y1
    set row [lindex $macro_roles [expr {[lsearch -exact $macro_roles $role] + 3}]]
    set pins_north [expr {[dict get $row_orientation $row] eq "MX"}]
    set covered 0
    foreach blockage [$block getBlockages] {
        lassign [box_microns [$blockage getBBox]] bx0 by0 bx1 by1
        if {[$blockage getMaxDensity] != $pin_halo_density || $bx0 > $x0 + 0.01 || $bx1 < $x1 - 0.01} {
            continue
        }
        if {$pins_north && abs($by0 - $y1) <= 0.01 && $by1 - $by0 >= $pin_halo_depth - 0.01} {
            set covered 1
        }
        if {!$pins_north && abs($by1 - $y0) <= 0.01 && $by1 - $by0 >= $pin_halo_depth - 0.01} {
            set covered 1
        }
    }
    verdict "pin-side halo $role" $covered \
        [format "%s side, %.0f um at %d%% density" [expr {$pins_north ? "north" : "south"}] $pin_halo_depth $pin_halo_density]
}
set soft_count 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft_count
    }
}
puts [format "     %-34s %d" "soft keep-outs" $soft_count]

# pin sides
set wrong_side {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [box_microns [$bterm getBBox]] px0 py0 px1 py1
    set x [expr {($px0 + $px1) / 2}]
    set y [expr {($py0 + $py1) / 2}]
    set side [expr {$py0 <= [lindex $die 1] + 0.01 ? "south" : \
        $py1 >= [lindex $die 3] - 0.01 ? "north" : \
        $px0 <= [lindex $die 0] + 0.01 ? "west" : \
        $px1 >= [lindex $die 2] - 0.01 ? "east" : "inside"}]
    set lane -1
    regexp {^rx_(?:clk|sigdet|lock)\[(\d)\]$} $name - lane
    if {[regexp {^rx_code\[(\d+)\]$} $name - bit]} {
        set lane [expr {$bit / 10}]
    }
    if {$lane >= 0} {
        set centre [expr {$core_x0 + (2 * $lane + 1) * $width / 8}]
        set passed [expr {$side eq "south" && abs($x - $centre) <= 50}]
    } elseif {[string match m_axis_* $name] || [string match rpt_* $name] || $name in {core_clk core_rst_n}} {
        set in_gap 0
        if {[dict exists $macro_box bank1] && [dict exists $macro_box context] && [dict exists $macro_box bank2]} {
            set in_gap [expr {($x > [lindex [dict get $macro_box bank1] 2] && $x < [lindex [dict get $macro_box context] 0]) || \
                ($x > [lindex [dict get $macro_box context] 2] && $x < [lindex [dict get $macro_box bank2] 0])}]
        }
        set passed [expr {$side eq "north" && $in_gap}]
    } elseif {[string match ahb_* $name] || [string match scan_* $name] || $name in {hclk hrst_n test_mode}} {
        set passed [expr {$side eq "west"}]
    } elseif {[string match mpcp_time* $name]} {
        set passed [expr {$side eq "east"}]
    } else {
        set passed 0
    }
    if {!$passed} {
        lappend wrong_side "$name ($side)"
    }
}
verdict "pin sides" [expr {[llength $wrong_side] == 0}] \
    [expr {[llength $wrong_side] ? "[llength $wrong_side] misplaced, first [lindex $wrong_side 0]" : "[llength [$block getBTerms]] ports"}]

# layers
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set top_index [lsearch -exact $layer_order $top_signal_layer]
set settings_top [lindex [split $signal_layers -] 1]
verdict "signal layers in settings" [expr {[lsearch -exact $layer_order $settings_top] <= [lsearch -exact $layer_order Metal5]}] $signal_layers
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[lsearch -exact $layer_order [[$shape getTechLayer] getName]] > $top_index} {
                incr high_pins
            }
        }
    }
}
verdict "signal pins up to $top_signal_layer" [expr {$high_pins == 0}] "$high_pins above"
set top2_shapes 0
set supply_pin_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                set layer [$shape getTechLayer]
            } elseif {[$shape getTechVia] ne "NULL"} {
                set layer [[$shape getTechVia] getTopLayer]
            } else {
                set layer [[$shape getBlockVia] getTopLayer]
            }
            if {[$layer getName] eq "TopMetal2"} {
                incr top2_shapes
            }
        }
    }
}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        verdict "supply pins $name" 0 "no port"
        continue
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    verdict "supply pins $name" [expr {$layers eq "TopMetal1"}] [join $layers ,]
}
verdict "nothing on TopMetal2" [expr {$top2_shapes == 0}] "$top2_shapes supply shapes"
set def_text [open $def_file]
set in_nets 0
set high_wires 0
while {[gets $def_text line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets && [regexp {TopMetal[12]} $line]} {
        incr high_wires
    }
}
close $def_text
verdict "signal wires up to $top_signal_layer" [expr {$high_wires == 0}] "$high_wires DEF lines above"

# scan flops
# Spare flip-flops are scan cells outside every chain.
set scan_masters [dict values [dict create {*}$scan_twins]]
set plain 0
set scan_count 0
set spare_flop_count 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {$release_2 && [string match spare_* [$inst getName]]} {
        if {$name eq $spare_flop} {
            incr spare_flop_count
        }
    } elseif {[lsearch -exact $scan_masters $name] >= 0} {
        incr scan_count
    } elseif {[string match sg13g2_df* $name] || [string match sg13g2_sdf* $name]} {
        incr plain
    }
}
verdict "scan flops" [expr {$plain == 0 && $scan_count > 0}] \
    "$scan_count scan, $plain other[expr {$release_2 ? ", $spare_flop_count spare" : ""}]"

# chains
# A link may pass through the buffers, inverter pairs and delay cells that
# repair has added; an odd count of inverters on a link is a miss. In
# release 2.0 a link may also pass through one lockup latch, from its D to
# its Q.
proc link_targets {net} {
    global release_2 lockup_latch
    set scan_inputs {}
    set ports {}
    set inverted 0
    set latches {}
    set queue [list $net 0]
    set seen [dict create]
    while {[llength $queue] > 0} {
        lassign $queue net parity
        set queue [lrange $queue 2 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
            if {[string match scan_out* [$bterm getName]]} {
                incr inverted $parity
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend scan_inputs $inst
                incr inverted $parity
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || ($release_2 && $master eq $lockup_latch && $pin eq "D")} {
                if {$release_2 && $master eq $lockup_latch} {
                    lappend latches $inst
                }
                set next_parity [expr {[string match sg13g2_inv* $master] ? 1 - $parity : $parity}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet] $next_parity
                    }
                }
            }
        }
    }
    return [list $scan_inputs $ports $inverted $latches]
}

set domain_of [dict create]
if {[catch {scan_flop_domains $block $scan_masters} domains]} {
    verdict "flop domains" 0 $domains
    set domains {}
}
dict for {domain members} $domains {
    foreach inst $members {
        dict set domain_of [$inst getName] $domain
    }
}
if {$release_2} {
    set chain_domains $chain_tail_domains
} else {
    set chain_domains {lane0 lane1 lane2 lane3 hclk}
    for {set part 0} {$part < $core_chain_count} {incr part} {
        lappend chain_domains core
    }
}

# Each chain is walked from its scan input. Release 1.0 holds every flop to
# the chain's one domain; release 2.0 records the domains and the latches
# met on each link for the rules further down.
set chained [dict create]
set core_lengths {}
set chain_lengths {}
set chain_flops [dict create]
set chain_latches [dict create]
for {set chain 0} {$chain < [llength $chain_domains]} {incr chain} {
    set expected [lindex $chain_domains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
    set length 0
    set fault {}
    set last {}
    set flops {}
    set link_latches {}
    while {$fault eq ""} {
        if {$net eq "NULL"} {
            set fault "open after $length flops"
            break
        }
        lassign [link_targets $net] scan_inputs ports inverted latches
        if {$inverted > 0} {
            set fault "inverted link after $length flops"
            break
        }
        if {[llength $latches] > 1} {
            set fault "[llength $latches] latches on one link after $length flops"
            break
        }
        if {[llength $scan_inputs] == 0} {
            if {[lsearch -exact $ports "scan_out\[$chain\]"] < 0} {
                set fault "ends on [expr {[llength $ports] ? [join $ports] : {no port}}] after $length flops"
            }
            if {[llength $latches] > 0} {
                set fault "ends on a latch after $length flops"
            }
            break
        }
        if {[llength $scan_inputs] > 1} {
            set fault "branches after $length flops"
            break
        }
        set last [lindex $scan_inputs 0]
        set name [$last getName]
        if {[dict exists $chained $name]} {
            set fault "$name is reached twice"
            break
        }
        dict set chained $name $chain
        if {!$release_2} {
            if {![dict exists $domain_of $name] || [dict get $domain_of $name] ne $expected} {
                set fault "$name is not in $expected"
                break
            }
        } elseif {![dict exists $domain_of $name]} {
            set fault "$name has no clock domain"
            break
        }
        lappend flops $last
        lappend link_latches $latches
        incr length
        set net [[$last findITerm Q] getNet]
    }
    if {!$release_2 && $fault eq "" && $last ne "" && [first_synchronizer_stage $last]} {
        set fault "ends on the first synchronizer stage [$last getName]"
    }
    if {$expected eq "core"} {
        lappend core_lengths $length
    }
    lappend chain_lengths $length
    dict set chain_flops $chain $flops
    dict set chain_latches $chain $link_latches

    # domains in order, first core and then the tail domain
    set figure "$length flops"
    if {$release_2 && $fault eq ""} {
        set runs {}
        foreach inst $flops {
            set domain [dict get $domain_of [$inst getName]]
            if {[llength $runs] > 0 && [lindex $runs end-1] eq $domain} {
                lset runs end [expr {[lindex $runs end] + 1}]
            } else {
                lappend runs $domain 1
            }
        }
        set expected_order [expr {$expected eq "core" ? "core" : "core $expected"}]
        if {[dict keys $runs] ne $expected_order || [llength $runs] != 2 * [llength $expected_order]} {
            set fault "domains [join $runs { }], wants $expected_order"
        }
        set latch_count [llength [concat {*}$link_latches]]
        set figure "$length flops: [join $runs { }], latches $latch_count"
    }
    verdict "chain $chain ($expected)" [expr {$fault eq "" && $length > 0}] \
        [expr {$fault eq "" ? $figure : $fault}]
}

# Spares in a chain are counted by the chain rules of release 2.0.
set chained_scan 0
dict for {name chain} $chained {
    if {!$release_2 || ![string match spare_* $name]} {
        incr chained_scan
    }
}
verdict "every scan flop chained" [expr {$chained_scan == $scan_count}] "$chained_scan of $scan_count"
if {!$release_2 && [llength $core_lengths] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    verdict "core chains balanced" [expr {$spread <= 1}] "lengths [join $core_lengths {, }]"
}

if {$release_2} {
    set spread [expr {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths]}]
    verdict "chains balanced" [expr {[llength $chain_lengths] == $chain_count && $spread <= 1}] \
        "lengths [join [lsort -unique -integer $chain_lengths] {, }] (latches aside)"

    # lockup latches and segment ends
    # At every change of domain the link holds one latch, open while the
    # launching flop's clock is low, with its reset tied off. Both flops of
    # the junction stay off synchronizer stages, and the launching one sits
    # on its domain's root net, not behind a clock gate. No segment ends on
    # a synchronizer stage.
    proc synchronizer_stage {inst} {
        set name [$inst getName]
        return [expr {[string match {*.stage1*} $name] || [string match {*.stage2*} $name]}]
    }
    # A later layout may keep more flops off the segment ends by name.
    proc end_excluded {inst} {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $::segment_end_excluded {
            if {[string match $pattern $name]} {
                return 1
            }
        }
        return 0
    }
    proc driver_master {net} {
        if {$net eq "NULL"} {
            return {}
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [[[$iterm getInst] getMaster] getName]
            }
        }
        return {}
    }
    if {[catch {clock_root_nets $block} root_net]} {
        verdict "clock roots" 0 $root_net
        set root_net [dict create]
    }
    set latch_faults {}
    set end_faults {}
    set end_domain_faults {}
    set spares_chained {}
    set latch_seen [dict create]
    set change_count 0
    dict for {chain flops} $chain_flops {
        set previous {}
        foreach inst $flops latches [dict get $chain_latches $chain] {
            if {[string match spare_* [$inst getName]]} {
                lappend spares_chained [$inst getName]
            }
            foreach latch $latches {
                dict set latch_seen [$latch getName] 1
            }
            if {$previous eq ""} {
                if {[end_excluded $inst]} {
                    lappend end_faults "chain $chain: starts on [$inst getName]"
                }
                set previous $inst
                continue
            }
            set from [dict get $domain_of [$previous getName]]
            set to [dict get $domain_of [$inst getName]]
            if {$from eq $to} {
                if {[llength $latches] > 0} {
                    lappend latch_faults "chain $chain: [[lindex $latches 0] getName] within $from"
                }
                set previous $inst
                continue
            }
            incr change_count
            if {[llength $latches] == 0} {
                lappend latch_faults "chain $chain: no latch from $from to $to after [$previous getName]"
            } else {
                set latch [lindex $latches 0]
                set gate [[$latch findITerm GATE_N] getNet]
                if {$gate eq "NULL" || $gate ne [[$previous findITerm CLK] getNet]} {
                    lappend latch_faults "chain $chain: [$latch getName] is not open on the clock of [$previous getName]"
                }
                if {[driver_master [[$latch findITerm RESET_B] getNet]] ne "sg13g2_tiehi"} {
                    lappend latch_faults "chain $chain: [$latch getName] has its reset not tied high"
                }
            }
            if {[synchronizer_stage $previous] || [end_excluded $previous]} {
                lappend end_faults "chain $chain: segment ends on [$previous getName]"
            }
            if {[synchronizer_stage $inst] || [end_excluded $inst]} {
                lappend end_faults "chain $chain: segment starts on [$inst getName]"
            }
            if {![dict exists $root_net $from] || [[$previous findITerm CLK] getNet] ne [dict get $root_net $from]} {
                lappend end_faults "chain $chain: [$previous getName] ends a segment behind a clock gate"
            }
            set previous $inst
        }
        if {$previous eq ""} {
            continue
        }
        if {[synchronizer_stage $previous] || [end_excluded $previous]} {
            lappend end_faults "chain $chain: ends on [$previous getName]"
        }
        set last_domain [dict get $domain_of [$previous getName]]
        if {$last_domain ne [lindex $chain_tail_domains $chain]} {
            lappend end_domain_faults "chain $chain ends in $last_domain"
        }
    }
    set latch_count 0
    foreach inst $cells {
        if {[[$inst getMaster] getName] eq $lockup_latch} {
            incr latch_count
            if {![dict exists $latch_seen [$inst getName]]} {
                lappend latch_faults "[$inst getName] is on no chain"
            }
        }
    }
    placed_verdict "lockup latches" [expr {[llength $latch_faults] == 0}] [expr {[llength $latch_faults] ? \
        "[llength $latch_faults] faults, first: [lindex $latch_faults 0]" : \
        "$latch_count latches at $change_count changes of domain, open low on the launching clock"}]
    verdict "chains end in scan_out's domain" [expr {[llength $end_domain_faults] == 0}] [expr {[llength $end_domain_faults] ? \
        [join $end_domain_faults {, }] : [join $chain_tail_domains { }]}]
    set end_figure "no synchronizer stage, no gated junction"
    if {[llength $segment_end_excluded] > 0} {
        append end_figure ", none of $segment_end_excluded"
    }
    placed_verdict "segment ends" [expr {[llength $end_faults] == 0}] [expr {[llength $end_faults] ? \
        "[llength $end_faults] faults, first: [lindex $end_faults 0]" : $end_figure}]
    verdict "no spare in a chain" [expr {[llength $spares_chained] == 0}] [expr {[llength $spares_chained] ? \
        "[llength $spares_chained] chained, first [lindex $spares_chained 0]" : "0 chained"}]

    # spare cells
    # Groups by name, spare_gNNN_CELL_INDEX. A later metal fix lists the
    # spares it has wired in SPARES_USED (instance first on each line); those
    # must drive a net and take at least one input off the ties (a mux2 used
    # as an AND keeps one on its tie), and the rest keep the 2.0 rules.
    set db [ord::get_db]
    set spares_used [dict create]
    if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
        set list_file [open $::env(SPARES_USED)]
        foreach line [split [read $list_file] "\n"] {
            if {[regexp {^\s*(#|$)} $line]} {
                continue
            }
            dict set spares_used [lindex $line 0] 0
        }
        close $list_file
    }
    set used_faults {}
    set unused_by_region [dict create]
    set spare_groups [dict create]
    set spare_faults {}
    set spare_area 0.0
    set spare_cells 0
    foreach inst $cells {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        if {![regexp {^spare_(g\d+)_[a-z0-9]+_\d+$} $name - group]} {
            lappend spare_faults "$name is in no group"
            continue
        }
        dict lappend spare_groups $group $inst
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr spare_cells
    }
    set gate_inputs 0
    foreach {master_name count} $spare_gates {
        foreach mterm [[$db findMaster $master_name] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                incr gate_inputs $count
            }
        }
    }
    set ties [list $spare_tie_low $spare_tie_high]
    set mix_faults {}
    set tie_faults {}
    set output_faults {}
    set clock_faults {}
    set unfixed {}
    set flop_groups 0
    set region_count [dict create]
    lassign [dict get $macro_box bank0] - row_s_y0 - row_s_y1
    lassign [dict get $macro_box bank1] - row_n_y0 - row_n_y1
    dict for {group members} $spare_groups {
        # mix
        set mix [dict create]
        foreach inst $members {
            dict incr mix [[$inst getMaster] getName]
        }
        set with_flop [dict exists $mix $spare_flop]
        incr flop_groups $with_flop
        set expected [dict create {*}$spare_gates]
        dict set expected $spare_tie_low \
            [expr {($gate_inputs + ($with_flop ? 3 : 0) + $spare_tie_fanout - 1) / $spare_tie_fanout}]
        if {$with_flop} {
            dict set expected $spare_flop 1
            dict set expected $spare_tie_high 1
        }
        foreach master_name [lsort -unique [concat [dict keys $mix] [dict keys $expected]]] {
            set have [expr {[dict exists $mix $master_name] ? [dict get $mix $master_name] : 0}]
            set want [expr {[dict exists $expected $master_name] ? [dict get $expected $master_name] : 0}]
            if {$have != $want} {
                lappend mix_faults "$group: $have $master_name, wants $want"
            }
        }

        # region, from the group's first cell
        lassign [box_microns [[lindex $members 0] getBBox]] gx0 gy0 gx1 gy1
        if {$gy0 < $row_s_y0} {
            set region lane[expr {min(3, int(($gx0 - $core_x0) / ($width / 4)))}]
        } elseif {($gy0 >= $row_s_y0 && $gy0 < $row_s_y1) || ($gy0 >= $row_n_y0 && $gy0 < $row_n_y1)} {
            set region gap
        } else {
            set region spine
        }
        dict incr region_count $region

        foreach inst $members {
            set master_name [[$inst getMaster] getName]
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                lappend unfixed [$inst getName]
            }
            if {[dict exists $spares_used [$inst getName]]} {
                dict set spares_used [$inst getName] 1
                set untied 0
                foreach iterm [$inst getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    set net [$iterm getNet]
                    if {[$iterm isOutputSignal] && $net eq "NULL"} {
                        lappend used_faults "[$inst getName]/$pin drives nothing"
                    }
                    if {![$iterm isInputSignal] || $net eq "NULL"} {
                        continue
                    }
                    set tied 0
                    foreach driver [$net getITerms] {
                        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in $ties} {
                            set tied 1
                        }
                    }
                    if {!$tied} {
                        incr untied
                    }
                }
                if {$untied == 0} {
                    lappend used_faults "[$inst getName] has every input on a tie"
                }
                continue
            }
            if {$master_name ni $ties} {
                dict incr unused_by_region $region
            }
            if {$master_name in $ties} {
                # loads of the group's own tie cells
                set loads 0
                foreach iterm [$inst getITerms] {
                    if {![$iterm isOutputSignal]} {
                        continue
                    }
                    set net [$iterm getNet]
                    if {$net eq "NULL"} {
                        continue
                    }
                    if {[llength [$net getBTerms]] > 0} {
                        lappend tie_faults "[$inst getName] drives a port"
                    }
                    foreach load [$net getITerms] {
                        if {[$load getInst] eq $inst} {
                            continue
                        }
                        incr loads
                        if {![string match spare_${group}_* [[$load getInst] getName]]} {
                            lappend tie_faults "[$inst getName] drives [[$load getInst] getName]"
                        }
                    }
                }
                if {$loads > $spare_tie_fanout} {
                    lappend tie_faults "[$inst getName] drives $loads pins"
                }
                continue
            }
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm isOutputSignal]} {
                    if {$net ne "NULL"} {
                        lappend output_faults "[$inst getName]/$pin on [$net getName]"
                    }
                    continue
                }
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {$pin eq "CLK"} {
                    set domain [expr {[string match lane* $region] ? $region : "core"}]
                    if {![dict exists $root_net $domain] || $net ne [dict get $root_net $domain]} {
                        lappend clock_faults "[$inst getName] is not on the $domain root"
                    }
                    continue
                }
                # each input on a tie cell of its own group
                set tie [expr {$pin eq "RESET_B" ? $spare_tie_high : $spare_tie_low}]
                set tied 0
                if {$net ne "NULL"} {
                    foreach driver [$net getITerms] {
                        set driver_inst [$driver getInst]
                        if {[$driver isOutputSignal] && [[$driver_inst getMaster] getName] eq $tie && \
                                [string match spare_${group}_* [$driver_inst getName]]} {
                            set tied 1
                        }
                    }
                }
                if {!$tied} {
                    lappend tie_faults "[$inst getName]/$pin is not on a $tie of $group"
                }
            }
        }
    }
    set group_count [dict size $spare_groups]
    verdict "spare groups" [expr {$group_count == $spare_group_count && [llength $spare_faults] == 0}] \
        [format "%d groups (wants %d), %d with a flip-flop, %d cells, %.0f um2" \
            $group_count $spare_group_count $flop_groups $spare_cells $spare_area]
    verdict "spare mix" [expr {[llength $mix_faults] == 0}] [expr {[llength $mix_faults] ? \
        "[llength $mix_faults] faults, first: [lindex $mix_faults 0]" : "every group as planned"}]
    verdict "spare tie-offs" [expr {[llength $tie_faults] == 0}] [expr {[llength $tie_faults] ? \
        "[llength $tie_faults] faults, first: [lindex $tie_faults 0]" : \
        "own ties only, at most $spare_tie_fanout pins a tie"}]
    verdict "spare outputs open" [expr {[llength $output_faults] == 0}] [expr {[llength $output_faults] ? \
        "[llength $output_faults] connected, first [lindex $output_faults 0]" : "none connected"}]
    placed_verdict "spare flop clocks" [expr {[llength $clock_faults] == 0}] [expr {[llength $clock_faults] ? \
        "[llength $clock_faults] faults, first: [lindex $clock_faults 0]" : "$flop_groups on their region's root"}]
    verdict "spares fixed" [expr {[llength $unfixed] == 0}] [expr {[llength $unfixed] ? \
        "[llength $unfixed] not fixed, first [lindex $unfixed 0]" : "$spare_cells fixed"}]
    if {[dict size $spares_used] > 0} {
        dict for {name found} $spares_used {
            if {!$found} {
                lappend used_faults "$name is listed as used but is not a spare of this layout"
            }
        }
        verdict "spares used" [expr {[llength $used_faults] == 0}] [expr {[llength $used_faults] ? \
            "[llength $used_faults] faults, first: [lindex $used_faults 0]" : \
            "[dict size $spares_used] wired in, as listed"}]
    }
    set unused {}
    foreach region [lsort [dict keys $unused_by_region]] {
        lappend unused "$region [dict get $unused_by_region $region]"
    }
    puts [format "%-4s %-34s %s" "" "spares unused, outputs open" [join $unused {, }]]
    set by_region {}
    set region_faults 0
    dict for {region count} $spare_groups_by_region {
        set have [expr {[dict exists $region_count $region] ? [dict get $region_count $region] : 0}]
        lappend by_region "$region $have/$count"
        if {$have != $count} {
            incr region_faults
        }
    }
    verdict "spares by region" [expr {$region_faults == 0 && [dict size $region_count] <= [dict size $spare_groups_by_region]}] \
        [join $by_region {, }]
}

# A later layout adds rules of its own in a file that its settings name.
if {[info exists outline_rules]} {
    source $outline_rules
}

if {$misses > 0} {
    puts "floorplan check: $misses misses"
    exit 1
}
puts "floorplan check: all met"

# Floorplan and scan check on a placed DEF; exits 1 on any miss
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_domains.tcl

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
verdict utilization [expr {abs($utilization - 100 * $target_utilization) <= 5}] \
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
set scan_masters [dict values [dict create {*}$scan_twins]]
set plain 0
set scan_count 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[lsearch -exact $scan_masters $name] >= 0} {
        incr scan_count
    } elseif {[string match sg13g2_df* $name] || [string match sg13g2_sdf* $name]} {
        incr plain
    }
}
verdict "scan flops" [expr {$plain == 0 && $scan_count > 0}] "$scan_count scan, $plain other"

# chains
# A link may pass through the buffers, inverter pairs and delay cells that
# repair has added; an odd count of inverters on a link is a miss.
proc link_targets {net} {
    set scan_inputs {}
    set ports {}
    set inverted 0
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
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend scan_inputs $inst
                incr inverted $parity
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                set next_parity [expr {[string match sg13g2_inv* $master] ? 1 - $parity : $parity}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet] $next_parity
                    }
                }
            }
        }
    }
    return [list $scan_inputs $ports $inverted]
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
set chained [dict create]
set chain_domains {lane0 lane1 lane2 lane3 hclk}
for {set part 0} {$part < $core_chain_count} {incr part} {
    lappend chain_domains core
}
set core_lengths {}
for {set chain 0} {$chain < [llength $chain_domains]} {incr chain} {
    set expected [lindex $chain_domains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
    set length 0
    set fault {}
    set last {}
    while {$fault eq ""} {
        if {$net eq "NULL"} {
            set fault "open after $length flops"
            break
        }
        lassign [link_targets $net] scan_inputs ports inverted
        if {$inverted > 0} {
            set fault "inverted link after $length flops"
            break
        }
        if {[llength $scan_inputs] == 0} {
            if {[lsearch -exact $ports "scan_out\[$chain\]"] < 0} {
                set fault "ends on [expr {[llength $ports] ? [join $ports] : {no port}}] after $length flops"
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
        if {![dict exists $domain_of $name] || [dict get $domain_of $name] ne $expected} {
            set fault "$name is not in $expected"
            break
        }
        incr length
        set net [[$last findITerm Q] getNet]
    }
    if {$fault eq "" && $last ne "" && [first_synchronizer_stage $last]} {
        set fault "ends on the first synchronizer stage [$last getName]"
    }
    if {$expected eq "core"} {
        lappend core_lengths $length
    }
    verdict "chain $chain ($expected)" [expr {$fault eq "" && $length > 0}] \
        [expr {$fault eq "" ? "$length flops" : $fault}]
}
verdict "every scan flop chained" [expr {[dict size $chained] == $scan_count}] \
    "[dict size $chained] of $scan_count"
if {[llength $core_lengths] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    verdict "core chains balanced" [expr {$spread <= 1}] "lengths [join $core_lengths {, }]"
}

if {$misses > 0} {
    puts "floorplan check: $misses misses"
    exit 1
}
puts "floorplan check: all met"

# Spare cell groups, placed and fixed before global placement
source [file dirname [info script]]/../clock_domains.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]

# macro boxes by role
set macro_box [dict create]
foreach {role master pattern row side} $macro_roles {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "spares: [llength $found] instances of $master match $pattern"
    }
    set box [[lindex $found 0] getBBox]
    dict set macro_box $role [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / double($dbu)}
    }]
}
lassign [dict get $macro_box bank0] - row_s_y0 - row_s_y1
lassign [dict get $macro_box bank1] - row_n_y0 - row_n_y1

# regions
# Each region is a box clear of the macros, their halos and the pin-side
# bands, with its band's number of grid rows. The grid rows are numbered
# south to north over all bands, so that the flip-flops sit on one
# checkerboard.
set lane_rows [dict get $spare_grid_rows lane]
set spine_rows [dict get $spare_grid_rows spine]
set gap_rows [dict get $spare_grid_rows gap]
set regions [list lane [list $core_x0 $core_y0 $core_x1 [expr {$row_s_y0 - $halo_width}]] $lane_rows 0]
foreach {west east row_y0 row_y1 first_row} [list \
        bank0 counters $row_s_y0 $row_s_y1 $lane_rows \
        counters bank3 $row_s_y0 $row_s_y1 $lane_rows \
        bank1 context $row_n_y0 $row_n_y1 [expr {$lane_rows + $gap_rows + $spine_rows}] \
        context bank2 $row_n_y0 $row_n_y1 [expr {$lane_rows + $gap_rows + $spine_rows}]] {
    lappend regions gap [list [expr {[lindex [dict get $macro_box $west] 2] + $halo_width}] $row_y0 \
        [expr {[lindex [dict get $macro_box $east] 0] - $halo_width}] $row_y1] $gap_rows $first_row
}
lappend regions spine [list $core_x0 [expr {$row_s_y1 + $halo_width + $pin_halo_depth}] \
    $core_x1 [expr {$row_n_y0 - $halo_width - $pin_halo_depth}]] $spine_rows [expr {$lane_rows + $gap_rows}]

# keep-outs: every macro with its halo, and its pin-side band
set keep_outs {}
foreach {role box} $macro_box {
    lassign $box x0 y0 x1 y1
    lappend keep_outs [list [expr {$x0 - $halo_width}] [expr {$y0 - $halo_width}] \
        [expr {$x1 + $halo_width}] [expr {$y1 + $halo_width}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / double($dbu)}
    }]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

# clock roots
# A spare flip-flop in lane k's quarter of the lane band takes lane k's
# clock, every other one core_clk. The net is the one after the domain's
# clock mux, so that the flop is clocked in the test modes too.
set root_net [clock_root_nets $block]

# group contents
set group_gates {}
set gate_width 0.0
set gate_inputs 0
foreach {master_name count} $spare_gates {
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
        lappend group_gates $master
        set gate_width [expr {$gate_width + [$master getWidth] / double($dbu)}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                incr gate_inputs
            }
        }
    }
}
set tie_low [$db findMaster $spare_tie_low]
set tie_high [$db findMaster $spare_tie_high]
set flop [$db findMaster $spare_flop]
set tie_width [expr {[$tie_low getWidth] / double($dbu)}]
set flop_width [expr {([$flop getWidth] + [$tie_high getWidth]) / double($dbu)}]

# cell part of an instance name, without the kit prefix and drive strength
proc short_name {master} {
    regsub {^sg13g2_(.*?)(_\d+)?$} [$master getName] {\1} name
    return $name
}

# one placed cell of a group
proc place_spare {name master row x} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "spares: cannot create $name"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    return $inst
}

# tie net of a group's tie cell
proc tie_net {inst name} {
    global block
    set net [odb::dbNet_create $block $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    return $net
}

# row under a point
# The group goes on the row nearest the grid point whose free stretch holds
# it, searching a few rows up and down.
proc find_row {x y width} {
    global block dbu keep_outs
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [expr {[$box yMin] / double($dbu)}]
        set distance [expr {abs($row_y - $y)}]
        if {$distance > 20.0} {
            continue
        }
        set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
        set origin_x [expr {[lindex [$row getOrigin] 0] / double($dbu)}]
        set x0 [expr {$origin_x + round(($x - $width / 2 - $origin_x) / $site_width) * $site_width}]
        set x1 [expr {$x0 + $width}]
        if {$x0 < [$box xMin] / double($dbu) - 1e-3 || $x1 > [$box xMax] / double($dbu) + 1e-3} {
            continue
        }
        set span [list $x0 $row_y $x1 [expr {$row_y + [$box dy] / double($dbu)}]]
        set clear 1
        foreach keep_out $keep_outs {
            if {[overlaps $span $keep_out]} {
                set clear 0
                break
            }
        }
        if {$clear && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $row $x0 $span]
        }
    }
    return $best
}

# groups
set column_count [expr {int($core_width / $spare_pitch)}]
set column_x0 [expr {$core_x0 + ($core_width - $column_count * $spare_pitch) / 2 + $spare_pitch / 2}]
set group 0
set spans {}
set region_count [dict create]
set skipped {}
set cell_count 0
set flop_count 0
set spare_area 0.0
file mkdir $build_dir/place
set listing [open $build_dir/place/spares.txt w]
puts $listing "# instance cell x_um y_um region (lower-left corner, fixed)"
foreach {kind box row_count first_row} $regions {
    lassign $box rx0 ry0 rx1 ry1
    for {set grid_row 0} {$grid_row < $row_count} {incr grid_row} {
        set y [expr {$ry0 + ($grid_row + 0.5) * ($ry1 - $ry0) / $row_count}]
        for {set column 0} {$column < $column_count} {incr column} {
            set x [expr {$column_x0 + $column * $spare_pitch}]
            if {$x < $rx0 || $x > $rx1} {
                continue
            }
            set with_flop [expr {($first_row + $grid_row + $column) % 2 == 0}]
            set input_count [expr {$gate_inputs + ($with_flop ? 3 : 0)}]
            set low_count [expr {($input_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
            set width [expr {$gate_width + $low_count * $tie_width + ($with_flop ? $flop_width : 0)}]
            set place [find_row $x $y $width]
            if {$place eq ""} {
                lappend skipped [format "%s %.0f %.0f" $kind $x $y]
                continue
            }
            lassign $place - row x0 span
            if {[lindex $span 0] < $rx0 - 1e-3 || [lindex $span 2] > $rx1 + 1e-3} {
                lappend skipped [format "%s %.0f %.0f" $kind $x $y]
                continue
            }
            foreach other $spans {
                if {[overlaps $span $other]} {
                    error [format "spares: group at %.2f %.2f overlaps another" $x0 [lindex $span 1]]
                }
            }
            lappend spans $span
            if {$kind eq "lane"} {
                set region lane[expr {min(3, int(($x - $core_x0) / ($core_width / 4)))}]
            } else {
                set region $kind
            }
            dict incr region_count $region
            set prefix [format "spare_g%03d" $group]

            # cells, west to east: ties, gates, flop
            set cursor [to_dbu $x0]
            set members {}
            set ties {}
            for {set index 0} {$index < $low_count} {incr index} {
                set inst [place_spare ${prefix}_tielo_$index $tie_low $row $cursor]
                lappend ties [tie_net $inst ${prefix}_low_$index]
                lappend members $inst
                incr cursor [$tie_low getWidth]
            }
            set inputs {}
            set used [dict create]
            foreach master $group_gates {
                set kind_name [short_name $master]
                set index [expr {[dict exists $used $kind_name] ? [dict get $used $kind_name] : 0}]
                dict set used $kind_name [expr {$index + 1}]
                set inst [place_spare ${prefix}_${kind_name}_$index $master $row $cursor]
                lappend members $inst
                incr cursor [$master getWidth]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend inputs $iterm
                    }
                }
            }
            if {$with_flop} {
                set inst [place_spare ${prefix}_[short_name $flop]_0 $flop $row $cursor]
                lappend members $inst
                incr cursor [$flop getWidth]
                foreach pin {D SCD SCE} {
                    lappend inputs [$inst findITerm $pin]
                }
                set domain [expr {[string match lane* $region] ? $region : "core"}]
                [$inst findITerm CLK] connect [dict get $root_net $domain]
                set high [place_spare ${prefix}_tiehi_0 $tie_high $row $cursor]
                lappend members $high
                set high_net [tie_net $high ${prefix}_high_0]
                [$inst findITerm RESET_B] connect $high_net
                $high_net setDoNotTouch 1
                incr flop_count
            }
            set index 0
            foreach iterm $inputs {
                $iterm connect [lindex $ties [expr {$index / $spare_tie_fanout}]]
                incr index
            }

            # Once connected, the gates, ties and tie nets are kept from
            # every later repair. The flop is left free, because the tree
            # builder will not hang a dont_touch sink on a leaf.
            foreach net $ties {
                $net setDoNotTouch 1
            }
            foreach inst $members {
                if {[$inst getMaster] ne $flop} {
                    $inst setDoNotTouch 1
                }
            }

            foreach inst $members {
                set master [$inst getMaster]
                set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                lassign [$inst getLocation] ix iy
                puts $listing [format "%s %s %.2f %.2f %s" [$inst getName] [$master getName] \
                    [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}] $region]
                incr cell_count
            }
            incr group
        }
    }
}
close $listing

# supply pins of the new cells
global_connect

puts [format "spares: %d groups, %d cells, %d flip-flops, %.0f um2" $group $cell_count $flop_count $spare_area]
puts "spares by region: $region_count"
foreach point $skipped {
    puts "spares: no free row at $point"
}
if {$group != $spare_group_count} {
    error "spares: $group groups, the settings expect $spare_group_count"
}
dict for {region count} $spare_groups_by_region {
    set found [expr {[dict exists $region_count $region] ? [dict get $region_count $region] : 0}]
    if {$found != $count} {
        error "spares: region $region has $found groups, the settings expect $count"
    }
}

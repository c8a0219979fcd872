# Trial top: the block as a macro under chip TopMetal2 straps
source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

set block_lef $build_dir/views/ponrx.lef
if {[info exists ::env(TRIAL_LEF)]} {
    set block_lef [file normalize $::env(TRIAL_LEF)]
}
set trial_dir $build_dir/trial_top
if {[info exists ::env(TRIAL_DIR)]} {
    set trial_dir [file normalize $::env(TRIAL_DIR)]
}
file mkdir $trial_dir

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_lef $block_lef

# top netlist
set netlist [open $trial_dir/trial_top.v w]
puts $netlist "module trial_top ();\n    ponrx u_ponrx ();\nendmodule"
close $netlist
read_verilog $trial_dir/trial_top.v
link_design trial_top

# die and block
# The block sits 50 um inside a die of its own size plus that margin.
set block_margin 50.0
set block_master [[ord::get_db] findMaster ponrx]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block_width [expr {double([$block_master getWidth]) / $dbu}]
set block_height [expr {double([$block_master getHeight]) / $dbu}]
set die_width [expr {$block_width + 2 * $block_margin}]
set die_height [expr {$block_height + 2 * $block_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 10 10 [expr {$die_width - 10}] [expr {$die_height - 10}]]

# tracks
# Metal1 to Metal5 follow the block's own grid (0.48 um across, 0.42 um
# along the rows, from the block's origin), so that its signal pins lie on
# the chip's tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset [expr {fmod($block_margin, 0.48)}] -x_pitch 0.48 \
        -y_offset [expr {fmod($block_margin, 0.42)}] -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

place_macro -macro_name u_ponrx -location [list $block_margin $block_margin] -orientation R0 -exact

set block [ord::get_db_block]
set inst [$block findInst u_ponrx]
set pin_layer [[ord::get_db_tech] findLayer TopMetal1]
set strap_layer [[ord::get_db_tech] findLayer TopMetal2]
set cut_layer [[ord::get_db_tech] findLayer TopVia2]

# block supply pins
set pin_shapes {}
set pin_bottom {}
foreach iterm [$inst getITerms] {
    set net_name [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $pin_layer} {
                continue
            }
            set rect [$box getBox]
            [$inst getTransform] apply $rect
            lappend pin_shapes [list $net_name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            if {$pin_bottom eq "" || [$rect yMin] < $pin_bottom} {
                set pin_bottom [$rect yMin]
            }
        }
    }
}
if {[llength $pin_shapes] == 0} {
    error "the block has no supply pin on TopMetal1"
}

# chip straps
# The narrowest straps at the widest pitch that the chip may use over the
# block (20 um, 100 um per net), with 30 um between a VDD and the next VSS
# strap. The first VDD strap starts at the bottom of the block's TopMetal1
# pins.
set strap_width 20.0
set strap_pitch 100.0
set strap_spacing 30.0
if {[info exists ::env(TRIAL_STRAP_SPACING)]} {
    set strap_spacing $::env(TRIAL_STRAP_SPACING)
}
set core_bottom [[$block getCoreArea] yMin]
set strap_offset [expr {double($pin_bottom - $core_bottom) / $dbu + $strap_width / 2}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name chip -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid chip -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -spacing $strap_spacing -offset $strap_offset -starts_with POWER

define_pdn_grid -name block -macro -instances u_ponrx -halo {0 0 0 0}
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}

pdngen

# signal nets from the die edge
# On every edge of the block, and every layer that carries its signal pins
# there, the three pins at the middle of the edge's pin row are wired to
# ports on the facing die edge, 10 um along it from the pin. The router must
# therefore turn outside the block and come in on the pin's own layer.
set block_box [$inst getBBox]
set trial_pins [dict create]
foreach mterm [$block_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set rect [$box getBox]
            [$inst getTransform] apply $rect
            set edges [list \
                [expr {[$rect xMin] - [$block_box xMin]}] west \
                [expr {[$block_box xMax] - [$rect xMax]}] east \
                [expr {[$rect yMin] - [$block_box yMin]}] south \
                [expr {[$block_box yMax] - [$rect yMax]}] north]
            set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
            set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
            set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
            set along [expr {$edge in {north south} ? $x : $y}]
            dict lappend trial_pins "$edge [[$box getTechLayer] getName]" [list $along [$mterm getName] $x $y]
        }
    }
}

set port_shift [expr {round(10.0 * $dbu)}]
set trial_nets {}
foreach key [lsort [dict keys $trial_pins]] {
    lassign $key edge layer_name
    set row [lsort -integer -index 0 [dict get $trial_pins $key]]
    set first [expr {max(0, [llength $row] / 2 - 1)}]
    foreach pin [lrange $row $first [expr {$first + 2}]] {
        lassign $pin along pin_name x y
        set net_name "trial_${edge}_[llength $trial_nets]"
        set net [odb::dbNet_create $block $net_name]
        set bterm [odb::dbBTerm_create $net $net_name]
        set iterm [$inst findITerm $pin_name]
        $bterm setIoType [[$iterm getMTerm] getIoType]
        $iterm connect $net
        switch $edge {
            north { set location [list [expr {$x + $port_shift}] [expr {round($die_height * $dbu)}]] }
            south { set location [list [expr {$x + $port_shift}] 0] }
            west  { set location [list 0 [expr {$y + $port_shift}]] }
            east  { set location [list [expr {round($die_width * $dbu)}] [expr {$y + $port_shift}]] }
        }
        place_pin -pin_name $net_name -layer $layer_name -force_to_die_boundary \
            -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
        lappend trial_nets [list $net_name $edge $layer_name $pin_name]
    }
}

set_routing_layers -signal $signal_layers
global_route -critical_nets_percentage 0
detailed_route -no_timing -output_drc $trial_dir/route_drc.rpt
drt::check_drc -output_file $trial_dir/check_drc.rpt

write_def $trial_dir/trial_top.def

# block obstructions on TopMetal1
set obstructions {}
foreach box [$block_master getObstructions] {
    if {[$box getTechLayer] eq $pin_layer} {
        set rect [$box getBox]
        [$inst getTransform] apply $rect
        lappend obstructions [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc inside {inner outer} {
    lassign $inner ix0 iy0 ix1 iy1
    lassign $outer ox0 oy0 ox1 oy1
    expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}
}

proc um {value} {
    global dbu
    format %.2f [expr {double($value) / $dbu}]
}

# TopVia2 onto the block pins
# A cut counts for a pin when it lies inside the pin shape. A via whose
# TopMetal1 plate overlaps the block's TopMetal1 obstruction is a short in
# the chip's view of the block.
set report [open $trial_dir/trial_top.rpt w]
set misses 0
set strap_rects {}
set metal2_shapes {}
set pin_cuts [lrepeat [llength $pin_shapes] 0]
set pin_crossings [lrepeat [llength $pin_shapes] 0]
set pin_feeds [lrepeat [llength $pin_shapes] {}]
set blocked_vias 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                if {[$sbox getTechLayer] eq $strap_layer} {
                    lappend strap_rects [list $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    lappend metal2_shapes [list $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
                continue
            }
            set cuts {}
            set plate {}
            foreach shape [$sbox getViaBoxes] {
                set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[$shape getTechLayer] eq $cut_layer} {
                    lappend cuts $rect
                } elseif {[$shape getTechLayer] eq $pin_layer} {
                    set plate $rect
                } elseif {[$shape getTechLayer] eq $strap_layer} {
                    lappend metal2_shapes [list $net_name {*}$rect]
                }
            }
            if {[llength $cuts] == 0} {
                continue
            }
            foreach obstruction $obstructions {
                if {$plate ne "" && [overlaps $plate $obstruction]} {
                    incr blocked_vias
                    break
                }
            }
            set index 0
            foreach pin $pin_shapes {
                set found 0
                set feed {}
                foreach cut $cuts {
                    if {[lindex $pin 0] eq $net_name && [inside $cut [lrange $pin 1 4]]} {
                        incr found
                        lassign $cut - cut_bottom - cut_top
                        if {$feed eq ""} {
                            set feed [list $cut_bottom $cut_top]
                        }
                        set feed [list [expr {min([lindex $feed 0], $cut_bottom)}] [expr {max([lindex $feed 1], $cut_top)}]]
                    }
                }
                if {$found > 0} {
                    lset pin_cuts $index [expr {[lindex $pin_cuts $index] + $found}]
                    lset pin_crossings $index [expr {[lindex $pin_crossings $index] + 1}]
                    lset pin_feeds $index end+1 $feed
                }
                incr index
            }
        }
    }
}

puts $report "block LEF $block_lef"
puts $report "die [um [expr {$die_width * $dbu}]] by [um [expr {$die_height * $dbu}]] um, block at ($block_margin $block_margin)"
puts $report "TopMetal2 straps: width $strap_width um, pitch $strap_pitch um per net, VDD to VSS spacing $strap_spacing um"
puts $report ""
puts $report [format "%-4s %6s %7s %9s %9s %9s" net pins straps crossings cuts "min cuts"]
foreach net_name {VDD VSS} {
    set pins 0
    set crossings 0
    set cuts 0
    set fewest {}
    set index 0
    foreach pin $pin_shapes {
        if {[lindex $pin 0] eq $net_name} {
            incr pins
            incr crossings [lindex $pin_crossings $index]
            incr cuts [lindex $pin_cuts $index]
            if {$fewest eq "" || [lindex $pin_cuts $index] < $fewest} {
                set fewest [lindex $pin_cuts $index]
            }
        }
        incr index
    }
    set straps [llength [lsearch -all -index 0 $strap_rects $net_name]]
    puts $report [format "%-4s %6d %7d %9d %9d %9s" $net_name $pins $straps $crossings $cuts $fewest]
}
puts $report ""

# distance from a cut
# The farthest point of a pin from its nearest TopVia2 cut, along the pin.
set pin_reach {}
set index 0
foreach pin $pin_shapes {
    lassign $pin net_name x0 y0 x1 y1
    set feeds [lsort -integer -index 0 [lindex $pin_feeds $index]]
    if {[llength $feeds] == 0} {
        lappend pin_reach [expr {$y1 - $y0}]
    } else {
        set reach [expr {max([lindex $feeds 0 0] - $y0, $y1 - [lindex $feeds end 1])}]
        for {set k 1} {$k < [llength $feeds]} {incr k} {
            set reach [expr {max($reach, ([lindex $feeds $k 0] - [lindex $feeds [expr {$k - 1}] 1]) / 2)}]
        }
        lappend pin_reach $reach
    }
    incr index
}
foreach net_name {VDD VSS} {
    set farthest 0
    foreach pin $pin_shapes reach $pin_reach {
        if {[lindex $pin 0] eq $net_name} {
            set farthest [expr {max($farthest, $reach)}]
        }
    }
    puts $report "$net_name farthest point of a pin from a cut: [um $farthest] um"
}
puts $report ""

set index 0
foreach pin $pin_shapes {
    lassign $pin net_name x0 y0 x1 y1
    set cuts [lindex $pin_cuts $index]
    set line [format "%-4s pin x %8s to %8s  %2d crossings %4d cuts, %6s um from a cut at most" $net_name [um $x0] [um $x1] \
        [lindex $pin_crossings $index] $cuts [um [lindex $pin_reach $index]]]
    if {$cuts == 0} {
        puts $report "MISS $line"
        incr misses
    } else {
        puts $report "     $line"
    }
    incr index
}
puts $report ""
puts $report "TopVia2 arrays whose TopMetal1 plate overlaps the block's TopMetal1 obstruction: $blocked_vias"
if {$blocked_vias > 0} {
    puts $report "MISS $blocked_vias TopVia2 arrays land under the block's TopMetal1 obstruction"
    incr misses
}

# TM2.bR on the straps and via plates
# Where one of two TopMetal2 lines is wider than 5 um and they run side by
# side for over 50 um, they must be 5 um apart. Shapes of one net that touch
# are one line, and shapes of two nets that touch are a short.
set wide_limit [expr {5.0 * $dbu}]
set run_limit [expr {50.0 * $dbu}]
set spacing_limit [expr {5.0 * $dbu}]
set pairs 0
set closest {}
set count [llength $metal2_shapes]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $metal2_shapes $i] net_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $metal2_shapes $j] net_b bx0 by0 bx1 by1
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {$gap_x <= 0 && $gap_y <= 0} {
            if {$net_a ne $net_b} {
                puts $report "MISS TopMetal2 short between $net_a and $net_b at ([um $ax0] [um $ay0])"
                incr misses
            }
            continue
        }
        if {$gap_x > 0 && $gap_y > 0} {
            continue
        }
        set width_a [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
        set width_b [expr {min($bx1 - $bx0, $by1 - $by0)}]
        if {$gap_x > 0} {
            set run [expr {min($ay1, $by1) - max($ay0, $by0)}]
            set gap $gap_x
        } else {
            set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
            set gap $gap_y
        }
        if {max($width_a, $width_b) <= $wide_limit || $run <= $run_limit} {
            continue
        }
        incr pairs
        if {$closest eq "" || $gap < $closest} {
            set closest $gap
        }
        if {$gap < $spacing_limit} {
            puts $report "MISS TM2.bR: $net_a and $net_b [um $gap] um apart over [um $run] um at y [um [expr {min($ay0, $by0)}]]"
            incr misses
        }
    }
}
if {[llength $strap_rects] == 0} {
    puts $report "MISS no TopMetal2 strap drawn"
    incr misses
}
set closest_text [expr {$closest eq "" ? "none" : "[um $closest] um"}]
puts $report "TM2.bR: [llength $strap_rects] straps and [expr {$count - [llength $strap_rects]}] via plates on TopMetal2,\
    $pairs pairs side by side over 50 um with one wider than 5 um, closest $closest_text"

# signal routes into the block
# The router lets a wire into a macro's obstruction where it joins one of
# that macro's pins, and reports no violation for it, also on an abstract
# without openings. So every wire and via shape of the trial nets is
# measured here against the block's obstruction on its own layer, and must
# stay one spacing of that layer away from it.
set obstruction_boxes [dict create]
foreach box [$block_master getObstructions] {
    set rect [$box getBox]
    [$inst getTransform] apply $rect
    dict lappend obstruction_boxes [[$box getTechLayer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$dx > 0 && $dy > 0} {
        return [expr {hypot($dx, $dy)}]
    }
    expr {max($dx, $dy)}
}

# Each violation of a router report starts with its type.
proc violation_count {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set count [regexp -all -line {^\s*violation type} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        return -1
    }
    return $count
}

set route_violations [violation_count $trial_dir/route_drc.rpt]
set check_violations [violation_count $trial_dir/check_drc.rpt]

puts $report ""
puts $report [format "%-6s %-6s %-16s %-22s %6s %6s %9s %9s" edge layer net "block pin" shapes "on pin" "too near" "nearest"]
set clean_groups [dict create]
set wire_shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
foreach trial_net $trial_nets {
    lassign $trial_net net_name edge layer_name pin_name
    set net [$block findNet $net_name]
    set pin_boxes {}
    foreach mpin [[[$inst findITerm $pin_name] getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set rect [$box getBox]
            [$inst getTransform] apply $rect
            lappend pin_boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }

    # wire and via shapes by layer
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $shape_iterator begin $wire
        while {[$shape_iterator next $wire_shape]} {
            if {[$wire_shape isVia]} {
                lassign [$wire_shape getViaXY] via_x via_y
                foreach box [[$wire_shape getTechVia] getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getName] [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
                        [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
                }
            } else {
                lappend shapes [list [[$wire_shape getTechLayer] getName] [$wire_shape xMin] [$wire_shape yMin] \
                    [$wire_shape xMax] [$wire_shape yMax]]
            }
        }
    }

    set on_pin 0
    set over 0
    set nearest {}
    foreach shape $shapes {
        set shape_layer [lindex $shape 0]
        set rect [lrange $shape 1 4]
        foreach pin_box $pin_boxes {
            if {[lindex $pin_box 0] eq $shape_layer && [overlaps $rect [lrange $pin_box 1 4]]} {
                incr on_pin
                break
            }
        }
        if {![dict exists $obstruction_boxes $shape_layer]} {
            continue
        }
        set spacing [[[ord::get_db_tech] findLayer $shape_layer] getSpacing]
        set shape_over 0
        foreach obstruction [dict get $obstruction_boxes $shape_layer] {
            set distance [gap $rect $obstruction]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
            if {$distance < $spacing} {
                set shape_over 1
            }
        }
        incr over $shape_over
    }
    set nearest_text [expr {$nearest eq "" ? "none" : ($nearest < 0 ? "overlap" : [um $nearest])}]
    set line [format "%-6s %-6s %-16s %-22s %6d %6d %9d %9s" $edge $layer_name $net_name $pin_name [llength $shapes] $on_pin $over $nearest_text]
    if {[llength $shapes] == 0 || $on_pin == 0 || $over > 0} {
        puts $report "MISS signal $line"
        incr misses
    } else {
        puts $report "signal $line"
        dict incr clean_groups "$edge $layer_name"
    }
}
foreach key [lsort [dict keys $trial_pins]] {
    if {![dict exists $clean_groups $key]} {
        puts $report "MISS no signal pin on the $key side reached clear of the obstruction"
        incr misses
    }
}
puts $report "router violations after detailed routing: $route_violations, after its own check: $check_violations"
if {$route_violations != 0 || $check_violations != 0} {
    puts $report "MISS router violations (-1 for a report that could not be read)"
    incr misses
}
puts $report "signal nets: [llength $trial_nets] on [dict size $trial_pins] edge and layer pairs,\
    [dict size $clean_groups] pairs reached on the pin's own layer clear of the obstruction"

if {$misses > 0} {
    puts $report "CHECK FAIL trial top: $misses misses"
} else {
    puts $report "CHECK PASS trial top: every block supply pin has TopVia2 cuts, none under an obstruction, TM2.bR kept,\
        signal pins reached on every edge and pin layer without violations"
}
close $report

set channel [open $trial_dir/trial_top.rpt]
puts [read $channel]
close $channel
if {$misses > 0} {
    error "trial top: $misses misses, see $trial_dir/trial_top.rpt"
}

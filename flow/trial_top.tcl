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
source $platform_dir/make_tracks.tcl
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

if {$misses > 0} {
    puts $report "CHECK FAIL trial top: $misses misses"
} else {
    puts $report "CHECK PASS trial top: every block supply pin has TopVia2 cuts, none under an obstruction, TM2.bR kept"
}
close $report

set channel [open $trial_dir/trial_top.rpt]
puts [read $channel]
close $channel
if {$misses > 0} {
    error "trial top: $misses misses, see $trial_dir/trial_top.rpt"
}

# Floorplan of release 4.0: outline, tracks, macro rows, halos and pins
source [file dirname [info script]]/../r2/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design ponrx

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# cell area with scan flops
set twin_of [dict create {*}$scan_twins]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[dict exists $twin_of $name]} {
        set master [$db findMaster [dict get $twin_of $name]]
        incr flop_count
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cell_count
}
puts [format "netlist: %d cells, %d flops, cell area with scan %.0f um2, macro area %.0f um2" \
    $cell_count $flop_count $cell_area $macro_area]

# macro sizes
set big [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set big_width [expr {[$big getWidth] / double($dbu)}]
set big_height [expr {[$big getHeight] / double($dbu)}]


# outline
# The core is fixed by the chip's slot (settings), in whole sites and rows.
lassign $core_size width height
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
set least_width [expr {3 * $big_width + 2 * $min_gap_width}]
set least_height [expr {$lane_band_height + 2 * $big_height + $min_spine_height}]
if {$width < $least_width || $height < $least_height} {
    error [format "outline %.2f x %.2f um is under the macro rows' least %.2f x %.2f um" \
        $width $height $least_width $least_height]
}

# die and core
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $width}]
set core_y1 [expr {$core_y0 + $height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks
# Metal1 to Metal5 are put on the cells' own grid (0.48 across, 0.42 along
# the rows), since the kit's own tracks miss it and routing then slows down.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# band heights
set row_s_y [expr {$core_y0 + ceil($lane_band_height / $row_height) * $row_height}]
set row_n_y [expr {$core_y1 - $big_height}]
set spine_height [expr {$row_n_y - $row_s_y - $big_height}]
puts [format "core %.2f x %.2f um, lane band %.2f um, spine %.2f um" \
    $width $height [expr {$row_s_y - $core_y0}] $spine_height]

# macro rows
set macro_box [dict create]
foreach {role master pattern row side} $macro_roles {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $role: [llength $found] instances of $master match $pattern"
    }
    set inst [lindex $found 0]
    set macro_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set macro_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    switch $side {
        west   { set x $core_x0 }
        east   { set x [expr {$core_x1 - $macro_width}] }
        centre { set x [expr {$core_x0 + round(($width - $macro_width) / 2 / $site_width) * $site_width}] }
    }
    switch $row {
        S { set y $row_s_y }
        N { set y $row_n_y }
        L { set y $core_y0 }
    }
    set orientation [dict get $row_orientation $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict set macro_orientation $role $orientation
    set box [$inst getBBox]
    dict set macro_box $role [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    puts [format "macro %-8s %-40s %s at %.2f %.2f" $role [$inst getName] $orientation $x $y]
}

# macro legality
foreach {role box} $macro_box {
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
        error "macro $role lies outside the core"
    }
    foreach {other other_box} $macro_box {
        lassign $other_box ox0 oy0 ox1 oy1
        if {$other ne $role && $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            error "macro $role overlaps $other"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        if {$x % 5 != 0 || $y % 5 != 0 || [$inst getPlacementStatus] ne "FIRM"} {
            error "macro [$inst getName] is off the 5 nm grid or not placed by this script"
        }
    }
}

# gaps between macros of a row
foreach {row west centre east} {S bank0 counters bank3 N bank1 context bank2} {
    set gap_west [expr {[lindex [dict get $macro_box $centre] 0] - [lindex [dict get $macro_box $west] 2]}]
    set gap_east [expr {[lindex [dict get $macro_box $east] 0] - [lindex [dict get $macro_box $centre] 2]}]
    puts [format "row %s gaps: %.2f um west, %.2f um east" $row $gap_west $gap_east]
}

# rows and halos
cut_rows -halo_width_x $halo_width -halo_width_y $halo_width
foreach {role box} $macro_box {
    lassign $box x0 y0 x1 y1
    if {[dict get $macro_orientation $role] eq "MX"} {
        set band [list $x0 $y1 $x1 [expr {$y1 + $pin_halo_depth}]]
    } else {
        set band [list $x0 [expr {$y0 - $pin_halo_depth}] $x1 $y0]
    }
    set blockage [odb::dbBlockage_create $block {*}[lmap value $band {expr {round($value * $dbu)}}]]
    $blockage setMaxDensity $pin_halo_density
}

# pins
# Every signal pin keeps the layer, shape and status that release 3.0 gave
# it. The pins of a group move by one offset of whole tracks, so their
# order and pitch along the edge stay as they were. A lane's pins keep
# their place about the centre of its quarter of the south edge, the
# stream and REPORT pins theirs from the west end of their gap of row N,
# and the west and east pins theirs from the south end of the spine.
set reference [open $pin_reference_def]
set text [read $reference]
close $reference
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text - old_die_x old_die_y]} {
    error "pins: no DIEAREA in $pin_reference_def"
}
set old_rows {}
foreach {- y} [regexp -all -inline {RM_IHPSG13_1P_512x64_c2_bm_bist \+ (?:FIRM|FIXED|PLACED) \( -?\d+ (\d+) \)} $text] {
    lappend old_rows $y
}
if {[llength $old_rows] != 6} {
    error "pins: [llength $old_rows] placed 512x64 macros in $pin_reference_def, expected 6"
}
set reference_pins [regexp -all -inline \
    {\n\s*- (\S+) \+ NET \S+ \+ DIRECTION (\S+) \+ USE SIGNAL\s*\n\s*\+ PORT\s*\n\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\n\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
    $text]

# both outlines in database units
proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}
set die_x [to_dbu [expr {$core_x1 + $margin_x}]]
set die_y [to_dbu [expr {$core_y1 + $margin_y}]]
set left [to_dbu $core_x0]
set bottom [to_dbu $core_y0]
set old_core_x1 [expr {$old_die_x - $left}]
set old_core_y1 [expr {$old_die_y - $bottom}]
set new_core_x1 [to_dbu $core_x1]
set macro_x [to_dbu $big_width]
set macro_y [to_dbu $big_height]
set site [to_dbu $site_width]

# gaps of row N in both outlines; the centre macro is centred on the core
proc row_gaps {core_x0 core_x1} {
    global macro_x site
    set centre_x0 [expr {$core_x0 + round(($core_x1 - $core_x0 - $macro_x) / 2.0 / $site) * $site}]
    return [list [expr {$core_x0 + $macro_x}] $centre_x0 [expr {$centre_x0 + $macro_x}] [expr {$core_x1 - $macro_x}]]
}
lassign [row_gaps $left $old_core_x1] old_a0 old_a1 old_b0 old_b1
lassign [row_gaps $left $new_core_x1] new_a0 new_a1 new_b0 new_b1
set macro_top [expr {$row_s_y + $big_height}]
set old_spine [list [expr {[tcl::mathfunc::min {*}$old_rows] + $macro_y + [to_dbu $halo_width]}] \
    [expr {$old_core_y1 - $macro_y - [to_dbu $halo_width]}]]
set new_spine [list [to_dbu [expr {$macro_top + $halo_width}]] [to_dbu [expr {$row_n_y - $halo_width}]]]

proc whole_tracks {distance pitch} {
    return [expr {round($distance / double($pitch)) * $pitch}]
}
set x_pitch [to_dbu 0.48]
set y_pitch [to_dbu 0.42]

set tech [ord::get_db_tech]
set faults {}
set group_pins [dict create]
set group_shift [dict create]
set group_window [dict create]
foreach {- name direction layer_name x0 y0 x1 y1 status x y} $reference_pins {
    set bterm [$block findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL"} {
        lappend faults "$name is not a port of the design"
        continue
    }
    if {$direction ne [$bterm getIoType]} {
        lappend faults "$name is [$bterm getIoType], $direction in the reference"
        continue
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        lappend faults "$name is on $layer_name, not a layer of the kit"
        continue
    }
    if {$y < $bottom} {
        set lane [expr {int(4 * ($x - $left) / double($old_core_x1 - $left))}]
        set old_centre [expr {$left + (2 * $lane + 1) * ($old_core_x1 - $left) / 8.0}]
        set new_centre [expr {$left + (2 * $lane + 1) * ($new_core_x1 - $left) / 8.0}]
        set group "south lane$lane"
        set shift [whole_tracks [expr {$new_centre - $old_centre}] $x_pitch]
        set window [list [expr {$new_centre - [to_dbu 40]}] [expr {$new_centre + [to_dbu 40]}]]
    } elseif {$y > $old_core_y1} {
        if {$x < ($old_a1 + $old_b0) / 2} {
            set group "north gap1"
            set shift [whole_tracks [expr {$new_a0 - $old_a0}] $x_pitch]
            set window [list [expr {$new_a0 + [to_dbu 10]}] [expr {$new_a1 - [to_dbu 10]}]]
        } else {
            set group "north gap2"
            set shift [whole_tracks [expr {$new_b0 - $old_b0}] $x_pitch]
            set window [list [expr {$new_b0 + [to_dbu 10]}] [expr {$new_b1 - [to_dbu 10]}]]
        }
    } else {
        set shift [whole_tracks [expr {[lindex $new_spine 0] - [lindex $old_spine 0]}] $y_pitch]
        set window $new_spine
        set group [expr {$x < $left ? "west" : "east"}]
    }
    set along [expr {[string match "south*" $group] || [string match "north*" $group] ? $x : $y}]
    dict set group_shift $group $shift
    dict set group_window $group $window
    dict lappend group_pins $group [list $along $bterm $layer $x0 $y0 $x1 $y1 $status $x $y]
}

# A group wider than its new window is spread over the window in the same
# order, each pin on a track and at least two tracks from the last. The
# scale is lowered until the last pin fits.
proc spread_positions {alongs w0 w1 pitch} {
    set first [lindex $alongs 0]
    set start [expr {int(ceil(($w0 - $first) / double($pitch))) * $pitch + $first}]
    for {set scale [expr {double($w1 - $w0) / ([lindex $alongs end] - $first)}]} {$scale > 0} \
            {set scale [expr {$scale - 0.01}]} {
        set positions {}
        set previous {}
        foreach along $alongs {
            set target [expr {$start + ($along - $first) * $scale}]
            set position [expr {$along + int(round(($target - $along) / double($pitch))) * $pitch}]
            if {$previous ne "" && $position < $previous + 2 * $pitch} {
                set position [expr {$previous + 2 * $pitch}]
            }
            lappend positions $position
            set previous $position
        }
        if {$previous <= $w1} {
            return $positions
        }
    }
    error "pins: no spread fits [llength $alongs] pins between $w0 and $w1"
}

set placed [dict create]
dict for {group pins} $group_pins {
    set pins [lsort -integer -index 0 $pins]
    lassign [dict get $group_window $group] w0 w1
    set shift [dict get $group_shift $group]
    set pitch [expr {[string match "south*" $group] || [string match "north*" $group] ? $x_pitch : $y_pitch}]
    set alongs [lmap pin $pins {lindex $pin 0}]
    set spread [expr {[lindex $alongs 0] + $shift < $w0 || [lindex $alongs end] + $shift > $w1}]
    if {$spread} {
        set positions [spread_positions $alongs $w0 $w1 $pitch]
        puts [format "pins: %s spread over its window, %.2f to %.2f um" $group \
            [expr {[lindex $positions 0] / double($dbu)}] [expr {[lindex $positions end] / double($dbu)}]]
    } else {
        set positions [lmap along $alongs {expr {$along + $shift}}]
    }
    foreach pin $pins new_along $positions {
        lassign $pin along bterm layer x0 y0 x1 y1 status x y
        switch -glob $group {
            south* { set px $new_along; set py $y }
            north* { set px $new_along; set py [expr {$y + $die_y - $old_die_y}] }
            west   { set px $x; set py $new_along }
            east   { set px [expr {$x + $die_x - $old_die_x}]; set py $new_along }
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]
        $bpin setPlacementStatus $status
        dict lappend placed $group [$bterm getName]

        # each pin on its edge and inside its group's window
        if {$new_along < $w0 || $new_along > $w1} {
            lappend faults [format "%s (%s) at %.2f um, outside its window" [$bterm getName] $group \
                [expr {$new_along / double($dbu)}]]
        }
        if {$px + $x0 < 0 || $py + $y0 < 0 || $px + $x1 > $die_x || $py + $y1 > $die_y} {
            lappend faults "[$bterm getName] ($group) lies outside the die"
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        lappend faults "[$bterm getName] has no pin in the reference"
    }
}
if {[llength $faults] > 0} {
    error "pins: [llength $faults] faults, first: [join [lrange $faults 0 4] {; }]"
}
foreach group [lsort [dict keys $placed]] {
    puts "pins: [llength [dict get $placed $group]] in $group"
}

# outputs
file mkdir $build_dir/floorplan/reports
set report [open $build_dir/floorplan/reports/floorplan.txt w]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "core_um %.2f %.2f" $width $height]
puts $report [format "utilization_pct %.1f" [expr {100 * $cell_area / ($width * $height - $macro_area)}]]
puts $report [format "lane_band_um %.2f" [expr {$row_s_y - $core_y0}]]
puts $report [format "spine_um %.2f" $spine_height]
close $report

write_db $build_dir/floorplan/ponrx.odb
write_def $build_dir/floorplan/ponrx.def

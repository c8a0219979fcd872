# Floorplan: outline, rows, tracks, macro rows, halos and pins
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

# core size from area
# The macro rows and bands set a least width and height, so a small netlist
# gets a core bound by its macros and a utilization under the target.
set core_area [expr {$macro_area + $cell_area / $target_utilization}]
set width [expr {sqrt($core_area * $aspect_ratio)}]
set height [expr {$core_area / $width}]
puts [format "derived core at %.0f%%: %.1f x %.1f um (aspect %.1f)" \
    [expr {100 * $target_utilization}] $width $height $aspect_ratio]
set least_width [expr {3 * $big_width + 2 * $min_gap_width}]
set least_height [expr {$lane_band_height + 2 * $big_height + $min_spine_height}]
if {$width < $least_width || $height < $least_height} {
    puts [format "macro-bound: least core %.1f x %.1f um" $least_width $least_height]
    set width [expr {max($width, $least_width)}]
    set height [expr {max($height, $least_height)}]
}
if {[llength $core_size] == 2} {
    lassign $core_size width height
    puts [format "outline from settings: %.1f x %.1f um" $width $height]
}
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]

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
proc port_names {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

set macro_top [expr {$row_s_y + $big_height}]
set spine_y0 [expr {$macro_top + $halo_width}]
set spine_y1 [expr {$row_n_y - $halo_width}]

# lanes on the south edge
for {set lane 0} {$lane < 4} {incr lane} {
    set centre [expr {$core_x0 + (2 * $lane + 1) * $width / 8}]
    set patterns [list "rx_clk\\\[$lane\\\]" "rx_sigdet\\\[$lane\\\]" "rx_lock\\\[$lane\\\]"]
    for {set bit 0} {$bit < 10} {incr bit} {
        lappend patterns "rx_code\\\[[expr {10 * $lane + $bit}]\\\]"
    }
    set_io_pin_constraint -pin_names [port_names $block $patterns] \
        -region [format "bottom:%.2f-%.2f" [expr {$centre - 40}] [expr {$centre + 40}]]
}

# stream and REPORT on the north edge, at the gaps of row N
lassign [dict get $macro_box bank1] - - gap1_x0 -
lassign [dict get $macro_box context] gap1_x1 - gap2_x0 -
lassign [dict get $macro_box bank2] gap2_x1 - - -
set_io_pin_constraint -pin_names [port_names $block {m_axis_*}] \
    -region [format "top:%.2f-%.2f" [expr {$gap1_x0 + 10}] [expr {$gap1_x1 - 10}]]
set_io_pin_constraint -pin_names [port_names $block {rpt_* core_clk core_rst_n}] \
    -region [format "top:%.2f-%.2f" [expr {$gap2_x0 + 10}] [expr {$gap2_x1 - 10}]]

# control and test to the west, time base to the east, both at the spine
set_io_pin_constraint -pin_names [port_names $block {ahb_* hclk hrst_n scan_* test_mode}] \
    -region [format "left:%.2f-%.2f" $spine_y0 $spine_y1]
set_io_pin_constraint -pin_names [port_names $block {mpcp_time*}] \
    -region [format "right:%.2f-%.2f" $spine_y0 $spine_y1]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20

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

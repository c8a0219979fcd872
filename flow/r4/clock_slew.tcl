# Clock slew repair of release 4.0 on the global route

# Repair leaves clock nets alone, and once routed a few nets of the trees
# slew past the 0.22 ns limit of 4.0's constraints at the slow corner (run
# r4-5): nets with loads on both sides of a macro row, whose wire goes
# round the macro, and weak drivers on nets of a few hundred microns. This
# step reads the global route's wires with 40 ps in hand, in up to four
# rounds. The driver of a net that misses takes the next size of its kind.
# Where the net misses by more than 30 ps, or its driver has no larger
# size, the loads in another band than the driver, or else the far loads
# on each side, get a buffer halfway to them, and a clock port's wire gets
# one at its pin. Run r4-6 did this after detailed routing and left shorts
# where the larger cells met the old wires.
source [file dirname [info script]]/../r2/settings.tcl
set_thread_count $route_thread_count

set layout $build_dir/groute/ponrx.odb
set ::clock_tree_built 1
source $root/flow/r2/load.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells

set reports $build_dir/groute/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strongest sg13g2_buf_16

# The misses are read against the limit less the settings' margin, set in
# this session only.
set clock_margin $clock_slew_margin
proc estimated {} {
    estimate_parasitics -global_routing
}

# slew misses on clock nets
# report_check_types prints its table and returns nothing, so its text is
# read, and a line of any other form stops the step.
proc clock_slew_misses {} {
    sta::with_output_to_variable text {report_check_types -max_slew -violators}
    set misses {}
    foreach line [split $text "\n"] {
        set line [string trimright $line]
        if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s} $line] || $line eq "max slew"} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)$} $line - pin limit value slack]} {
            error "clock slew: cannot read this line of the slew report: $line"
        }
        set object [get_pins -quiet $pin]
        if {[llength $object] == 0} {
            set object [get_ports $pin]
        }
        set net [get_nets -of_objects $object]
        lappend misses [list $pin [get_full_name $net] $limit $value]
    }
    return $misses
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc distance_um {term x y} {
    lassign [$term getAvgXY] - tx ty
    return [expr {(abs($tx - $x) + abs($ty - $y)) / double($::dbu)}]
}

# bands between the macro rows
set row_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq [lindex $macro_masters 0]} {
        lappend row_edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
}
set row_edges [lsort -integer -unique $row_edges]
if {[llength $row_edges] != 4} {
    error "clock slew: expected two rows of 512x64 macros, found edges $row_edges"
}
proc band_of {term} {
    lassign [$term getAvgXY] - x y
    set band 0
    foreach edge $::row_edges {
        if {$y >= $edge} {
            incr band
        }
    }
    return $band
}

# A point inside a macro moves to the macro's nearer end, beside it on the
# loads' side, where the wire turns round it.
proc clear_of_macros {x y below} {
    set core [$::block getCoreArea]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}] \
            x0 y0 x1 y1
        if {$x < $x0 - $::halo_width || $x > $x1 + $::halo_width || $y < $y0 - $::halo_width || $y > $y1 + $::halo_width} {
            continue
        }
        set left [expr {max($x0 - $::halo_width - 2.0, [$core xMin] / double($::dbu) + 5.0)}]
        set right [expr {min($x1 + $::halo_width + 2.0, [$core xMax] / double($::dbu) - 5.0)}]
        set x [expr {$x - $left < $right - $x ? $left : $right}]
        set y [expr {$below ? $y0 - $::halo_width - 2.0 : $y1 + $::halo_width + 2.0}]
        return [list $x $y]
    }
    return [list $x $y]
}

proc centre_of {terms} {
    set sum_x 0
    set sum_y 0
    foreach term $terms {
        lassign [$term getAvgXY] - x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $terms] / double($::dbu)}] [expr {$sum_y / [llength $terms] / double($::dbu)}]]
}

proc buffer_loads {net terms why {location {}}} {
    set pins [lmap term $terms {get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"}]
    if {$location eq ""} {
        set location [centre_of $terms]
    }
    set buffer [insert_buffer -buffer_cell $::strongest -load_pins $pins -location $location -buffer_name clkbuf_eco]
    puts $::report [format "buffer %s on %s for %d loads at %.1f %.1f um (%s)" \
        [get_full_name $buffer] [$net getName] [llength $terms] {*}$location $why]
    incr ::inserted
}

set report [open $reports/clock_slew.txt w]
set inserted 0
set resized 0
foreach mode $layout_modes {
    set_mode $mode
    set_max_transition -clock_path [expr {$clock_transition_limit - $clock_margin}] [all_clocks]
}
set_mode func
for {set round 1} {$round <= 4} {incr round} {
    estimated
    set misses [clock_slew_misses]
    puts $report "round $round: [llength $misses] clock slew misses"
    foreach miss $misses {
        puts $report "  miss [join $miss { }]"
    }
    if {[llength $misses] == 0} {
        break
    }

    # worst miss of each net
    # Every miss must lie on a net that a tree cell or a clock port drives.
    set worst [dict create]
    set ports [dict create]
    foreach miss $misses {
        lassign $miss pin name limit value
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "clock slew: no net $name in the database"
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            if {[llength [$net getBTerms]] > 0} {
                dict set ports $name [list $net [expr {$value - $limit}]]
                continue
            }
            error "clock slew: $name has no driving cell"
        }
        set cell [$driver getInst]
        if {![regexp {^(clkbuf|scan_branch_)} [$cell getName]] && ![string match *lgcp* [[$cell getMaster] getName]]
                && ![regexp {clk_mux\.u_mux$} [$cell getName]]} {
            error "clock slew: $pin misses its slew limit on $name, which no tree cell drives"
        }
        if {![dict exists $worst $name] || $value - $limit > [lindex [dict get $worst $name] 1]} {
            dict set worst $name [list $net [expr {$value - $limit}]]
        }
    }

    set held [hold_tree_places]
    global_route -start_incremental
    dict for {name entry} $worst {
        lassign $entry net over
        set driver [driver_of $net]
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        set upsized 0
        if {[regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} $master - kind size]} {
            replace_cell [$cell getName] sg13g2_${kind}_[expr {2 * $size}]
            $cell setPlacementStatus PLACED
            puts $report [format "resized %s from %s on %s (%.3f ns over)" [$cell getName] $master $name $over]
            incr resized
            set upsized 1
        }
        if {$upsized && $over <= 0.03} {
            continue
        }
        set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        set home [band_of $driver]
        lassign [$driver getAvgXY] - x y
        set groups [dict create]
        foreach term $loads {
            set band [band_of $term]
            if {$band != $home} {
                dict lappend groups "band $band of the driver's $home" $term
            }
        }
        if {[dict size $groups] == 0 && [llength $loads] > 1} {
            set farthest [tcl::mathfunc::max {*}[lmap term $loads {distance_um $term $x $y}]]
            foreach term $loads {
                if {[distance_um $term $x $y] <= $farthest / 2} {
                    continue
                }
                lassign [$term getAvgXY] - tx ty
                if {abs($tx - $x) >= abs($ty - $y)} {
                    set side [expr {$tx < $x ? "west" : "east"}]
                } else {
                    set side [expr {$ty < $y ? "south" : "north"}]
                }
                dict lappend groups "far $side" $term
            }
        }
        dict for {why terms} $groups {
            lassign [centre_of $terms] far_x far_y
            set middle [list [expr {($x / double($dbu) + $far_x) / 2}] [expr {($y / double($dbu) + $far_y) / 2}]]
            buffer_loads $net $terms [format "%s, %.3f ns over" $why $over] \
                [clear_of_macros {*}$middle [expr {$far_y < $y / double($dbu)}]]
        }
    }

    # A clock port's wire to its root mux gets a buffer at the pin.
    dict for {name entry} $ports {
        lassign $entry net over
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        set core [$block getCoreArea]
        set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
        set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
        buffer_loads $net $loads [format "port, %.3f ns over" $over] [list $x $y]
    }
    detailed_placement
    release_tree_places $held
    global_route -end_incremental
}
check_placement -verbose -report_file_name $reports/placement_clock.txt
estimated
set left [clock_slew_misses]
puts $report "after: $resized drivers resized, $inserted buffers, [llength $left] clock slew misses"
foreach miss $left {
    puts $report "  miss [join $miss { }]"
}
close $report

write_db $build_dir/groute/ponrx.odb
write_def $build_dir/groute/ponrx.def

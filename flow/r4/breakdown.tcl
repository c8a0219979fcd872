# Area breakdown of a routed database: cells by class, repair buffers by
# cause and net, pins by edge and the gaps of the macro rows
source [file dirname [info script]]/../settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
set layout $::env(BREAKDOWN_LAYOUT)
set out [file normalize $::env(BREAKDOWN_OUT)]
file mkdir $out
read_db $layout

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    global dbu
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# The repair steps name their buffers by cause.
set repair_causes {
    load_slew  slew
    max_cap    capacitance
    fanout     fanout
    max_length length
    wire       length
    rebuffer   setup
    split      setup
    gate_clone setup
}

proc is_flop {master} {
    return [regexp {^sg13g2_(s?dfr|sdf|dfr|dllr|dlhq|dlhr|edf)} [$master getName]]
}

# unit of a register from its hierarchical name
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(g_lane\[\d+\])} $name - unit]} {
        return $unit
    }
    if {[regexp {^u_queue_mgr\.(g_port\[\d+\])} $name - port]} {
        return "u_queue_mgr.$port"
    }
    if {[regexp {^([A-Za-z0-9_]+)[./]} $name - unit]} {
        return $unit
    }
    return top
}

# sink pins of a hold buffer's output, through further hold buffers
proc hold_sinks {inst} {
    set sinks {}
    set net [[$inst findITerm X] getNet]
    foreach term [$net getITerms] {
        if {[$term isInputSignal] || [$term getIoType] eq "INPUT"} {
            set sink [$term getInst]
            if {[string match hold* [$sink getName]]} {
                lappend sinks {*}[hold_sinks $sink]
            } else {
                lappend sinks $term
            }
        }
    }
    return $sinks
}

proc class_of {inst} {
    global repair_causes
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match sg13g2_fill* $master_name] || [string match sg13g2_decap* $master_name]} {
        return fill
    }
    if {[string match spare_* $name]} {
        return spare
    }
    if {[string match sg13g2_tie* $master_name]} {
        return tie
    }
    if {[string match scan_lockup* $name]} {
        return "lockup latch"
    }
    if {[string match sg13g2_antenna* $master_name]} {
        return antenna
    }
    if {[string match hold* $name]} {
        set modes {}
        foreach term [hold_sinks $inst] {
            set sink [$term getInst]
            if {[[$sink getMaster] isBlock]} {
                lappend modes sram
            } elseif {[[$term getMTerm] getName] eq "SCD"} {
                lappend modes shift
            } else {
                lappend modes func
            }
        }
        set modes [lsort -unique $modes]
        if {"sram" in $modes} {
            return "hold buffer, SRAM input"
        }
        if {$modes eq "shift"} {
            return "hold buffer, scan input (shift)"
        }
        return "hold buffer, data input (func or capture)"
    }
    if {[regexp {^(clkbuf|clkload|cts)} $name]} {
        return "clock tree buffer"
    }
    if {[string match scan_branch_* $name]} {
        return "clock tree buffer, scan branch"
    }
    if {[string match *lgcp* $master_name]} {
        return "clock gate"
    }
    if {[regexp {clk_mux\.u_mux$} $name]} {
        return "clock root mux"
    }
    if {[regexp {^(input|output)[0-9]} $name]} {
        return "port buffer"
    }
    foreach {prefix cause} $repair_causes {
        if {[regexp "^${prefix}\[0-9\]" $name]} {
            return "repair, $cause"
        }
    }
    if {[is_flop $master]} {
        return "flip-flop, [unit_of $name]"
    }
    return "combinational"
}

# cells by class
set counts [dict create]
set areas [dict create]
set total_count 0
set total_area 0.0
foreach inst [$block getInsts] {
    set class [class_of $inst]
    if {$class in {fill macro}} {
        continue
    }
    set area [master_area [$inst getMaster]]
    dict incr counts $class
    if {![dict exists $areas $class]} {
        dict set areas $class 0.0
    }
    dict set areas $class [expr {[dict get $areas $class] + $area}]
    incr total_count
    set total_area [expr {$total_area + $area}]
}
set report [open $out/cells_by_class.txt w]
puts $report [format "%-48s %7s %10s %6s" class cells area_um2 pct]
foreach class [lsort [dict keys $counts]] {
    puts $report [format "%-48s %7d %10.0f %6.1f" $class [dict get $counts $class] [dict get $areas $class] \
        [expr {100 * [dict get $areas $class] / $total_area}]]
}
puts $report [format "%-48s %7d %10.0f %6.1f" total $total_count $total_area 100.0]
close $report

# repair buffers by net
# Each repair buffer is charged to the net of the first cell upstream that
# repair did not add, so a tree of buffers counts against the net it splits.
proc source_net {inst} {
    global repair_causes
    set seen 0
    while {$seen < 64} {
        incr seen
        set input {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                set input $term
            }
        }
        set net [$input getNet]
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set repaired 0
        foreach {prefix cause} $repair_causes {
            if {[regexp "^${prefix}\[0-9\]" [$driver getName]]} {
                set repaired 1
            }
        }
        if {!$repaired} {
            return [$net getName]
        }
        set inst $driver
    }
    error "repair chain longer than 64 cells at [$inst getName]"
}

set by_net [dict create]
set net_area [dict create]
foreach inst [$block getInsts] {
    set class [class_of $inst]
    if {![string match "repair, *" $class]} {
        continue
    }
    set net [source_net $inst]
    set key "$net ([string range $class 8 end])"
    dict incr by_net $key
    if {![dict exists $net_area $key]} {
        dict set net_area $key 0.0
    }
    dict set net_area $key [expr {[dict get $net_area $key] + [master_area [$inst getMaster]]}]
}
set report [open $out/repair_nets.txt w]
puts $report [format "%-7s %9s  %s" buffers area_um2 "net (cause)"]
foreach key [lsort -command {apply {{a b} {expr {[dict get $::by_net $b] - [dict get $::by_net $a]}}}} [dict keys $by_net]] {
    puts $report [format "%7d %9.0f  %s" [dict get $by_net $key] [dict get $net_area $key] $key]
}
close $report

# pins by edge
set core [$block getCoreArea]
set die [$block getDieArea]
set edges [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
        if {$y <= [$die yMin] + 1000} {
            dict lappend edges south [list $x [$bterm getName] [$layer getName]]
        } elseif {$y >= [$die yMax] - 1000} {
            dict lappend edges north [list $x [$bterm getName] [$layer getName]]
        } elseif {$x <= [$die xMin] + 1000} {
            dict lappend edges west [list $y [$bterm getName] [$layer getName]]
        } else {
            dict lappend edges east [list $y [$bterm getName] [$layer getName]]
        }
    }
}
set report [open $out/pins_by_edge.txt w]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
foreach edge {south north west east} {
    if {![dict exists $edges $edge]} {
        puts $report "$edge: no pins"
        continue
    }
    set pins [lsort -integer -index 0 [dict get $edges $edge]]
    set positions [lmap pin $pins {lindex $pin 0}]
    set pitches {}
    for {set index 1} {$index < [llength $positions]} {incr index} {
        lappend pitches [expr {([lindex $positions $index] - [lindex $positions [expr {$index - 1}]]) / double($dbu)}]
    }
    set layers [lsort -unique [lmap pin $pins {lindex $pin 2}]]
    set span [expr {([lindex $positions end] - [lindex $positions 0]) / double($dbu)}]
    puts $report [format "%s: %d pins on %s, %.2f to %.2f um (span %.2f), pitch least %.2f, median %.2f" \
        $edge [llength $pins] [join $layers ,] [expr {[lindex $positions 0] / double($dbu)}] \
        [expr {[lindex $positions end] / double($dbu)}] $span \
        [tcl::mathfunc::min {*}$pitches] [lindex [lsort -real $pitches] [expr {[llength $pitches] / 2}]]]
}
close $report

# macros and the core's width, for the gap wire count
set report [open $out/core.txt w]
puts $report [format "%.2f,%.2f" [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}]]
close $report
set report [open $out/macros.txt w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    puts $report [format "%s %s %s %.2f %.2f %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report
# cell area by band
# Bands are cut at the macro rows' edges: the lane band below row S, the
# gaps of row S, the spine and the gaps of row N.
set row_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq [lindex $macro_masters 0]} {
        lappend row_edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
}
set row_edges [lsort -integer -unique $row_edges]
if {[llength $row_edges] != 4} {
    error "breakdown: expected two rows of 512x64 macros, found edges $row_edges"
}
lassign $row_edges s0 s1 n0 n1
set band_area [dict create lane 0.0 row_s 0.0 spine 0.0 row_n 0.0 north 0.0]
set band_cells [dict create lane 0 row_s 0 spine 0 row_n 0 north 0]
foreach inst [$block getInsts] {
    if {[class_of $inst] in {fill macro}} {
        continue
    }
    set y [[$inst getBBox] yCenter]
    if {$y < $s0} {
        set band lane
    } elseif {$y < $s1} {
        set band row_s
    } elseif {$y < $n0} {
        set band spine
    } elseif {$y < $n1} {
        set band row_n
    } else {
        set band north
    }
    dict incr band_cells $band
    dict set band_area $band [expr {[dict get $band_area $band] + [master_area [$inst getMaster]]}]
}
set report [open $out/bands.txt w]
puts $report [format "rows S %.2f-%.2f N %.2f-%.2f um" [expr {$s0 / double($dbu)}] [expr {$s1 / double($dbu)}] \
    [expr {$n0 / double($dbu)}] [expr {$n1 / double($dbu)}]]
foreach band {lane row_s spine row_n north} {
    puts $report [format "%-6s %6d cells %9.0f um2" $band [dict get $band_cells $band] [dict get $band_area $band]]
}
close $report
puts "breakdown: $total_count cells, [format %.0f $total_area] um2, reports in $out"

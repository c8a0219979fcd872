# Cells of the database by origin, written to reports/cells.txt

# Origins are told by the names that each step gives its cells and by
# master. Scan replacement swaps flops one for one and adds no cell, so it
# is counted apart. Spares and lockup latches (release 2.0) have their own
# prefixes; a lockup latch's tie cell counts as a tie.
proc cell_origin {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill* $master]} {
        return fill
    }
    if {[string match spare_* $name]} {
        return spare
    }
    if {[string match sg13g2_tie* $master]} {
        return tie
    }
    if {[string match scan_lockup* $name]} {
        return "scan latch"
    }
    if {[string match sg13g2_antenna* $master]} {
        return antenna
    }
    if {[string match hold* $name]} {
        foreach term [[[$inst findITerm X] getNet] getITerms] {
            if {[[[$term getInst] getMaster] isBlock]} {
                return "hold at SRAM"
            }
        }
        return hold
    }
    if {[regexp {^(clkbuf|clkload|cts)} $name]} {
        return "clock tree"
    }
    if {[regexp {^(input|output)[0-9]} $name]} {
        return port
    }
    if {[regexp {^(rebuffer|load_slew|fanout|split|max_length|wire|gate_clone)[0-9]} $name]} {
        return repair
    }
    if {[string match remap* $name]} {
        return "netlist, rebuilt by repair"
    }
    return netlist
}

proc write_cell_origins {path} {
    set counts [dict create]
    set scan_flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr counts [cell_origin $inst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    set report [open $path w]
    set total 0
    foreach origin {netlist "netlist, rebuilt by repair" tie repair "clock tree" hold "hold at SRAM" port antenna \
            spare "scan latch"} {
        set count [expr {[dict exists $counts $origin] ? [dict get $counts $origin] : 0}]
        puts $report [format "%-28s %6d" $origin $count]
        incr total $count
    }
    puts $report [format "%-28s %6d" "total without fill" $total]
    puts $report [format "%-28s %6d" "scan flops (swapped)" $scan_flops]
    close $report
}

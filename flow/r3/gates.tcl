# Clock gates, their registers and the cells between them

set gate_master sg13g2_slgcp_1

# Names of release 2.1's gates, read from its netlist. With the reference
# "none" every gate counts as new, which the negative run of the gate
# check uses.
proc reference_gates {netlist} {
    set names [dict create]
    if {$netlist eq "none"} {
        return $names
    }
    if {![file readable $netlist]} {
        error "gates: cannot read the reference netlist $netlist"
    }
    set source [open $netlist]
    while {[gets $source line] >= 0} {
        if {[regexp "^\\s*$::gate_master\\s+\\\\?(\\S+)\\s*\\(" $line - name]} {
            dict set names $name 1
        }
    }
    close $source
    if {[dict size $names] == 0} {
        error "gates: no $::gate_master in $netlist"
    }
    return $names
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc clock_gates {block} {
    set gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::gate_master} {
            lappend gates $inst
        }
    }
    return $gates
}

proc tree_cell {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc driven_loads {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    return $loads
}

# Clock pins reached from a gate's output through buffers and inverters
proc gate_sinks {gate} {
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    for {set step 0} {$step < 64 && [llength $nets] > 0} {incr step} {
        set next {}
        foreach net $nets {
            foreach term [driven_loads $net] {
                set inst [$term getInst]
                if {[tree_cell $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend next [$output getNet]
                        }
                    }
                } else {
                    lappend sinks $term
                }
            }
        }
        set nets $next
    }
    return $sinks
}

# Centre of an instance's box, in database units
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sink_centroid {sinks} {
    set x 0.0
    set y 0.0
    foreach term $sinks {
        lassign [inst_centre [$term getInst]] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    set count [llength $sinks]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc manhattan_um {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Capture mode by clock domain: scan_clk arrival and hold by domain pair

set domain_names {core lane0 lane1 lane2 lane3 hclk}

# The net driven by each root mux, by domain
proc domain_root_nets {block} {
    set roots [dict create]
    dict for {domain mux_name} $::branch_muxes {
        set mux [$block findInst $mux_name]
        if {$mux eq "NULL"} {
            error "no clock mux $mux_name for $domain"
        }
        dict set roots [[[$mux findITerm X] getNet] getName] $domain
    }
    return $roots
}

# Domain of every clocked instance
# An instance belongs to the root mux that drives its clock pin through any
# buffers, inverters, delay cells and clock gates. Latches count by their
# GATE_N, and a clock gate belongs to the domain of its own clock input. Names are kept without escapes, as the timer prints them.
proc clocked_domains {block} {
    set roots [domain_root_nets $block]
    set domains [dict create]
    foreach inst [$block getInsts] {
        set clock_pin NULL
        foreach pin_name {CLK A_CLK GATE_N} {
            set clock_pin [$inst findITerm $pin_name]
            if {$clock_pin ne "NULL"} {
                break
            }
        }
        if {$clock_pin eq "NULL"} {
            continue
        }
        set net [$clock_pin getNet]
        for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
            if {[dict exists $roots [$net getName]]} {
                dict set domains [string map {\\ {}} [$inst getName]] [dict get $roots [$net getName]]
                break
            }
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            set input [$driver findITerm CLK]
            if {$input eq "NULL"} {
                set input [$driver findITerm A]
            }
            if {$input eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
    }
    return $domains
}

# A port is named by its bus, so the tester's pins group as rx_code,
# ahb_addr and so on.
proc pin_group {domains pin} {
    if {[get_property $pin is_port]} {
        return [regsub {\[[0-9]+\]$} [get_full_name $pin] {}]
    }
    set name [string map {\\ {}} [get_full_name [get_property $pin instance]]]
    if {[dict exists $domains $name]} {
        return [dict get $domains $name]
    }
    return other
}

# scan_clk's arrival at each domain's registers, latches and SRAMs in one
# scene: count, earliest early, mean of the midpoints and latest late
proc scan_clk_arrivals {domains scene} {
    set_scene $scene
    foreach name $::domain_names {
        dict set result $name {0 1e9 0.0 -1e9}
    }
    foreach pin [all_registers -clock scan_clk -clock_pins] {
        set domain [pin_group $domains $pin]
        if {![dict exists $result $domain]} {
            continue
        }
        sta::with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
        set number {(-?[0-9]+\.[0-9]+)}
        if {![regexp "\\(scan_clk \\^\\) r $number:$number" $text - early late]
                && ![regexp "\\(scan_clk \\^\\) r ---:--- f $number:$number" $text - early late]} {
            error "no scan_clk arrival at [get_full_name $pin] in $scene: $text"
        }
        lassign [dict get $result $domain] count least total most
        dict set result $domain [list [incr count] [expr {min($least, $early)}] \
            [expr {$total + ($early + $late) / 2}] [expr {max($most, $late)}]]
    }
    dict for {name figures} $result {
        lassign $figures count least total most
        if {$count == 0} {
            error "scan_clk reaches no register of $name in $scene"
        }
        dict set result $name [list $count $least [expr {$total / $count}] $most]
    }
    return $result
}

# Worst capture hold of every launch and capture group in one scene
# Paths are searched from each domain's registers and from the tester's
# inputs in turn, so that a crossing is never hidden behind a worse path
# of the capture domain into the same endpoint.
proc capture_holds {domains scene} {
    set_scene $scene
    foreach name $::domain_names {
        set cells($name) {}
    }
    foreach cell [all_registers -cells] {
        set name [string map {\\ {}} [get_full_name $cell]]
        if {[dict exists $domains $name]} {
            lappend cells([dict get $domains $name]) $cell
        }
    }
    set launches [lmap name $::domain_names {list $name $cells($name)}]
    lappend launches [list pins [all_inputs -no_clocks]]

    set pairs [dict create]
    foreach launch $launches {
        lassign $launch label from
        if {[llength $from] == 0} {
            continue
        }
        foreach path [find_timing_paths -from $from -path_delay min -scenes $scene \
                -group_path_count 1000000 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                continue
            }
            set key "[pin_group $domains [get_property $path startpoint]] -> [pin_group $domains [get_property $path endpoint]]"
            if {![dict exists $pairs $key] || $slack < [dict get $pairs $key]} {
                dict set pairs $key $slack
            }
        }
    }
    return $pairs
}

proc is_pin_group {name} {
    return [expr {$name ni $::domain_names && $name ne "other"}]
}

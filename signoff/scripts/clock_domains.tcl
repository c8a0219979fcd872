# Functional clock domain of every clocked instance

# An instance belongs to the clock mux that drives its clock pin, through any
# buffers, inverters, delay cells and clock gates. Names are compared without
# escapes, so the dictionary is keyed as the timer prints them. Instances that
# no root reaches (tie-off or constant clocks) are left out and counted.
proc instance_domains {block} {
    set root_domain [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set domain {}
        if {[string match {u_core_clk_mux*} $name]} {
            set domain core
        } elseif {[string match {u_hclk_mux*} $name]} {
            set domain hclk
        } elseif {[regexp {^g_lane\\?\[(\d)\\?\]\.u_rx_clk_mux} $name - lane]} {
            set domain lane$lane
        }
        if {$domain ne ""} {
            dict set root_domain [[[$inst findITerm X] getNet] getName] $domain
        }
    }
    if {[dict size $root_domain] != 6} {
        error "found [dict size $root_domain] clock roots, expected six"
    }

    set domains [dict create]
    set unreached 0
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} {
            set clock_pin [$inst findITerm A_CLK]
        }
        if {$clock_pin eq "NULL" || [string match {*lgcp*} [[$inst getMaster] getName]]} {
            continue
        }
        set net [$clock_pin getNet]
        set domain {}
        for {set step 0} {$step < 24 && $net ne "NULL"} {incr step} {
            if {[dict exists $root_domain [$net getName]]} {
                set domain [dict get $root_domain [$net getName]]
                break
            }
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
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
        if {$domain eq ""} {
            incr unreached
            continue
        }
        dict set domains [string map {\\ {}} [$inst getName]] $domain
    }
    return [list $domains $unreached]
}

proc pin_domain {domains pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set name [string map {\\ {}} [get_full_name [get_property $pin instance]]]
    if {[dict exists $domains $name]} {
        return [dict get $domains $name]
    }
    return other
}

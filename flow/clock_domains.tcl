# Clock domain of every scan flop
# A flop belongs to the clock mux that drives its clock pin, through any
# buffers and clock gates. Chains 0 to 3 take the lanes, chain 4 hclk and
# the last chains core_clk.

proc clock_root_nets {block} {
    set root_net [dict create]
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
            dict set root_net $domain [[$inst findITerm X] getNet]
        }
    }
    if {[dict size $root_net] != 6} {
        error "found [dict size $root_net] clock roots, expected six"
    }
    return $root_net
}

proc scan_flop_domains {block scan_masters} {
    set root_domain [dict create]
    dict for {domain net} [clock_root_nets $block] {
        dict set root_domain [$net getName] $domain
    }

    set flops [dict create]
    foreach domain {lane0 lane1 lane2 lane3 hclk core} {
        dict set flops $domain {}
    }
    foreach inst [$block getInsts] {
        if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        set domain {}
        for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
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
            error "[$inst getName]: clock pin reaches no clock root"
        }
        dict lappend flops $domain $inst
    }
    return $flops
}

proc first_synchronizer_stage {inst} {
    return [string match {*.stage1*} [$inst getName]]
}

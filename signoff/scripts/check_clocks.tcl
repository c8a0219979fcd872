# Specification targets for clock insertion, skew and test clock balance, and the SDC's clock-path slew limit

# The timer keeps set_max_transition -clock_path but offers no query for it,
# so the command is wrapped to record each limit while the SDC is read.
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global slew_limits
    if {[lsearch -exact $args -clock_path] >= 0} {
        lassign [lsearch -inline -all -not -glob $args -*] value objects
        if {![string is double -strict $value] || [llength $objects] == 0} {
            puts "CHECK FAIL cannot read set_max_transition $args"
            exit 1
        }
        foreach clock $objects {
            lappend slew_limits [get_name $clock] $value
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

# loader
# A release may name a loader of its own in CHECK_LOADER.
set loader [file dirname [info script]]/load_layout.tcl
if {[info exists ::env(CHECK_LOADER)] && $::env(CHECK_LOADER) ne ""} {
    set loader [file dirname [info script]]/$::env(CHECK_LOADER)
    if {![file readable $loader]} {
        puts "CHECK FAIL cannot read the loader $loader"
        exit 1
    }
}
source $loader

# Limits of the specification's clock plan, in ns. hclk and scan_clk have
# none and are reported only.
set insertion_limit {core_clk 2.7 rx_clk0 2.7 rx_clk1 2.7 rx_clk2 2.7 rx_clk3 2.7}
set skew_limit {core_clk 0.6 rx_clk0 0.5 rx_clk1 0.5 rx_clk2 0.5 rx_clk3 0.5}
set measured_clocks {
    func  {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk}
    shift {scan_clk}
}

# insertion and skew
# A sink is every register clock pin and every macro clock pin that the
# clock reaches. Insertion and skew are read on the late (derated) arrival,
# and insertion is held to the latest sink. Sign-off quotes a clock's
# latency as the mean over its registers, macros left out, of the midpoint
# between early and late arrival, so that figure is given too.
if {[dict exists $measured_clocks $mode]} {
    foreach clock_name [dict get $measured_clocks $mode] {
        set clock [get_clocks -quiet $clock_name]
        if {[llength $clock] != 1} {
            check_fail "clock $clock_name is not defined in $sdc"
        }
        set sinks [all_registers -clock $clock_name -clock_pins]
        if {[llength $sinks] == 0} {
            check_fail "clock $clock_name reaches no register"
        }
        set arrivals {}
        set macro_sinks 0
        set midpoint_total 0.0
        foreach pin $sinks {
            # A sink behind an odd number of inversions, such as the lane's
            # falling-edge lock sample, takes the source's rising edge as a
            # fall, so the earlier transition is the one that the tree delays.
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            set late_fall [get_property $pin arrival_max_fall]
            if {[string is double -strict $late_fall] && $late_fall < $late} {
                set late $late_fall
                set early [get_property $pin arrival_min_fall]
            }
            foreach arrival [list $late $early] {
                if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                    check_fail "no clock arrival at [get_full_name $pin]"
                }
            }
            lappend arrivals [list $late [get_full_name $pin]]
            if {[string match {RM_*} [get_property [get_property $pin instance] ref_name]]} {
                incr macro_sinks
            } else {
                set midpoint_total [expr {$midpoint_total + ($early + $late) / 2}]
            }
        }
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] earliest earliest_pin
        lassign [lindex $arrivals end] latest latest_pin
        set total 0.0
        foreach entry $arrivals {
            set total [expr {$total + [lindex $entry 0]}]
        }
        set mean [expr {$total / [llength $arrivals]}]
        set midpoint_mean [expr {$midpoint_total / max(1, [llength $arrivals] - $macro_sinks)}]
        set skew [expr {$latest - $earliest}]

        puts [format "%-8s %5d sinks (%d macro), late insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns, mean midpoint %.3f ns" \
            $clock_name [llength $arrivals] $macro_sinks $earliest $mean $latest $skew $midpoint_mean]
        puts "         earliest $earliest_pin"
        puts "         latest   $latest_pin"
        puts [format "FIGURE clock_insertion_ns_%s_%s %.3f" $clock_name $corner $latest]
        puts [format "FIGURE clock_skew_ns_%s_%s %.3f" $clock_name $corner $skew]
        puts [format "FIGURE clock_latency_ns_%s_%s %.3f" $clock_name $corner $midpoint_mean]
        if {[dict exists $insertion_limit $clock_name]} {
            set limit [dict get $insertion_limit $clock_name]
            verdict [expr {$latest < $limit}] [format "%s insertion at %s %.3f ns, limit %.1f ns" \
                $clock_name $corner $latest $limit]
            set limit [dict get $skew_limit $clock_name]
            verdict [expr {$skew < $limit}] [format "%s skew at %s %.3f ns, limit %.1f ns" \
                $clock_name $corner $skew $limit]
        }
    }
}

# elastic buffer slots against the Gray pointer
# Where each slot takes its clock through a gate and a buffer (release 3.0),
# the slots are clocked later than their lane's Gray pointer flops. With
# CLOCK_SLOT_LAG set, each lane's lag is read as the slots' latest late
# arrival less the pointer flops' earliest early arrival. It is reported
# only, since the slot bound leaves more than a cycle of margin.
if {$mode eq "func" && [info exists ::env(CLOCK_SLOT_LAG)] && $::env(CLOCK_SLOT_LAG) ne ""} {
    foreach lane {0 1 2 3} {
        set slot_pins [get_pins -quiet "g_lane\[$lane\].u_elastic_buf.slots*/CLK"]
        set pointer_pins [get_pins -quiet "g_lane\[$lane\].u_elastic_buf.wr_gray*/CLK"]
        if {[llength $slot_pins] == 0 || [llength $pointer_pins] == 0} {
            check_fail "lane $lane: [llength $slot_pins] slot and [llength $pointer_pins] Gray pointer clock pins"
        }
        set slot_latest -1e9
        foreach pin $slot_pins {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                check_fail "no clock arrival at [get_full_name $pin]"
            }
            if {$arrival > $slot_latest} {
                set slot_latest $arrival
                set slot_pin [get_full_name $pin]
            }
        }
        set pointer_earliest 1e9
        foreach pin $pointer_pins {
            set arrival [get_property $pin arrival_min_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                check_fail "no clock arrival at [get_full_name $pin]"
            }
            if {$arrival < $pointer_earliest} {
                set pointer_earliest $arrival
                set pointer_pin [get_full_name $pin]
            }
        }
        set lag [expr {$slot_latest - $pointer_earliest}]
        puts [format "lane %d slot clock lag at %s %.3f ns: %d slot flops, latest %.3f ns at %s; %d Gray pointer flops, earliest %.3f ns at %s" \
            $lane $corner $lag [llength $slot_pins] $slot_latest $slot_pin [llength $pointer_pins] $pointer_earliest $pointer_pin]
        puts [format "FIGURE slot_clock_lag_ns_lane%d_%s %.3f" $lane $corner $lag]
    }
}

# test clock balance
# In capture mode every domain takes scan_clk through its root mux, and a
# path between two domains is a path of that one clock, so each domain's
# mean arrival must keep within its window of core's. Least is the earliest
# early arrival, most the latest late one, and the mean is taken over the
# midpoints, with the SRAM clock pins counted in their domain.
if {$mode eq "capture"} {
    # Window of each domain's mean gap to core's in ns, from the
    # specification's Test clock balance for releases 1.0 to 1.2
    set balance_window {
        fast {lane0 {-0.067 0.060} lane1 {-0.021 0.233} lane2 {-0.043 0.376} lane3 {-0.029 0.318} hclk {-0.099 -0.012}}
        slow {lane0 {-0.291 0.398} lane1 {-0.220 0.775} lane2 {-0.262 1.026} lane3 {-0.237 1.078} hclk {-0.359 0.156}}
    }

    # windows of another layout
    # A file from make balance-windows replaces them whole. It must give
    # every domain once at the slow and fast corners and at any other
    # corner that it names.
    if {[info exists ::env(BALANCE_WINDOWS)] && $::env(BALANCE_WINDOWS) ne ""} {
        set window_file [file normalize $::env(BALANCE_WINDOWS)]
        if {![file readable $window_file] || [catch {open $window_file r} channel]} {
            check_fail "cannot read the balance windows $window_file"
        }
        set balance_window [dict create]
        set line_number 0
        while {[gets $channel line] >= 0} {
            incr line_number
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} {
                continue
            }
            if {[catch {llength $line} words] || $words != 6 || [lindex $line 0] ne "window"} {
                check_fail "cannot parse line $line_number of $window_file: $line"
            }
            lassign $line - name window_corner lower upper -
            foreach value [list $lower $upper] {
                if {![string is double -strict $value]} {
                    check_fail "cannot parse line $line_number of $window_file: $line"
                }
            }
            if {[dict exists $balance_window $window_corner $name]} {
                check_fail "$window_file gives $name at $window_corner twice"
            }
            dict set balance_window $window_corner $name [list $lower $upper]
        }
        close $channel
        foreach window_corner [lsort -unique [concat slow fast [dict keys $balance_window]]] {
            foreach name {lane0 lane1 lane2 lane3 hclk} {
                if {![dict exists $balance_window $window_corner $name]} {
                    check_fail "$window_file has no window for $name at $window_corner"
                }
            }
        }
        puts "note: balance windows from $window_file"
    }

    source [file dirname [info script]]/clock_domains.tcl
    if {[catch {instance_domains $block} result]} {
        check_fail "cannot map the clock domains: $result"
    }
    lassign $result domains unreached
    puts "note: [dict size $domains] clocked instances mapped to a domain, $unreached reached by no clock root"

    if {[llength [get_clocks -quiet scan_clk]] != 1} {
        check_fail "clock scan_clk is not defined in $sdc"
    }
    set domain_names {core lane0 lane1 lane2 lane3 hclk}
    foreach name $domain_names {
        set count($name) 0
        set least($name) 1e9
        set most($name) -1e9
        set total($name) 0.0
    }
    set outside 0
    foreach pin [all_registers -clock scan_clk -clock_pins] {
        set domain [pin_domain $domains $pin]
        if {$domain ni $domain_names} {
            incr outside
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        foreach arrival [list $late $early] {
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                check_fail "no scan_clk arrival at [get_full_name $pin]"
            }
        }
        incr count($domain)
        set least($domain) [expr {min($least($domain), $early)}]
        set most($domain) [expr {max($most($domain), $late)}]
        set total($domain) [expr {$total($domain) + ($early + $late) / 2}]
    }
    if {$outside > 0} {
        puts "note: $outside scan_clk sinks lie in no domain and are left out"
    }
    foreach name $domain_names {
        if {$count($name) == 0} {
            check_fail "scan_clk reaches no register of domain $name"
        }
        set mean($name) [expr {$total($name) / $count($name)}]
    }

    foreach name $domain_names {
        set gap [expr {$mean($name) - $mean(core)}]
        puts [format "%-8s %5d sinks, scan_clk least %.3f mean %.3f most %.3f ns, gap to core %.3f ns" \
            $name $count($name) $least($name) $mean($name) $most($name) $gap]
        puts [format "FIGURE scan_clk_latency_ns_%s_%s %.3f" $name $corner $mean($name)]
        if {$name eq "core"} {
            continue
        }
        puts [format "FIGURE scan_clk_gap_ns_%s_%s %.3f" $name $corner $gap]
        if {[dict exists $balance_window $corner]} {
            lassign [dict get $balance_window $corner $name] lower upper
            verdict [expr {$gap >= $lower && $gap <= $upper}] \
                [format "scan_clk balance of %s at %s: mean gap to core %.3f ns, window %.3f to %.3f ns" \
                $name $corner $gap $lower $upper]
        }
    }
    if {![dict exists $balance_window $corner]} {
        puts "note: the test clock balance has no bound at the $corner corner, so these gaps are reported only"
    }
}

# clock-path slew
if {[llength $slew_limits] == 0} {
    puts "note: [file tail $sdc] sets no set_max_transition -clock_path, so the slews below are reported only"
}

# clock gate outputs
# With CLOCK_GATE_SLEW_LIMIT set, the output of every clock gate on the
# walk below is read in every mode, and every gate of the design must be
# reached by one of the mode's clocks. The limit binds at the corners that
# CLOCK_GATE_SLEW_CORNERS names (all, when it is unset), and elsewhere the
# slews are reported only.
set gate_slew_limit ""
set gate_slew_binds 1
if {[info exists ::env(CLOCK_GATE_SLEW_LIMIT)] && $::env(CLOCK_GATE_SLEW_LIMIT) ne ""} {
    set gate_slew_limit $::env(CLOCK_GATE_SLEW_LIMIT)
    if {![string is double -strict $gate_slew_limit]} {
        check_fail "cannot read CLOCK_GATE_SLEW_LIMIT $gate_slew_limit"
    }
    if {[info exists ::env(CLOCK_GATE_SLEW_CORNERS)] && $::env(CLOCK_GATE_SLEW_CORNERS) ne ""} {
        set gate_slew_binds [expr {[lsearch -exact $::env(CLOCK_GATE_SLEW_CORNERS) $corner] >= 0}]
    }
}
set gates_reached [dict create]

# Every pin from the clock port to the sinks is taken: buffers, inverters,
# clock gates and muxes on both sides, and the sink pins.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set front [get_property $clock sources]
    set tree_pins {}
    set seen [dict create]
    while {[llength $front] > 0} {
        set next {}
        foreach pin $front {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] == 0} {
                continue
            }
            foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set name [get_full_name $load]
                if {[dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                lappend tree_pins $load
                set cell [get_property $load instance]
                if {[get_property $load is_register_clock] || [string match {RM_*} [get_property $cell ref_name]]} {
                    continue
                }
                foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                    set name [get_full_name $output]
                    if {![dict exists $seen $name]} {
                        dict set seen $name 1
                        lappend tree_pins $output
                        lappend next $output
                    }
                }
            }
        }
        set front $next
    }
    if {[llength $tree_pins] == 0} {
        check_fail "clock $clock_name reaches no pin"
    }

    set worst 0.0
    set worst_pin none
    foreach pin $tree_pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            check_fail "no slew at [get_full_name $pin]"
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "%-8s %5d clock-path pins, worst slew %.3f ns at %s" $clock_name [llength $tree_pins] $worst $worst_pin]
    puts [format "FIGURE clock_slew_ns_%s_%s_%s %.3f" $clock_name $mode $corner $worst]

    if {[dict exists $slew_limits $clock_name]} {
        set limit [dict get $slew_limits $clock_name]
        set over 0
        foreach pin $tree_pins {
            if {[get_property $pin slew_max] > $limit} {
                incr over
                if {$over <= 10} {
                    puts [format "         over: %s %.3f ns" [get_full_name $pin] [get_property $pin slew_max]]
                }
            }
        }
        verdict [expr {$over == 0}] [format "%s clock-path slew at %s in %s: %d pins, worst %.3f ns, %d over %.3f ns" \
            $clock_name $corner $mode [llength $tree_pins] $worst $over $limit]
    }

    if {$gate_slew_limit ne ""} {
        set gate_outputs {}
        foreach pin $tree_pins {
            if {[get_property $pin direction] eq "output"
                && [string match {sg13g2_slgcp*} [get_property [get_property $pin instance] ref_name]]} {
                lappend gate_outputs $pin
                dict set gates_reached [get_full_name [get_property $pin instance]] 1
            }
        }
        if {[llength $gate_outputs] > 0} {
            set worst 0.0
            set over 0
            foreach pin $gate_outputs {
                set slew [get_property $pin slew_max]
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin [get_full_name $pin]
                }
                if {$slew > $gate_slew_limit} {
                    incr over
                    if {$over <= 10} {
                        puts [format "         over: %s %.3f ns" [get_full_name $pin] $slew]
                    }
                }
            }
            puts [format "FIGURE clock_gate_slew_ns_%s_%s_%s %.3f" $clock_name $mode $corner $worst]
            set message [format "%s clock gate output slew at %s in %s: %d gates, worst %.3f ns at %s, %d over %.3f ns" \
                $clock_name $corner $mode [llength $gate_outputs] $worst $worst_pin $over $gate_slew_limit]
            if {$gate_slew_binds} {
                verdict [expr {$over == 0}] $message
            } else {
                puts "note: $message, reported only at this corner"
            }
        }
    }
}

if {$gate_slew_limit ne ""} {
    set gate_count [llength [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]]
    verdict [expr {$gate_count > 0 && [dict size $gates_reached] == $gate_count}] \
        [format "clock gate outputs read at %s in %s: %d of %d gates" $corner $mode [dict size $gates_reached] $gate_count]
}

if {$misses > 0} {
    puts "CHECK FAIL clocks: $misses misses in mode $mode at $corner"
    exit 1
}
puts "CHECK PASS clocks in mode $mode at $corner"

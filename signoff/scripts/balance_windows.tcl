# Test clock balance windows of one corner, derived from the layout's capture-mode hold

# The layout is routed, so the tester pins' budgets count from the
# registers' mean clock arrival, as in sign-off.
set ::clock_tree_built 1
# A release may name a loader of its own in CHECK_LOADER.
set loader [file dirname [info script]]/load_layout.tcl
if {[info exists ::env(CHECK_LOADER)] && $::env(CHECK_LOADER) ne ""} {
    set loader [file dirname [info script]]/$::env(CHECK_LOADER)
}
source $loader
source [file dirname [info script]]/clock_domains.tcl

if {$mode ne "capture"} {
    check_fail "the windows come from capture mode, not $mode"
}
if {[llength [get_clocks -quiet scan_clk]] != 1} {
    check_fail "clock scan_clk is not defined in $sdc"
}
set margin 0.03
set window_file [require_env BALANCE_WINDOWS_PART]

if {[catch {instance_domains $block} result]} {
    check_fail "cannot map the clock domains: $result"
}
lassign $result domains unreached
puts "note: [dict size $domains] clocked instances mapped to a domain, $unreached reached by no clock root"

# arrival at each domain
# As in the clock check: the mean of the midpoints between early and late
# arrival over the domain's register and SRAM clock pins.
set domain_names {core lane0 lane1 lane2 lane3 hclk}
foreach name $domain_names {
    set count($name) 0
    set total($name) 0.0
    set cells($name) {}
}
set outside {}
foreach pin [all_registers -clock scan_clk -clock_pins] {
    set domain [pin_domain $domains $pin]
    if {$domain ni $domain_names} {
        lappend outside [get_property $pin instance]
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
    set total($domain) [expr {$total($domain) + ($early + $late) / 2}]
    lappend cells($domain) [get_property $pin instance]
}
# Sinks that no root mux reaches by a CLK pin, such as lockup latches, are
# left out of the means but count as another domain on every path.
if {[llength $outside] > 0} {
    puts "note: [llength $outside] scan_clk sinks lie in no domain and count only as the far end of a crossing"
}
foreach name $domain_names {
    if {$count($name) == 0} {
        check_fail "scan_clk reaches no register of domain $name"
    }
    set mean($name) [expr {$total($name) / $count($name)}]
}

# worst hold of a set of paths
# Returns the slack and the two ends of the worst hold path, or nothing
# when no path runs. The paths are taken per group, so the worst of them
# is the worst of all.
proc worst_hold {from to} {
    set paths [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            continue
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

proc worse {first second} {
    if {$first eq ""} {
        return $second
    }
    if {$second ne "" && [lindex $second 0] < [lindex $first 0]} {
        return $second
    }
    return $first
}

# windows
# Moving a domain's branch moves all of its registers by the same time. A
# later domain gains that time on every path it launches and loses it on
# every path it captures, so the lower edge comes from the launched paths
# and the upper edge from the captured ones.
set tester_inputs [all_inputs -no_clocks]
set tester_outputs [all_outputs]
set lines {}
foreach name [lrange $domain_names 1 end] {
    set others $outside
    foreach other $domain_names {
        if {$other ne $name} {
            lappend others {*}$cells($other)
        }
    }
    set gap [expr {$mean($name) - $mean(core)}]

    set launched [worst_hold $cells($name) $others]
    set driven [worst_hold $cells($name) $tester_outputs]
    set captured [worst_hold $others $cells($name)]
    set received [worst_hold $tester_inputs $cells($name)]
    foreach {label worst} [list "launched from $name into another domain" $launched "from $name to the tester outputs" $driven \
            "captured in $name from another domain" $captured "from the tester inputs to $name" $received] {
        if {$worst eq ""} {
            puts "note: no hold path $label"
        } else {
            puts [format "path   %-7s %-46s hold %.3f ns from %s to %s" $corner $label {*}$worst]
        }
    }

    set lower_path [worse $launched $driven]
    set upper_path [worse $captured $received]
    if {$lower_path eq "" || $upper_path eq ""} {
        check_fail "$name has no hold path to bound its window at $corner"
    }
    set lower [expr {$gap - ([lindex $lower_path 0] - $margin)}]
    set upper [expr {$gap + ([lindex $upper_path 0] - $margin)}]
    puts [format "WINDOW %s %s gap %.3f lower %.3f upper %.3f launch_hold %.3f capture_hold %.3f" \
        $name $corner $gap $lower $upper [lindex $lower_path 0] [lindex $upper_path 0]]
    if {$lower > $upper} {
        puts "note: the window of $name at $corner is empty, so no branch delay keeps both edges"
    }
    lappend lines [format "window %s %s %.3f %.3f %.3f" $name $corner $lower $upper $gap]
}

set channel [open $window_file w]
puts $channel [join $lines \n]
close $channel
puts "CHECK PASS windows at $corner written to $window_file"

# Slack misses by launch and capture domain, and the clock's arrival at each domain

# The layout is routed, so the port budgets count from the registers' mean
# clock arrival, as in sign-off.
set ::clock_tree_built 1
source [file dirname [info script]]/load_layout.tcl
source [file dirname [info script]]/clock_domains.tcl

lassign [instance_domains $block] domains unreached
puts "domains: [dict size $domains] clocked instances mapped, $unreached reached by no clock root"
set domain_names {lane0 lane1 lane2 lane3 hclk core}

# arrival at each domain's registers
# Least is the earliest early arrival, most the latest late one, and the mean
# is taken over the midpoints, as sign-off quotes a clock's latency. SRAM
# clock pins are counted with their domain.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach name $domain_names {
        set count($name) 0
        set least($name) 1e9
        set most($name) -1e9
        set total($name) 0.0
    }
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set domain [pin_domain $domains $pin]
        if {$domain ni $domain_names} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
            check_fail "no clock arrival at [get_full_name $pin]"
        }
        incr count($domain)
        set least($domain) [expr {min($least($domain), $early)}]
        set most($domain) [expr {max($most($domain), $late)}]
        set total($domain) [expr {$total($domain) + ($early + $late) / 2}]
    }
    foreach name $domain_names {
        if {$count($name) == 0} {
            continue
        }
        puts [format "ARRIVAL %-8s %-6s %-7s %5d sinks least %.3f mean %.3f most %.3f ns" \
            $clock_name $name $corner $count($name) $least($name) [expr {$total($name) / $count($name)}] $most($name)]
    }
}

# misses by domain pair
# Every endpoint within the window of its worst slack is taken, so that the
# pairs that pass show their margin too.
set window [expr {[info exists ::env(REPORT_WINDOW)] ? $::env(REPORT_WINDOW) : 0.0}]
foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -slack_max $window -group_path_count 200000 -endpoint_path_count 1]
    set pairs [dict create]
    foreach path $paths {
        set slack [get_property $path slack]
        set from [pin_domain $domains [get_property $path startpoint]]
        set to [pin_domain $domains [get_property $path endpoint]]
        set key "$from -> $to"
        if {![dict exists $pairs $key]} {
            dict set pairs $key [list 0 1e9 0.0]
        }
        lassign [dict get $pairs $key] misses worst sum
        dict set pairs $key [list [incr misses] [expr {min($worst, $slack)}] [expr {$sum + $slack}]]
    }
    set missed 0
    foreach path $paths {
        if {[get_property $path slack] < 0.0} {
            incr missed
        }
    }
    puts [format "MISSES %-5s %-6s %-7s %6d endpoints, worst %.3f ns" $kind $mode $corner $missed \
        [worst_slack -$delay]]
    foreach key [lsort [dict keys $pairs]] {
        lassign [dict get $pairs $key] misses worst sum
        puts [format "PAIR   %-5s %-6s %-7s %-16s %6d endpoints under %.2f ns, worst %.3f ns, total %.3f ns" $kind $mode $corner $key $misses $window $worst $sum]
    }
}

# worst paths
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3
puts "CHECK PASS report in mode $mode at $corner"

# scan_en settle time at every scan flop and clock gate

source [file dirname [info script]]/load_layout.tcl

# tester pin
# Capture mode holds scan_en low, so its case analysis is lifted here, and
# the tester drives it on the scan_clk edge at the port. Every arrival below
# then counts from the change at the port.
if {[llength [get_clocks -quiet scan_clk]] != 1} {
    check_fail "clock scan_clk is not defined in $sdc"
}
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set_input_delay 0.0 -clock scan_clk $scan_enable

# enable pins
# Spare flops (release 2.0) keep SCE tied low until a fix uses them.
set scan_flops {}
set spare_flops 0
foreach flop [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbp*"] {
    if {[string match spare_* [get_full_name $flop]]} {
        incr spare_flops
    } else {
        lappend scan_flops $flop
    }
}
puts "note: $spare_flops spare flops left out"
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
if {[llength $scan_flops] == 0 || [llength $clock_gates] == 0} {
    check_fail "found [llength $scan_flops] scan flops and [llength $clock_gates] clock gates"
}
set enable_pins [get_pins -of_objects [concat $scan_flops $clock_gates] -filter "lib_pin_name == SCE"]
if {[llength $enable_pins] != [llength $scan_flops] + [llength $clock_gates]} {
    check_fail "found [llength $enable_pins] SCE pins on [llength $scan_flops] scan flops and [llength $clock_gates] clock gates"
}

# settle time
# For each pin and transition the latest path from the port is taken. The
# tester must leave the late arrival plus the pin's setup time less the early
# scan_clk arrival at the cell's clock pin before the next scan_clk edge.
set reached [dict create]
set latest {-1e9}
set settle {-1e9}
foreach transition {rise fall} {
    set paths [find_timing_paths -from $scan_enable -${transition}_to $enable_pins -path_delay max \
        -group_path_count [expr {2 * [llength $enable_pins]}] -endpoint_path_count 1]
    foreach path $paths {
        set pin [get_property $path endpoint]
        set arrival [sta::time_sta_ui [$path data_arrival_time]]
        set setup [sta::time_sta_ui [$path margin]]
        set clock_arrival [sta::time_sta_ui [expr {[$path target_clk_arrival] - [$path target_clk_time]}]]
        set slew [get_property $pin slew_max_$transition]
        foreach value [list $arrival $setup $clock_arrival $slew] {
            if {![string is double -strict $value] || abs($value) > 1e6} {
                check_fail "cannot read the scan_en $transition path to [get_full_name $pin]"
            }
        }
        dict set reached [get_full_name $pin] 1
        if {$arrival > [lindex $latest 0]} {
            set latest [list $arrival $slew $transition [get_full_name $pin]]
        }
        set time [expr {$arrival + $setup - $clock_arrival}]
        if {$time > [lindex $settle 0]} {
            set settle [list $time $arrival $setup $clock_arrival $transition [get_full_name $pin]]
        }
    }
}

# pins that scan_en does not reach
set missed_flops 0
set missed_gates 0
foreach pin $enable_pins {
    if {![dict exists $reached [get_full_name $pin]]} {
        if {[string match {*lgcp*} [get_property [get_property $pin instance] ref_name]]} {
            incr missed_gates
        } else {
            incr missed_flops
        }
        if {$missed_flops + $missed_gates <= 10} {
            puts "         unreached: [get_full_name $pin]"
        }
    }
}
verdict [expr {$missed_flops == 0}] [format "scan_en reaches %d of %d scan flop SCE pins" \
    [expr {[llength $scan_flops] - $missed_flops}] [llength $scan_flops]]
verdict [expr {$missed_gates == 0}] [format "scan_en reaches %d of %d clock gate SCE pins" \
    [expr {[llength $clock_gates] - $missed_gates}] [llength $clock_gates]]
if {[dict size $reached] == 0} {
    check_fail "no path from scan_en to an SCE pin"
}

lassign $latest arrival slew transition pin
puts [format "scan_en  %5d enable pins, latest arrival %.3f ns (%s) with slew %.3f ns at %s" \
    [llength $enable_pins] $arrival $transition $slew $pin]
lassign $settle time arrival setup clock_arrival transition pin
puts [format "scan_en  %5d enable pins, settle %.3f ns = arrival %.3f + setup %.3f - scan_clk %.3f ns (%s) at %s" \
    [llength $enable_pins] $time $arrival $setup $clock_arrival $transition $pin]
puts [format "FIGURE scan_en_arrival_ns_%s %.3f" $corner [lindex $latest 0]]
puts [format "FIGURE scan_en_slew_ns_%s %.3f" $corner [lindex $latest 1]]
puts [format "FIGURE scan_en_settle_ns_%s %.3f" $corner $time]

# The tester changes scan_en half a period before the scan_clk edge at most.
set limit [expr {[get_property [get_clocks scan_clk] period] / 2}]
verdict [expr {$time <= $limit}] [format "scan_en settle at %s %.3f ns, limit %.1f ns (half the scan_clk period)" \
    $corner $time $limit]

if {$misses > 0} {
    puts "CHECK FAIL scan_en: $misses misses in mode $mode at $corner"
    exit 1
}
puts "CHECK PASS scan_en in mode $mode at $corner"

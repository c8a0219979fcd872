# Clock-path transition at every pin of every clock tree, against the SDC's limit

proc early_fail {message} {
    puts "CHECK FAIL $message"
    exit 1
}

# inputs
foreach name {CHECK_ODB CHECK_SPEF CHECK_SDC CHECK_MODE CHECK_CORNER CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        early_fail "$name is not set"
    }
}
set release_spef [file normalize $::env(CHECK_SPEF)]
foreach path [list $::env(CHECK_ODB) $release_spef $::env(CHECK_SDC)] {
    if {![file isfile $path] || ![file readable $path]} {
        early_fail "cannot read $path"
    }
}
file mkdir $::env(CHECK_OUT)

# limits
# The timer keeps set_max_transition -clock_path but offers no query for it,
# so the command is wrapped to record each clock's limit as the SDC is read.
# A later command replaces an earlier one, as in the timer.
set slew_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global slew_limits
    if {"-clock_path" in $args} {
        set words [lsearch -inline -all -not -glob $args -*]
        lassign $words value objects
        if {[llength $words] != 2 || ![string is double -strict $value] || $value <= 0
            || [llength $objects] == 0 || [catch {
                set names {}
                foreach clock $objects {
                    lappend names [get_name $clock]
                }
            }]} {
            early_fail "cannot read set_max_transition -clock_path with '$value' on [llength $objects] objects"
        }
        set transitions {rise fall}
        if {"-rise" in $args && "-fall" ni $args} {
            set transitions rise
        } elseif {"-fall" in $args && "-rise" ni $args} {
            set transitions fall
        }
        foreach name $names {
            foreach transition $transitions {
                dict set slew_limits $name $transition $value
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

# parasitics
# The loaders extract the routed database afresh. This check reads the
# release's own extraction instead, so extraction is skipped and the file
# that the loader writes and reads back becomes a link to CHECK_SPEF. The
# loader then scales it for the corner, as sign-off does. Its own summary
# line still says "extracted", so the session line below names the SPEF.
set spef_link ""
rename extract_parasitics loader_extract_parasitics
proc extract_parasitics {args} {}
rename write_spef loader_write_spef
proc write_spef {args} {
    global spef_link release_spef
    set spef_link [lindex $args end]
    file delete $spef_link
    file link -symbolic $spef_link $release_spef
}

# loader
set loader [file dirname [info script]]/load_layout.tcl
if {[info exists ::env(CHECK_LOADER)] && $::env(CHECK_LOADER) ne ""} {
    set loader [file dirname [info script]]/$::env(CHECK_LOADER)
}
if {![file readable $loader]} {
    early_fail "cannot read the loader $loader"
}
source $loader

rename extract_parasitics {}
rename loader_extract_parasitics extract_parasitics
rename write_spef {}
rename loader_write_spef write_spef
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

if {$spef_link eq ""} {
    check_fail "$layout has no routed nets, so $release_spef was not read"
}
# The timer holds the parasitics now, so the scaled copy is removed.
set scale [scene_cap_scale $corner]
file delete $spef_link [file rootname $spef_link]_x$scale.spef
puts "session: $layout in $mode at $corner, parasitics $release_spef with capacitance x$scale"

# unannotated nets
# Every net of the trees must take its parasitics from the SPEF. The
# timer's list of drivers without them is read back and must parse whole.
set annotation_file [file join $::env(CHECK_OUT) annotation_${mode}_$corner.txt]
report_parasitic_annotation -report_unannotated > $annotation_file
set unannotated [dict create]
set channel [open $annotation_file]
set expected 0
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line - count section]} {
        incr expected $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line - driver]} {
        dict set unannotated $driver $section
    } elseif {[string trim $line] ne ""} {
        close $channel
        check_fail "cannot parse '$line' in $annotation_file"
    }
}
close $channel
if {$section eq "" || [dict size $unannotated] != $expected} {
    check_fail "$annotation_file lists [dict size $unannotated] drivers against $expected counted"
}

# clocks of the mode
set clocks [all_clocks]
if {[llength $clocks] == 0} {
    check_fail "$sdc defines no clock"
}
foreach clock $clocks {
    set clock_name [get_name $clock]
    foreach transition {rise fall} {
        if {![dict exists $slew_limits $clock_name $transition]} {
            check_fail "$sdc sets no clock-path $transition transition limit for $clock_name"
        }
    }
}

# tree walk
# From each clock's sources every load of a net that carries the clock is
# taken, and the walk goes on through a cell wherever the timer passes the
# clock from that load to an output. It stops at register, latch and macro
# clock pins. A pin on more than one tree is held to the lowest limit.
proc carries {pin clock_name} {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq $clock_name} {
            return 1
        }
    }
    return 0
}

set pins [dict create]
set pin_limits [dict create]
set clock_pin_counts [dict create]
foreach clock $clocks {
    set clock_name [get_name $clock]
    set limit [dict get $slew_limits $clock_name]
    set front [get_property $clock sources]
    set reached [dict create]
    foreach source $front {
        dict set reached [get_full_name $source] $source
    }
    while {[llength $front] > 0} {
        set next {}
        foreach driver $front {
            set driver_name [get_full_name $driver]
            if {[dict exists $unannotated $driver_name]} {
                check_fail "the $clock_name net at $driver_name is [dict get $unannotated $driver_name] in $release_spef"
            }
            set net [get_nets -quiet -of_objects $driver]
            if {[llength $net] == 0} {
                continue
            }
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
                [get_ports -quiet -of_objects $net -filter "direction==output"]]
            foreach load $loads {
                set load_name [get_full_name $load]
                if {[dict exists $reached $load_name]} {
                    continue
                }
                dict set reached $load_name $load
                if {[get_property $load is_port] || [get_property $load is_register_clock]
                    || ![carries $load $clock_name]} {
                    continue
                }
                foreach output [get_pins -of_objects [get_property $load instance] -filter "direction==output"] {
                    set output_name [get_full_name $output]
                    if {![dict exists $reached $output_name] && [carries $output $clock_name]} {
                        dict set reached $output_name $output
                        lappend next $output
                    }
                }
            }
        }
        set front $next
    }
    dict set clock_pin_counts $clock_name [dict size $reached]
    if {[dict size $reached] == 0} {
        check_fail "clock $clock_name reaches no pin"
    }

    # Every register, latch and macro that the timer clocks must be on the walk.
    set missed 0
    foreach sink [all_registers -clock $clock_name -clock_pins] {
        if {![dict exists $reached [get_full_name $sink]]} {
            incr missed
        }
    }
    if {$missed > 0} {
        check_fail "the walk of $clock_name missed $missed of its register clock pins"
    }

    dict for {name pin} $reached {
        dict set pins $name $pin
        foreach transition {rise fall} {
            set value [dict get $limit $transition]
            if {![dict exists $pin_limits $name $transition] || $value < [dict get $pin_limits $name $transition]} {
                dict set pin_limits $name $transition $value
            }
        }
    }
}

# The timer's own view of the clock network must hold nothing else.
set outside {}
foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
    if {[llength [get_property $pin clocks]] > 0 && ![dict exists $pins [get_full_name $pin]]} {
        lappend outside [get_full_name $pin]
    }
}
if {[llength $outside] > 0} {
    check_fail "[llength $outside] pins carry a clock but lie off the walk, such as [lrange $outside 0 4]"
}

# slew at every pin
set latch_cells [dict create]
foreach cell [all_registers -level_sensitive -cells] {
    dict set latch_cells [get_full_name $cell] 1
}
foreach class {port buffer gate mux register latch macro other} {
    set class_count($class) 0
}
set other_pins {}
set report_file [file join $::env(CHECK_OUT) pins_${mode}_$corner.txt]
set report [open $report_file w]
puts $report "# pin class rise_ns fall_ns rise_limit_ns fall_limit_ns verdict, in $mode at $corner"
set worst -1.0
set worst_pin ""
set over {}
dict for {name pin} $pins {
    if {[get_property $pin is_port]} {
        set class port
    } else {
        set cell [get_property $pin instance]
        set master [get_property $cell ref_name]
        if {[string match RM_* $master]} {
            set class macro
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set class buffer
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set class gate
        } elseif {[string match sg13g2_mux2_* $master]} {
            set class mux
        } elseif {[dict exists $latch_cells [get_full_name $cell]]} {
            set class latch
        } elseif {[get_property $pin is_register_clock]} {
            set class register
        } else {
            set class other
            lappend other_pins "$name ($master)"
        }
    }
    incr class_count($class)

    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    foreach value [list $rise $fall] {
        if {![string is double -strict $value] || $value < 0 || $value > 1e3} {
            check_fail "no slew at $name"
        }
    }
    set rise_limit [dict get $pin_limits $name rise]
    set fall_limit [dict get $pin_limits $name fall]
    set slew [expr {max($rise, $fall)}]
    set verdict ok
    if {$rise > $rise_limit || $fall > $fall_limit} {
        set verdict over
        lappend over [list $slew $name [expr {$rise > $rise_limit ? $rise_limit : $fall_limit}]]
    }
    puts $report [format "%s %s %.4f %.4f %.3f %.3f %s" $name $class $rise $fall $rise_limit $fall_limit $verdict]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
        set worst_limit [expr {min($rise_limit, $fall_limit)}]
    }
}
close $report

# timer's own slew check
# Its violators on the trees must be exactly the pins found over here.
set violator_file [file join $::env(CHECK_OUT) slew_violators_${mode}_$corner.txt]
report_check_types -max_slew -violators > $violator_file
set timer_over [dict create]
set channel [open $violator_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line - name]} {
        if {[dict exists $pins $name] && [llength [get_property [dict get $pins $name] clocks]] > 0} {
            dict set timer_over $name 1
        }
    } elseif {![regexp {^(|max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} [string trim $line]]} {
        close $channel
        check_fail "cannot parse '$line' in $violator_file"
    }
}
close $channel
set here_only {}
set clocked_over 0
foreach entry $over {
    set name [lindex $entry 1]
    if {[llength [get_property [dict get $pins $name] clocks]] == 0} {
        continue
    }
    incr clocked_over
    if {![dict exists $timer_over $name]} {
        lappend here_only $name
    }
}
if {[llength $here_only] > 0 || [dict size $timer_over] != $clocked_over} {
    check_fail "the timer finds [dict size $timer_over] tree pins over the limit and this check $clocked_over,\
        [llength $here_only] of them not among the timer's"
}

# results
dict for {clock_name count} $clock_pin_counts {
    puts [format "clock %-8s %6d pins, limit %.3f ns rising and %.3f ns falling" $clock_name $count \
        [dict get $slew_limits $clock_name rise] [dict get $slew_limits $clock_name fall]]
}
set read [dict size $pins]
puts [format "pins read in %s at %s: %d (%d ports, %d buffer, %d clock gate, %d clock mux, %d register, %d latch, %d macro, %d other)" \
    $mode $corner $read $class_count(port) $class_count(buffer) $class_count(gate) $class_count(mux) \
    $class_count(register) $class_count(latch) $class_count(macro) $class_count(other)]
foreach entry [lrange $other_pins 0 9] {
    puts "note: clock pin on a cell of no known class: $entry"
}
puts [format "worst pin in %s at %s: %s %.3f ns" $mode $corner $worst_pin $worst]
puts [format "FIGURE clock_transition_ns_%s_%s %.3f" $mode $corner $worst]
puts "pins and slews in $report_file"

if {$read == 0} {
    check_fail "no clock pin read in $mode at $corner"
}
if {[llength $over] > 0} {
    set over [lsort -real -decreasing -index 0 $over]
    foreach entry [lrange $over 0 19] {
        lassign $entry slew name limit
        puts [format "over: %s %.3f ns, limit %.3f ns" $name $slew $limit]
    }
    puts [format "CHECK FAIL clock transition in %s at %s: %d of %d pins over the limit, worst %.3f ns at %s" \
        $mode $corner [llength $over] $read $worst $worst_pin]
    exit 1
}
puts [format "CHECK PASS clock transition in %s at %s: %d pins, worst %.3f ns at %s, limit %.3f ns" \
    $mode $corner $read $worst $worst_pin $worst_limit]

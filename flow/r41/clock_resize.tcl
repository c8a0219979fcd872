# Release 4.1 ECO step: clock drivers over the slew limit on the routed wires
# Sourced by the ECO stage before its repair, while the routed parasitics
# are read. Each clock net with a slew miss gets its driver one size up
# within its kind, until the net meets the limit or the driver is the
# largest size. The driver leaves the tree's held places so that the
# legalization can make room, and its nets are routed again.
set clock_sizes {1 2 4 8 16}
set ::eco_rerouted_nets {}
set resize_report [open $reports/clock_resize.txt w]

proc clock_miss_drivers {misses} {
    set drivers {}
    foreach row [dict get $misses slew] {
        set pin [get_pins -quiet [lindex $row 0]]
        if {[llength $pin] == 0} {
            continue
        }
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [get_property $driver instance]
            set name [get_full_name $inst]
            if {[regexp {^clkbuf} $name] && [lsearch -exact $drivers $name] < 0} {
                lappend drivers $name
            }
        }
    }
    return $drivers
}

for {set round 1} {$round <= 4} {incr round} {
    set drivers [clock_miss_drivers [limit_misses]]
    puts $resize_report "round $round: [llength $drivers] clock drivers with a slew miss"
    if {[llength $drivers] == 0} {
        break
    }
    set changed 0
    foreach name $drivers {
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^(sg13g2_(?:inv|buf))_(\d+)$} $master - kind size]} {
            puts $resize_report "  $name: $master is not a sized inverter or buffer, left"
            continue
        }
        set index [lsearch -exact $clock_sizes $size]
        if {$index < 0 || $index == [llength $clock_sizes] - 1} {
            puts $resize_report "  $name: $master is the largest size, left"
            continue
        }
        set larger ${kind}_[lindex $clock_sizes [expr {$index + 1}]]
        replace_cell $name $larger
        $inst setPlacementStatus PLACED
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
                    && [lsearch -exact $::eco_rerouted_nets [$net getName]] < 0} {
                lappend ::eco_rerouted_nets [$net getName]
            }
        }
        puts $resize_report "  $name: $master to $larger"
        incr changed
    }
    if {$changed == 0} {
        break
    }
}
close $resize_report

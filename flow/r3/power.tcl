# Power estimate at the typical corner with release 2.1's workload activity
source [file dirname [info script]]/../r2/settings.tcl
source $root/flow/r3/gates.tcl
set_thread_count $thread_count

foreach name {POWER_LAYOUT POWER_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "power: $name is not set"
    }
}
set layout [file normalize $::env(POWER_LAYOUT)]
set spef ""
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    set spef [file normalize $::env(POWER_SPEF)]
}
set tree_built [expr {[info exists ::env(POWER_TREE)] && $::env(POWER_TREE)}]
foreach path [concat $layout $spef $activity_file] {
    if {![file readable $path]} {
        error "power: cannot read $path"
    }
}
set reference [reference_gates $gate_reference_netlist]

define_corners typical
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
foreach lib $typical_libs {
    read_liberty -corner typical $lib
}
read_db $layout
read_sdc $func_sdc
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
source $root/flow/wire_rc.tcl
if {$spef ne ""} {
    read_scene_spef $spef typical
    set parasitics "extraction [file tail $spef]"
} else {
    set_scene_wire_rc typical
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

# activity
# Each line of the file sets ::so::activity(NAME) to transitions per second
# and duty, with NAME in the netlist's hierarchy and '.' before the pin. The
# lines are read as data, and the setter at the file's end is not run.
set activity [dict create]
set source [open $activity_file]
while {[gets $source line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line - name rate duty]} {
        dict set activity [string map {\\ {}} $name] [list $rate $duty]
    } elseif {[string match "set *" $line]} {
        error "power: cannot read this line of $activity_file: $line"
    }
}
close $source
if {[dict size $activity] == 0} {
    error "power: no activity read from $activity_file"
}

# Only registers, latches, clock gates and SRAMs keep their names from the
# RTL through a new synthesis. Other cells are numbered anew, and a number
# that the file also has names another cell, so their pins take no figure
# and the timer carries activity to them from the registers and ports.
# Release 2.1's figures on clock pins would keep a newly gated register on
# a free-running clock, so the clock network takes none either, and the
# timer carries the clocks through the muxes and gates instead.
set kept_names {^(sg13g2_s?df|sg13g2_dl[hl]|RM_IHPSG13)}
set given 0
set clock_pins 0
set propagated 0
set missing_new_gate 0
set missing_register 0
set clock_network {}
foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]] > 0} {
        lappend clock_network $pin
        incr clock_pins
        continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master ne $gate_master && ![regexp $kept_names $master]} {
        incr propagated
        continue
    }
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] rate duty
        set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
        incr given
    } elseif {$master eq $gate_master && ![dict exists $reference [string map {\\ {}} [get_full_name $cell]]]} {
        incr missing_new_gate
    } else {
        incr missing_register
    }
}
# Before the tree a clock net reaches every register unbuffered, and its
# slew of tens of nanoseconds makes the timer count a fraction of its edges
# and read the cells' tables far outside their range. Every clock pin then
# takes the slew that the tree is built to instead.
if {!$tree_built} {
    set_assigned_transition $cts_max_slew $clock_network
}
set ports_given 0
foreach port [get_ports -filter "direction == input"] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[llength [get_property $port clocks]] == 0 && [dict exists $activity $name]} {
        lassign [dict get $activity $name] rate duty
        set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
        incr ports_given
    }
}

# power of every instance
proc instance_power {cells} {
    sta::with_output_to_variable text {report_power -instances $cells -format json -digits 6}
    set power [dict create]
    foreach {- name total} [regexp -all -inline {"name": "([^"]*)",[^\}]*?"total": ([-0-9.eE+]+)} $text] {
        dict set power [string map {\\ {}} $name] $total
    }
    return $power
}
set power [instance_power [get_cells *]]
sta::with_output_to_variable groups {report_power -digits 4}
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $groups - total]} {
    error "power: cannot read the total from report_power"
}

# classes
# Registers and tree cells below a gate are found from its output; every
# other buffer, inverter or mux whose output carries a clock is tree above
# the gates, by its clock.
set block [ord::get_db_block]
set below [dict create]
set gated [dict create]
foreach gate [clock_gates $block] {
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach term [driven_loads $net] {
                set inst [$term getInst]
                if {[tree_cell $inst]} {
                    dict set below [plain_name $inst] 1
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend next [$output getNet]
                        }
                    }
                } else {
                    dict set gated [plain_name $inst] 1
                }
            }
        }
        set nets $next
    }
}

set classes [dict create]
set tree_masters [dict create]
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} {
        continue
    }
    if {[string match spare_* $name]} {
        set class "spare cells"
    } elseif {[[$inst getMaster] isBlock]} {
        set class "SRAM macros"
    } elseif {$master eq $gate_master} {
        set class [expr {[dict exists $reference $name] ? "clock gates of 2.1" : "new clock gates"}]
    } elseif {[regexp {^sg13g2_s?df} $master]} {
        set class [expr {[dict exists $gated $name] ? "flops behind a gate" : "flops on a free-running clock"}]
    } elseif {[dict exists $below $name]} {
        set class "tree below the gates"
    } else {
        set class "other logic, repair and hold buffers, ties"
        if {[regexp {^sg13g2_(buf|inv|mux2)_} $master]} {
            set output [get_pins -quiet "[$inst getName]/[expr {[string match *inv* $master] ? "Y" : "X"}]"]
            set clocks [expr {$output eq "" ? {} : [lsort -unique [lmap clock [get_property $output clocks] {get_name $clock}]]}]
            if {[llength $clocks] > 0} {
                set class [expr {"core_clk" in $clocks ? "core_clk tree above the gates" : "rx_clk, hclk and scan_clk trees"}]
                if {$class eq "core_clk tree above the gates"} {
                    dict incr tree_masters $master
                }
            }
        }
    }
    dict incr classes "$class count"
    set value [expr {[dict exists $power $name] ? [dict get $power $name] : 0.0}]
    dict set classes "$class mw" [expr {([dict exists $classes "$class mw"] ? [dict get $classes "$class mw"] : 0.0) + 1e3 * $value}]
}

# report
set summed 0.0
dict for {key value} $classes {
    if {[string match "* mw" $key]} {
        set summed [expr {$summed + $value}]
    }
}
set report [open $::env(POWER_REPORT) w]
puts $report "layout $layout, $parasitics, typical corner, [expr {$tree_built ? "clocks propagated through the tree" : \
    "no tree, every clock pin at a slew of $cts_max_slew ns"}]"
puts $report "activity [file tail $activity_file]: $given pins of registers, latches, gates and SRAMs and $ports_given input ports given"
puts $report "pins without activity: [expr {$missing_new_gate + $missing_register}] of registers, latches, gates and SRAMs ($missing_new_gate on new gates, $missing_register on other cells that the file does not name)"
puts $report "pins left to the timer: $propagated of other cells, $clock_pins of the clock network"
puts $report ""
puts $report [string trim $groups]
puts $report ""
puts $report [format "%-46s %7s %9s" class cells mW]
foreach key [lsort [dict keys $classes "* count"]] {
    set class [string range $key 0 end-6]
    puts $report [format "%-46s %7d %9.3f" $class [dict get $classes $key] [dict get $classes "$class mw"]]
}
puts $report [format "%-46s %7s %9.3f" "sum over instances" "" $summed]
puts $report ""
puts $report "core_clk tree above the gates by cell: [join [lmap master [lsort [dict keys $tree_masters]] {format "%s %d" $master [dict get $tree_masters $master]}] {, }]"
puts $report [format "FIGURE power_mw_typical %.3f" [expr {1e3 * $total}]]
close $report

set report [open $::env(POWER_REPORT)]
puts [read $report]
close $report
if {abs($summed - 1e3 * $total) > 0.01 * 1e3 * $total} {
    error [format "power: the instances sum to %.3f mW against a total of %.3f mW" $summed [expr {1e3 * $total}]]
}
